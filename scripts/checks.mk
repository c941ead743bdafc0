# ==============================================================================
# checks.mk: floorplan, clock tree, scan and reset checks of bayard_bf
# ==============================================================================

include tools/checks.mk

BUILD         ?= build
RTL           ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_DIR     ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 3600

SYNTH_NETLIST ?= $(BUILD)/synth/bayard_bf.v
CHAIN_REPORT  ?= $(BUILD)/place/scan_chains.rpt
CELL_LIBERTY  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# DEF= picks the layout of every check. Otherwise the floorplan and scan
# checks take the placed layout and the clock check the latest of cts and place.
FLOORPLAN_DEF  = $(or $(DEF),$(BUILD)/place/bayard_bf.def)
SKEW_DEF       = $(or $(DEF),$(firstword $(wildcard $(BUILD)/cts/bayard_bf.def) $(BUILD)/place/bayard_bf.def))
SCAN_DEF       = $(or $(DEF),$(BUILD)/place/bayard_bf.def)
SCAN_NETLIST   = $(or $(STITCHED),$(CHECK_DIR)/scan/bayard_bf_stitched.v)

SKEW_RUNS      = slow-func slow-shift slow-capture fast-func fast-shift fast-capture

# ECO_SETTINGS= names the settings of a metal-only ECO. The floorplan, scan
# shift and scan capture checks then take its listed scan cells as chain
# flops and its listed spares as in use.
ECO_SETTINGS  ?=
ECO_OPTION     = $(if $(ECO_SETTINGS),--eco-settings $(ECO_SETTINGS))

# The per-run clock targets are pattern rules, which make never applies to
# phony targets, so they stay off the list.
.PHONY: checks check-floorplan clock-skew scan-enable scan-shift scan-capture scan-capture-negative reset-x

checks: check-floorplan check-fill clock-skew scan-enable scan-shift scan-capture reset-x

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The place stage's DEF is read for the utilization at placement start:
# PLACE_DEF= names it, else it is taken from place/ beside the DEF's folder.
check-floorplan:
	@mkdir -p $(CHECK_DIR)/floorplan
	@DEF=$(FLOORPLAN_DEF) NETLIST=$(SYNTH_NETLIST) PLACE_DEF=$(PLACE_DEF) ECO_SETTINGS=$(ECO_SETTINGS) timeout $(CHECK_TIMEOUT) \
	    $(CHECK_LAYOUT) scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan/check.log 2>&1; \
	status=$$?; grep -v '^\[INFO' $(CHECK_DIR)/floorplan/check.log | sed -n '/^figure /,$$p'; \
	if [ $$status -gt 1 ]; then tail -5 $(CHECK_DIR)/floorplan/check.log; fi; exit $$status

# A DEF copy without the spare groups west of REACH_CUT_X um (else 500) must
# fail the check on the groups' reach. The target passes only then.
REACH_CUT_X ?= 500

.PHONY: check-floorplan-negative
check-floorplan-negative:
	@dir=$(CHECK_DIR)/floorplan/negative; mkdir -p $$dir; rm -f $$dir/bayard_bf.def; \
	DEF=$(FLOORPLAN_DEF) COPY=$$dir/bayard_bf.def BELOW_X=$(REACH_CUT_X) timeout $(CHECK_TIMEOUT) \
	    $(CHECK_LAYOUT) scripts/spare_groups_removed.tcl > $$dir/copy.log 2>&1 \
	    || { tail -5 $$dir/copy.log; echo "check-floorplan-negative: FAIL, no copy written"; exit 2; }; \
	grep '^spare_groups_removed: ' $$dir/copy.log; \
	DEF=$$dir/bayard_bf.def NETLIST=$(SYNTH_NETLIST) PLACE_DEF=$(or $(PLACE_DEF),$(dir $(FLOORPLAN_DEF))../place/bayard_bf.def) \
	    ECO_SETTINGS=$(ECO_SETTINGS) timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/check_floorplan.tcl > $$dir/check.log 2>&1; status=$$?; \
	grep -E '^(spare_|  farthest cell|check_floorplan: )' $$dir/check.log; \
	if [ $$status -eq 1 ] && grep -qE '^spare_reach_um .* MISS$$' $$dir/check.log; then \
	    echo "check-floorplan-negative: PASS, the check failed on the reach of the remaining groups"; \
	else echo "check-floorplan-negative: FAIL, the check exited $$status without a reach miss"; exit 1; fi

# A DEF copy with the fe group moved FE_SHIFT um up the west edge must fail
# the check on that group's centre, which stays within two tracks of the
# middle between the west element buffer pairs.
FE_SHIFT ?= 40

.PHONY: check-floorplan-pins-negative
check-floorplan-pins-negative:
	@dir=$(CHECK_DIR)/floorplan/pins; mkdir -p $$dir; rm -f $$dir/bayard_bf.def; \
	DEF=$(FLOORPLAN_DEF) COPY=$$dir/bayard_bf.def PINS='^fe_t' ALONG=$(FE_SHIFT) timeout $(CHECK_TIMEOUT) \
	    $(CHECK_LAYOUT) scripts/floorplan_variant.tcl > $$dir/copy.log 2>&1 \
	    || { tail -5 $$dir/copy.log; echo "check-floorplan-pins-negative: FAIL, no copy written"; exit 2; }; \
	grep '^floorplan_variant: ' $$dir/copy.log; \
	DEF=$$dir/bayard_bf.def NETLIST=$(SYNTH_NETLIST) PLACE_DEF=$(or $(PLACE_DEF),$(dir $(FLOORPLAN_DEF))../place/bayard_bf.def) \
	    timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/check_floorplan.tcl > $$dir/check.log 2>&1; status=$$?; \
	grep -E '^(fe_pin_centre_um|check_floorplan: )' $$dir/check.log; \
	if [ $$status -eq 1 ] && grep -qE '^fe_pin_centre_um .* MISS$$' $$dir/check.log; then \
	    echo "check-floorplan-pins-negative: PASS, the check failed on the fe group's centre"; \
	else echo "check-floorplan-pins-negative: FAIL, the check exited $$status without an fe centre miss"; exit 1; fi

# A DEF copy with the die grown by one row at the north must fail the check
# on the die alone, which is held to release 2.0's outline. The copy serves
# as its own place stage's DEF.
.PHONY: check-floorplan-die-negative
check-floorplan-die-negative:
	@dir=$(CHECK_DIR)/floorplan/die; mkdir -p $$dir; rm -f $$dir/bayard_bf.def $$dir/bayard_bf_settings.tcl; \
	DEF=$(FLOORPLAN_DEF) COPY=$$dir/bayard_bf.def GROW_ROWS=1 timeout $(CHECK_TIMEOUT) \
	    $(CHECK_LAYOUT) scripts/floorplan_variant.tcl > $$dir/copy.log 2>&1 \
	    || { tail -5 $$dir/copy.log; echo "check-floorplan-die-negative: FAIL, no copy written"; exit 2; }; \
	grep '^floorplan_variant: ' $$dir/copy.log; \
	DEF=$$dir/bayard_bf.def NETLIST=$(SYNTH_NETLIST) PLACE_DEF=$$dir/bayard_bf.def \
	    timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/check_floorplan.tcl > $$dir/check.log 2>&1; status=$$?; \
	grep -E '^(die_um|start_utilization_pct|check_floorplan: )' $$dir/check.log; \
	if [ $$status -eq 1 ] && grep -qE '^die_um .* MISS$$' $$dir/check.log && [ $$(grep -c ' MISS$$' $$dir/check.log) -eq 1 ]; then \
	    echo "check-floorplan-die-negative: PASS, the check failed on the die alone"; \
	else echo "check-floorplan-die-negative: FAIL, the check exited $$status without that miss alone"; exit 1; fi

# A DEF copy with one port buffer moved 200 um into the core must fail the
# check on that buffer's distance to its pin alone.
.PHONY: check-floorplan-port-negative
check-floorplan-port-negative:
	@dir=$(CHECK_DIR)/floorplan/port; mkdir -p $$dir; rm -f $$dir/bayard_bf.def; \
	DEF=$(FLOORPLAN_DEF) COPY=$$dir/bayard_bf.def MOVE_PORT_BUFFER=host_tvalid timeout $(CHECK_TIMEOUT) \
	    $(CHECK_LAYOUT) scripts/floorplan_variant.tcl > $$dir/copy.log 2>&1 \
	    || { tail -5 $$dir/copy.log; echo "check-floorplan-port-negative: FAIL, no copy written"; exit 2; }; \
	grep '^floorplan_variant: ' $$dir/copy.log; \
	DEF=$$dir/bayard_bf.def NETLIST=$(SYNTH_NETLIST) PLACE_DEF=$(or $(PLACE_DEF),$(dir $(FLOORPLAN_DEF))../place/bayard_bf.def) \
	    timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/check_floorplan.tcl > $$dir/check.log 2>&1; status=$$?; \
	grep -E '^(port_buffer|  port buffer|check_floorplan: )' $$dir/check.log; \
	if [ $$status -eq 1 ] && grep -qE '^  port buffer +host_tvalid .* MISS$$' $$dir/check.log \
	        && [ $$(grep -c ' MISS$$' $$dir/check.log) -eq 2 ]; then \
	    echo "check-floorplan-port-negative: PASS, the check failed on the moved port buffer alone"; \
	else echo "check-floorplan-port-negative: FAIL, the check exited $$status without that miss alone"; exit 1; fi

# Release 1.3's finished layout, on its own outline, with its synthesized
# netlist must fail on the figures that the case lists: the die.
# The release tree comes from abstract-reference.
RELEASE_LAYOUT = $(RELEASE_DIR)/build
OUTLINE_CASE   = tests/cases/check_floorplan/release_outline.txt

.PHONY: check-floorplan-outline-negative
check-floorplan-outline-negative: abstract-reference
	@dir=$(CHECK_DIR)/floorplan/outline; mkdir -p $$dir; \
	DEF=$(RELEASE_LAYOUT)/finish/bayard_bf.def NETLIST=$(RELEASE_LAYOUT)/synth/bayard_bf.v \
	    PLACE_DEF=$(RELEASE_LAYOUT)/place/bayard_bf.def timeout $(CHECK_TIMEOUT) \
	    $(CHECK_LAYOUT) scripts/check_floorplan.tcl > $$dir/check.log 2>&1; status=$$?; \
	if [ $$status -gt 1 ]; then tail -5 $$dir/check.log; fi; \
	figures=$$(sed -e '/^#/d' -e '/^ *$$/d' $(OUTLINE_CASE)); \
	[ -n "$$figures" ] || { echo "check-floorplan-outline-negative: no figures in $(OUTLINE_CASE)"; exit 2; }; \
	missed=0; for figure in $$figures; do \
	    grep -E "^$$figure " $$dir/check.log; \
	    grep -qE "^$$figure .* MISS$$" $$dir/check.log || missed=1; \
	done; grep '^check_floorplan: ' $$dir/check.log; \
	if [ $$status -eq 1 ] && [ $$missed -eq 0 ]; then \
	    echo "check-floorplan-outline-negative: PASS, the check failed on release 1.3's die"; \
	else echo "check-floorplan-outline-negative: FAIL, the check exited $$status without every listed miss"; exit 1; fi

# ------------------------------------------------------------------------------
# Macro plan: pin edges and tracks across the cuts
# ------------------------------------------------------------------------------

# Both tables go to the terminal and to plan_tracks.rpt. PLAN_DEF= may name
# the finished layout instead of the placed one.
PLAN_DEF ?= $(BUILD)/place/bayard_bf.def
PLAN_DIR  = $(CHECK_DIR)/plan
PLAN_RUN  = $(PYTHON) scripts/plan_tracks.py --settings flow/settings.tcl --plan flow/macro_plan.tcl \
            --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
            --cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            --macro-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef \
            --macro-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

.PHONY: plan-tracks plan-tracks-negative
plan-tracks:
	@mkdir -p $(PLAN_DIR); rm -f $(PLAN_DIR)/plan_tracks.rpt
	@timeout $(CHECK_TIMEOUT) $(PLAN_RUN) --def $(PLAN_DEF) --report $(PLAN_DIR)/plan_tracks.rpt

# A DEF copy without its COMPONENTS section must stop the report, with a
# message that names the section and no report written.
plan-tracks-negative:
	@dir=$(PLAN_DIR)/negative; mkdir -p $$dir; rm -f $$dir/bayard_bf.def $$dir/plan_tracks.rpt; \
	[ -s $(PLAN_DEF) ] || { echo "plan-tracks-negative: FAIL, no $(PLAN_DEF)"; exit 2; }; \
	sed '/^COMPONENTS [0-9]* ;/,/^END COMPONENTS/d' $(PLAN_DEF) > $$dir/bayard_bf.def; \
	grep -q '^COMPONENTS ' $$dir/bayard_bf.def && { echo "plan-tracks-negative: FAIL, the copy still has COMPONENTS"; exit 2; }; \
	timeout $(CHECK_TIMEOUT) $(PLAN_RUN) --def $$dir/bayard_bf.def --report $$dir/plan_tracks.rpt > $$dir/run.log 2>&1; \
	status=$$?; cat $$dir/run.log; \
	if [ $$status -eq 2 ] && grep -q 'has no COMPONENTS section' $$dir/run.log && [ ! -e $$dir/plan_tracks.rpt ]; then \
	    echo "plan-tracks-negative: PASS, the report stopped on the missing COMPONENTS section"; \
	else echo "plan-tracks-negative: FAIL, the report exited $$status"; exit 1; fi

# ------------------------------------------------------------------------------
# Clock skew and insertion, one session a corner and mode
# ------------------------------------------------------------------------------

# Each run leaves its exit status, so that all six report before the verdict.
clock-skew: $(addprefix clock-skew-,$(SKEW_RUNS))
	@for run in $(SKEW_RUNS); do \
	    status=$$(cat $(CHECK_DIR)/skew/$$run.status 2>/dev/null || echo 2); \
	    [ "$$status" = 0 ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-skew: FAIL in$$failed"; exit 1; fi; echo "clock-skew: PASS"

clock-skew-%:
	@mkdir -p $(CHECK_DIR)/skew
	@rm -f $(CHECK_DIR)/skew/$*.status
	@DEF=$(SKEW_DEF) CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) SPEF=$(SPEF) SPEF_DIR=$(SPEF_DIR) \
	    timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/clock_skew.tcl > $(CHECK_DIR)/skew/$*.log 2>&1; \
	status=$$?; echo $$status > $(CHECK_DIR)/skew/$*.status; \
	grep '^clock_skew: ' $(CHECK_DIR)/skew/$*.log | head -1; \
	sed -n '/^clock /,$$p' $(CHECK_DIR)/skew/$*.log; \
	if [ $$status -gt 1 ]; then tail -5 $(CHECK_DIR)/skew/$*.log; fi

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# STITCHED= names a netlist written after scan stitching. Otherwise one is
# written from the layout.
scan-shift:
	@mkdir -p $(CHECK_DIR)/scan
	@if [ -z "$(STITCHED)" ]; then \
	    DEF=$(SCAN_DEF) NETLIST=$(SCAN_NETLIST) timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/scan_shift.tcl \
	        > $(CHECK_DIR)/scan/netlist.log 2>&1 || { tail -5 $(CHECK_DIR)/scan/netlist.log; exit 2; }; \
	fi
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --liberty $(CELL_LIBERTY) \
	    --chain-report $(CHAIN_REPORT) --work $(CHECK_DIR)/scan --timeout $(CHECK_TIMEOUT) \
	    --simulator "$(SIM_NETLIST)" --macro-models "$(SIM_SRAM_MODELS)" $(ECO_OPTION)

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# scan_en's edges between shift and capture, at both corners, on the layout
# and wires of the clock check.
SCAN_ENABLE_CORNERS = slow fast

.PHONY: scan-enable
scan-enable:
	@mkdir -p $(CHECK_DIR)/scan_enable
	@status=0; for corner in $(SCAN_ENABLE_CORNERS); do \
	    DEF=$(SKEW_DEF) CORNER=$$corner SPEF=$(SPEF) SPEF_DIR=$(SPEF_DIR) timeout $(CHECK_TIMEOUT) \
	        $(CHECK_LAYOUT) scripts/scan_enable.tcl > $(CHECK_DIR)/scan_enable/$$corner.log 2>&1; \
	    result=$$?; sed -n '/^check /,$$p' $(CHECK_DIR)/scan_enable/$$corner.log; \
	    if [ $$result -gt 1 ]; then tail -5 $(CHECK_DIR)/scan_enable/$$corner.log; fi; \
	    [ $$result -eq 0 ] || status=1; \
	done; exit $$status

# The check must fail where scan_en's hold uncertainty exceeds its slack.
.PHONY: scan-enable-negative
scan-enable-negative:
	@mkdir -p $(CHECK_DIR)/scan_enable
	@DEF=$(SKEW_DEF) CORNER=fast SPEF=$(SPEF) SPEF_DIR=$(SPEF_DIR) SCAN_ENABLE_SDC=tests/cases/scan_enable/late_hold.sdc \
	    timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/scan_enable.tcl > $(CHECK_DIR)/scan_enable/negative.log 2>&1; \
	status=$$?; sed -n '/^check /,$$p' $(CHECK_DIR)/scan_enable/negative.log; \
	if [ $$status -eq 1 ] && grep -q '^scan_enable: FAIL' $(CHECK_DIR)/scan_enable/negative.log; then \
	    echo "scan-enable-negative: PASS, the check failed on a 0.5 ns hold uncertainty"; \
	else echo "scan-enable-negative: FAIL, the check exited $$status"; exit 1; fi

# ------------------------------------------------------------------------------
# Routed stage
# ------------------------------------------------------------------------------

# Slack of every mode and corner at the routed stage, on its extraction, and
# the router's DRC count. A miss fails unless signoff/pending lists it.
.PHONY: check-route
check-route:
	@$(PYTHON) scripts/check_route.py --timing $(BUILD)/route/timing.rpt --drc $(BUILD)/route/drc.rpt

# The check must fail on a stage table with one hold miss in capture, and on
# a router report with one violation.
.PHONY: check-route-negative
check-route-negative:
	@for case in "timing.rpt clean_drc.rpt" "$(BUILD)/route/timing.rpt drc.rpt"; do \
	    set -- $$case; timing=$$1; drc=$$2; \
	    [ -f $$timing ] || timing=tests/cases/check_route/$$timing; \
	    $(PYTHON) scripts/check_route.py --timing $$timing --drc tests/cases/check_route/$$drc --pending /dev/null \
	        > $(CHECK_DIR)/check_route_negative.log 2>&1; status=$$?; \
	    tail -1 $(CHECK_DIR)/check_route_negative.log; \
	    if [ $$status -ne 1 ]; then echo "check-route-negative: FAIL, exit $$status on $$timing and $$drc"; exit 1; fi; \
	done; echo "check-route-negative: PASS"

# ------------------------------------------------------------------------------
# Scan capture
# ------------------------------------------------------------------------------

CAPTURE_NETLIST ?= $(BUILD)/finish/bayard_bf.v
CAPTURE_SEED    ?= 1
CAPTURE_DIR      = $(CHECK_DIR)/capture
CAPTURE_RUN      = $(PYTHON) scripts/scan_capture.py --liberty $(CELL_LIBERTY) --chain-report $(CHAIN_REPORT) \
                   --seed $(CAPTURE_SEED) --timeout $(CHECK_TIMEOUT) $(ECO_OPTION)

scan-capture:
	@mkdir -p $(CAPTURE_DIR)
	@$(CAPTURE_RUN) --netlist $(CAPTURE_NETLIST) --work $(CAPTURE_DIR) \
	    --simulator "$(SIM_NETLIST)" --macro-models "$(SIM_SRAM_MODELS)"

# Each bad copy of the netlist must fail the check with its own miss, which
# names the changed flop where there is one.
#   open-reset        RESET_B of one chain flop undriven (OPEN_RESET_FLOP=,
#                     else the middle flop of chain 2), also unexplained unknowns
#   live-spare-clock  the first spare flop clocked from a chain flop's clock net
#   memory-enable     the largest register group gate enabled by an SRAM output bit
NEGATIVE_CASES                 = open-reset live-spare-clock memory-enable
NEGATIVE_OPTIONS_open-reset    = $(if $(OPEN_RESET_FLOP),--open-reset-flop '$(OPEN_RESET_FLOP)')
NEGATIVE_MISS_open-reset       = reset unknown at 1 flops with every allowed source known: $$named
NEGATIVE_ALSO_open-reset       = unexplained unknown
NEGATIVE_MISS_live-spare-clock = 1 flops named as spare cells have a clock that no tie cell holds, first $$named
NEGATIVE_MISS_memory-enable    = allowed unknowns exceed the ceiling of

scan-capture-negative: $(addprefix scan-capture-negative-,$(NEGATIVE_CASES))
	@for case in $(NEGATIVE_CASES); do \
	    status=$$(cat $(CAPTURE_DIR)/negative/$$case/status 2>/dev/null || echo 2); \
	    [ "$$status" = 0 ] || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "scan-capture-negative: FAIL in$$failed"; exit 1; fi; \
	echo "scan-capture-negative: PASS, each bad copy failed with its own miss"

scan-capture-negative-%:
	@dir=$(CAPTURE_DIR)/negative/$*; mkdir -p $$dir; rm -f $$dir/status; \
	$(CAPTURE_RUN) --netlist $(CAPTURE_NETLIST) --work $$dir --$* $$dir/bayard_bf.v $(NEGATIVE_OPTIONS_$*) \
	    > $$dir/copy.log 2>&1 || { cat $$dir/copy.log; echo 2 > $$dir/status; exit 0; }; \
	cat $$dir/copy.log; \
	named=$$(sed -n 's/^scan_capture: [A-Z_]* of \([^ ,]*\).*/\1/p' $$dir/copy.log); \
	$(CAPTURE_RUN) --netlist $$dir/bayard_bf.v --work $$dir \
	    --simulator "$(SIM_NETLIST)" --macro-models "$(SIM_SRAM_MODELS)" > $$dir/check.log 2>&1; \
	status=$$?; cat $$dir/check.log; \
	if [ $$status -eq 1 ] && grep -qF -- "$(NEGATIVE_MISS_$*)" $$dir/check.log \
	    && grep -qF -- "$(NEGATIVE_ALSO_$*)" $$dir/check.log; then \
	    echo 0 > $$dir/status; echo "scan-capture-negative-$*: PASS, the check failed on $$named"; \
	else echo 1 > $$dir/status; echo "scan-capture-negative-$*: FAIL, the check exited $$status without that miss"; fi

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

reset-x:
	@mkdir -p $(CHECK_DIR)/reset_x
	@timeout $(CHECK_TIMEOUT) $(SIM_FOUR_STATE) $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) --top reset_x_tb \
	    $(RTL) tests/reset_x/reset_x_tb.sv > $(CHECK_DIR)/reset_x/sim.log 2>&1; \
	status=$$?; grep -i 'reset_x\|error' $(CHECK_DIR)/reset_x/sim.log | head -40; \
	if [ $$status -ne 0 ] || ! grep -q 'RESET_X PASS' $(CHECK_DIR)/reset_x/sim.log; then \
	    echo "reset-x: FAIL, log $(CHECK_DIR)/reset_x/sim.log"; exit 1; fi

# ------------------------------------------------------------------------------
# Supply feed points and IR-drop margin
# ------------------------------------------------------------------------------

POWER_SOURCES = signoff/bayard_bf.power.toml
POWER_DEF    ?= $(BUILD)/pdn/bayard_bf.def
IR_PITCHES    = 100 200

.PHONY: power-sources check-power-sources ir-margin

# The committed feed points follow the outline: this writes them again from
# the power grid of the present layout.
power-sources: $(POWER_DEF)
	$(PYTHON) scripts/gen_power_sources.py --def $(POWER_DEF) --pitch 100 --out $(POWER_SOURCES)

check-power-sources: $(POWER_DEF)
	@mkdir -p $(CHECK_DIR)/power
	@$(PYTHON) scripts/gen_power_sources.py --def $(POWER_DEF) --pitch 100 --out $(CHECK_DIR)/power/bayard_bf.power.toml > /dev/null
	@sed 1,4d $(POWER_SOURCES) > $(CHECK_DIR)/power/committed.toml
	@sed 1,4d $(CHECK_DIR)/power/bayard_bf.power.toml > $(CHECK_DIR)/power/fresh.toml
	@if cmp -s $(CHECK_DIR)/power/committed.toml $(CHECK_DIR)/power/fresh.toml; then \
	    echo "check-power-sources: PASS, $(POWER_SOURCES) matches $(POWER_DEF)"; \
	else echo "check-power-sources: FAIL, $(POWER_SOURCES) differs from the grid of $(POWER_DEF); run make power-sources"; exit 1; fi

# Static IR drop of the finished layout at each assumed SoC strap pitch, in a
# sign-off configuration that differs from the project's only in its feed
# points.
ir-margin: $(POWER_DEF)
	@for pitch in $(IR_PITCHES); do \
	    dir=$(BUILD)/ir_$$pitch; mkdir -p $$dir; \
	    $(PYTHON) scripts/gen_power_sources.py --def $(POWER_DEF) --pitch $$pitch --out $$dir/power.toml || exit 2; \
	    sed "s|signoff/bayard_bf.power.toml|$$dir/power.toml|" signoff/bayard_bf.toml > $$dir/bayard_bf.toml; \
	    grep -q "$$dir/power.toml" $$dir/bayard_bf.toml || { echo "ir-margin: no power include to replace"; exit 2; }; \
	    $(SIGNOFF) run $$dir/bayard_bf.toml --only ir --out $$dir/signoff > $$dir/signoff.log 2>&1 \
	        || { tail -5 $$dir/signoff.log; echo "ir-margin: the run at $$pitch um failed"; exit 1; }; \
	    $(PYTHON) -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["ir"]["items"]; \
	        drops = [item["name"] + " " + item["text"].split(" (")[0] for item in items if item["name"].startswith("drop/")]; \
	        assert drops, "no drop figures"; print("pitch " + sys.argv[2] + " um: " + "; ".join(drops))' \
	        $$dir/signoff/report.json $$pitch || { echo "ir-margin: no drop figures at $$pitch um"; exit 2; }; \
	done

# ------------------------------------------------------------------------------
# The kit's extra DRC rules
# ------------------------------------------------------------------------------

# The extra rules and the density rules run in the fill configuration, on
# the finished layout, with --only drc. The two sign-off configurations leave
# the extra rules out, as a release of this size does, and each configuration
# sets its own, since included files cannot override each other.
DRC_EXTRA_DIR ?= $(BUILD)/drc_extra

.PHONY: drc-extra
drc-extra:
	@mkdir -p $(DRC_EXTRA_DIR); \
	grep -q '^extra_rules = true' signoff/bayard_bf_fill.toml || { echo "drc-extra: the fill configuration does not switch the extra rules on"; exit 2; }; \
	start=$$(date +%s); \
	$(SIGNOFF) run signoff/bayard_bf_fill.toml --only drc --out $(DRC_EXTRA_DIR)/signoff > $(DRC_EXTRA_DIR)/signoff.log 2>&1; status=$$?; \
	echo "drc-extra: $$(( $$(date +%s) - start )) s" > $(DRC_EXTRA_DIR)/runtime.txt; \
	grep -E '^(PASS|FAIL|ERROR|N/A|OPEN) +drc|rule/|SIGNOFF' $(DRC_EXTRA_DIR)/signoff.log; \
	grep -q '^SIGNOFF ' $(DRC_EXTRA_DIR)/signoff.log || { tail -5 $(DRC_EXTRA_DIR)/signoff.log; echo "drc-extra: no verdict"; exit 2; }; \
	exit $$status

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The metal fill of the finished DEF against the specification's spaces to
# the outline, the rows, the macros and the clock wires, and its tile sizes.
FILL_DEF  ?= $(BUILD)/finish/bayard_bf.def
FILL_LEFS  = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
             --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef \
             --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

.PHONY: check-fill check-fill-negative
check-fill:
	@mkdir -p $(CHECK_DIR)/fill
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/check_fill.py --def $(FILL_DEF) $(FILL_LEFS) > $(CHECK_DIR)/fill/check.log 2>&1; \
	status=$$?; cat $(CHECK_DIR)/fill/check.log; exit $$status

# A DEF copy with its first Metal2 tile moved to 0.2 um from the outline must
# fail the check on Metal2's outline space alone.
check-fill-negative:
	@dir=$(CHECK_DIR)/fill/negative; mkdir -p $$dir; \
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    i = text.index("- LAYER Metal2", text.index("\nFILLS ")); \
	    match = re.compile(r"RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)").search(text, i); \
	    x0, y0, x1, y1 = (int(v) for v in match.groups()); \
	    moved = "RECT ( 200 %d ) ( %d %d )" % (y0, 200 + x1 - x0, y1); \
	    open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])' $(FILL_DEF) $$dir/bayard_bf.def \
	    || { echo "check-fill-negative: FAIL, no copy written"; exit 2; }; \
	$(PYTHON) scripts/check_fill.py --def $$dir/bayard_bf.def $(FILL_LEFS) > $$dir/check.log 2>&1; status=$$?; \
	grep -E 'MISS|check_fill:' $$dir/check.log; \
	if [ $$status -eq 1 ] && [ "$$(grep -c MISS $$dir/check.log)" = 1 ] && grep -qE '^outline_space Metal2 .* MISS$$' $$dir/check.log; then \
	    echo "check-fill-negative: PASS, the check failed on Metal2's outline space alone"; \
	else echo "check-fill-negative: FAIL, the check exited $$status without that miss alone"; exit 1; fi

# ------------------------------------------------------------------------------
# Density
# ------------------------------------------------------------------------------

# The kit's density deck alone on the finished GDS, for each layer's figure.
# The fill configuration judges the same rules. The target fails while any
# layer is outside its limits, TopMetal2 included, which the SoC fills.
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: density
density: $(BUILD)/finish/bayard_bf.gds
	@rm -rf $(BUILD)/density; mkdir -p $(BUILD)/density
	@cd $(BUILD)/density && timeout $(CHECK_TIMEOUT) $(KLAYOUT_PYTHON) $(DENSITY_DECK) --path=$(abspath $(BUILD)/finish/bayard_bf.gds) \
	    --topcell=bayard_bf --density_only --density_thr=$(CHECK_THREADS) --run_dir=. > run.log 2>&1; \
	status=$$?; \
	grep -q 'Density %' run.log || { tail -5 run.log; echo "density: FAIL, no density table"; exit 2; }; \
	sed -n 's/.*: \([A-Za-z0-9]* *Density % = .*\)/\1/p' run.log; \
	grep -o "Violated rules are : .*" run.log; \
	if [ $$status -ne 0 ]; then echo "density: FAIL"; exit 1; fi; echo "density: PASS"
