# ==============================================================================
# eco.mk: release 2.1, a metal-only functional ECO on release 2.0
# ==============================================================================
#
# Release 2.0's RTL, bench, model and cases stay as they are, so that make
# still builds its routed database. The RTL and verification changes of 2.1
# are patches in eco/, applied here to a copy in $(ECO_SRC); the copy is
# synthesized on its own for the proofs, and the ECO stage changes 2.0's
# routed database in metal alone.

ECO_SRC      = $(BUILD)/eco_src
ECO_SYNTH    = $(BUILD)/eco_synth
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_SOURCES  = $(RTL) $(wildcard tb/*.sv tb/*.f tb/*.rst) $(wildcard model/*.py model/*.rst) \
               $(shell find tests/cases tests/unit/model -type f | sort)
ECO_RTL      = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
SIGNOFF_ECO_OUT ?= $(BUILD)/signoff-eco

.PHONY: eco-src eco-synth

$(eval $(call content_stamp,eco_src,$(ECO_PATCHES) eco/eco.mk $(ECO_SOURCES),))

# The copy: rtl/, tb/, model/, tests/cases/ and the model's unit test as
# committed, then every patch of eco/ in name order. The cases are then
# written again by the patched model, into the copy.
eco-src: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(STAMP)/eco_src.sha256
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests/unit
	@cp -r rtl tb model $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@cp -r tests/unit/model $(ECO_SRC)/tests/unit/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep . && { echo "eco-src: patch leftovers"; exit 1; } || true
	@python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_SRC)/cases.log 2>&1 || { cat $(ECO_SRC)/cases.log; exit 1; }
	@echo "$(ECO_PATCHES)" > $@

# The patched RTL synthesized on its own, with the same script and
# constraints as release 2.0's netlist.
$(eval $(call content_stamp,eco_synth,tools/synth.tcl tools/tools.mk $(SDC_FUNC),$(ECO_SRC)/applied))

eco-synth: $(ECO_SYNTH)/bayard_bf.v
$(ECO_SYNTH)/bayard_bf.v: $(STAMP)/eco_synth.sha256
	@rm -rf $(@D) && mkdir -p $(@D)
	@start=$$(date +%s); \
	$(SYNTH_RUN) $(@D) $(SDC_FUNC) $(ECO_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false); \
	echo "eco_synth $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
	@cat $(@D)/cells_by_unit.rpt

# ------------------------------------------------------------------------------
# Bench and model test of the copy
# ------------------------------------------------------------------------------

ECO_BENCH     = $(BUILD)/eco_bench
ECO_TB        = $(ECO_SRC)/tb/axis_check.sv $(ECO_SRC)/tb/bayard_tb.sv
ECO_CASES     = +cases=$(ECO_SRC)/tests/cases
ECO_PLUSARGS  = python3 -c 'import json; print("\n".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))'

.PHONY: eco-bench eco-bench-lanes eco-bench-negative eco-unit

# The bench of the copy on an RTL folder: $(call eco_bench_build,FOLDER,RTL FOLDER)
define eco_bench_build
	@mkdir -p $(1)
	@verilator $(BENCH_FLAGS) -o bench --Mdir $(1) -I$(2) $(patsubst $(ECO_SRC)/rtl/%,$(2)/%,$(ECO_RTL)) \
	    $(MACRO_MODELS) $(KIT_MODELS) $(ECO_TB) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; false)
endef

$(ECO_BENCH)/lanes4/bench: $(ECO_SRC)/applied
	$(call eco_bench_build,$(@D),$(ECO_SRC)/rtl)

eco-bench: $(ECO_BENCH)/lanes4/bench
	@$(ECO_PLUSARGS) | sed 's|$$| $(ECO_CASES)|' > $(ECO_BENCH)/lanes4/runs.txt
	$(call bench_runs,$<,$(ECO_BENCH)/lanes4,)

# Every run at eight lanes, from a copy of the patched top
$(ECO_BENCH)/lanes8/bayard_bf.sv: $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@sed 's/parameter int LANES = 4/parameter int LANES = 8/' $(ECO_SRC)/rtl/bayard_bf.sv > $@
	@grep -q 'parameter int LANES = 8' $@

$(ECO_BENCH)/lanes8/bench: $(ECO_BENCH)/lanes8/bayard_bf.sv
	@verilator $(BENCH_FLAGS) -o bench --Mdir $(@D) -I$(ECO_SRC)/rtl $(filter-out $(ECO_SRC)/rtl/bayard_bf.sv,$(ECO_RTL)) $< \
	    $(MACRO_MODELS) $(KIT_MODELS) $(ECO_TB) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

eco-bench-lanes: $(ECO_BENCH)/lanes8/bench
	@$(ECO_PLUSARGS) | sed 's|$$| $(ECO_CASES)|' > $(ECO_BENCH)/lanes8/runs.txt
	$(call bench_runs,$<,$(ECO_BENCH)/lanes8, at LANES = 8)

eco-unit: $(ECO_SRC)/applied
	python3 $(ECO_SRC)/tests/unit/model/test_model.py

# ------------------------------------------------------------------------------
# Negative runs
# ------------------------------------------------------------------------------

# Each run of eco/negative_runs.txt must end in BENCH FAIL with its message,
# on release 2.0's RTL, on the copy, or on the copy with one fault.
ECO_NEGATIVE = $(BUILD)/eco_negative
ECO_FAULTS   = $(basename $(notdir $(wildcard eco/faults/*.patch)))

$(ECO_NEGATIVE)/release_20/bench: $(ECO_SRC)/applied $(RTL)
	$(call eco_bench_build,$(@D),rtl)

$(ECO_NEGATIVE)/%/bench: eco/faults/%.patch $(ECO_SRC)/applied
	@rm -rf $(@D) && mkdir -p $(@D)/src
	@cp -r $(ECO_SRC)/rtl $(@D)/src/
	@patch -s -p1 -d $(@D)/src < $< || { echo "eco-bench-negative: $< does not apply"; exit 1; }
	$(call eco_bench_build,$(@D),$(@D)/src/rtl)

eco-bench-negative: eco/negative_runs.txt $(ECO_BENCH)/lanes4/bench \
                    $(foreach variant,release_20 $(ECO_FAULTS),$(ECO_NEGATIVE)/$(variant)/bench)
	@status=0; runs=0; \
	while IFS='|' read -r variant args message; do \
	    variant=$$(echo $$variant); \
	    case "$$variant" in ''|'#'*) continue;; esac; \
	    args=$$(echo $$args); message=$$(echo "$$message" | sed 's/^ *//; s/ *$$//'); \
	    bench=$(ECO_NEGATIVE)/$$variant/bench; \
	    [ "$$variant" = copy ] && bench=$(ECO_BENCH)/lanes4/bench; \
	    log=$(ECO_NEGATIVE)/$$variant$$(echo " $$args" | sed 's/ +/_/g; s/[^A-Za-z0-9_=.-]/_/g').log; \
	    $$bench $$args $(ECO_CASES) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    result=$$(grep -m1 '^BENCH \|%Error' $$log); runs=$$((runs + 1)); \
	    if echo "$$result" | grep -q '^BENCH FAIL' && echo "$$result" | grep -qF -- "$$message"; then \
	        echo "pass: $$variant $$args fails as expected: $$result"; \
	    else \
	        echo "FAIL: $$variant $$args ended with: $${result:-no verdict, log $$log}"; status=1; \
	    fi; \
	done < eco/negative_runs.txt; \
	[ $$runs -gt 0 ] || { echo "FAIL: eco/negative_runs.txt lists no run"; status=1; }; \
	exit $$status

# Metal-only ECO on release 2.0's routed layout
# ------------------------------------------------------------------------------

ECO_OUT    = $(BUILD)/metal_eco
ECO_FLOW   = flow/metal_eco.tcl flow/metal_eco_route.tcl flow/metal_eco_finish.tcl flow/eco_wires.py eco/settings.tcl
ECO_BASE   = $(BUILD)/finish/bayard_bf.def
ECO_SHA256 = $(shell sed -n 's/^set eco_base_sha256 *//p' eco/settings.tcl)

.PHONY: metal-eco eco-base

$(eval $(call content_stamp,metal_eco,$(ECO_FLOW) flow/merge_gds.py $(FLOW_COMMON) $(SDC_MODES),$(ECO_BASE)))

# The finish stage writes its DEF beside its database.
$(ECO_BASE): $(BUILD)/finish/bayard_bf.odb
	@test -s $@

# Release 2.0's routed DEF must be run 17's, byte for byte.
eco-base: $(ECO_BASE)
	@echo "$(ECO_SHA256)  $(ECO_BASE)" | sha256sum --check --status \
	    || { echo "eco-base: FAIL, $(ECO_BASE) is not release 2.0's routed DEF ($(ECO_SHA256))"; exit 1; }
	@echo "eco-base: $(ECO_BASE) equals release 2.0's routed DEF"

# Join the spares, trim and route the changed nets in a scratch layout that
# holds every other wire, splice the routes in, compare with the base, then
# the database, netlist, extraction, timing and GDS.
metal-eco: $(ECO_OUT)/bayard_bf.gds
$(ECO_OUT)/bayard_bf.gds: $(STAMP)/metal_eco.sha256
	@$(MAKE) --no-print-directory eco-base
	@rm -rf $(ECO_OUT) && mkdir -p $(ECO_OUT)
	@set -e; start=$$(date +%s); \
	$(PNR_RUN) -log $(ECO_OUT)/connect.log flow/metal_eco.tcl > /dev/null 2>&1 || (tail -20 $(ECO_OUT)/connect.log; false); \
	python3 flow/eco_wires.py trim $(ECO_OUT)/eco_jobs.txt $(ECO_OUT)/connected.def $(ECO_OUT)/trimmed.def $(ECO_OUT)/trim.rpt; \
	$(PNR_RUN) -log $(ECO_OUT)/route.log flow/metal_eco_route.tcl > /dev/null 2>&1 || (tail -20 $(ECO_OUT)/route.log; false); \
	test ! -s $(ECO_OUT)/route_drc.rpt || { echo "metal-eco: router violations in $(ECO_OUT)/route_drc.rpt"; false; }; \
	python3 flow/eco_wires.py splice $(ECO_OUT)/eco_jobs.txt $(ECO_OUT)/trimmed.def $(ECO_OUT)/routed_nets.def \
	    $(ECO_OUT)/bayard_bf.def $(ECO_OUT)/splice.rpt; \
	python3 flow/eco_wires.py compare $(ECO_OUT)/eco_jobs.txt $(ECO_BASE) $(ECO_OUT)/bayard_bf.def $(ECO_OUT)/compare.rpt; \
	$(PNR_RUN) -log $(ECO_OUT)/finish.log flow/metal_eco_finish.tcl > /dev/null 2>&1 || (tail -20 $(ECO_OUT)/finish.log; false); \
	MERGE_STAGE=metal_eco $(KLAYOUT_PYTHON) flow/merge_gds.py > $(ECO_OUT)/merge_gds.log 2>&1 || (tail -10 $(ECO_OUT)/merge_gds.log; false); \
	echo "metal_eco $$(( $$(date +%s) - start )) s" > $(ECO_OUT)/runtime.txt
	@cat $(ECO_OUT)/runtime.txt
	@sed -n '1,3p' $(ECO_OUT)/compare.rpt

# ------------------------------------------------------------------------------
# Sign-off of the ECO
# ------------------------------------------------------------------------------

# Release 2.1: the metal-only ECO on release 2.0's routed layout, its own
# sign-off run, the own checks on its layout with that run's extraction, the
# proofs from the patched RTL to its netlist, its new paths, and its views
# held to release 2.0's.

.PHONY: signoff-eco
signoff-eco: $(ECO_OUT)/bayard_bf.gds $(ECO_SRC)/applied $(ECO_SYNTH)/bayard_bf.v
	$(SIGNOFF) run signoff/bayard_bf_eco.toml --out $(SIGNOFF_ECO_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) checks-eco SPEF_DIR=$(SIGNOFF_ECO_OUT)/parasitics || status=1; \
	$(MAKE) equiv-eco || status=1; \
	$(MAKE) eco-paths ECO_SPEF_DIR=$(SIGNOFF_ECO_OUT)/parasitics || status=1; \
	$(MAKE) eco-gds-compare || status=1; \
	$(MAKE) handoff-eco-views check-handoff-eco check-abstract-eco || status=1; \
	$(MAKE) power-breakdown SIGNOFF_OUT=$(SIGNOFF_ECO_OUT) POWER_NETLIST=$(ECO_OUT)/bayard_bf.v \
	    POWER_SYNTH_NETLIST=$(ECO_SYNTH)/bayard_bf.v CHECK_DIR=$(BUILD)/checks/eco || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# New paths of the ECO
# ------------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, in func and shift, on
# the sign-off run's extraction (ECO_SPEF_DIR=), with the five worst paths
# of each. A listed path that the timer does not find fails.
ECO_SPEF_DIR    ?= $(SIGNOFF_ECO_OUT)/parasitics
ECO_PATHS_DIR    = $(CHECK_DIR)/eco_paths

.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_PATHS_DIR)
	@status=0; for run in func-slow func-fast shift-slow shift-fast; do \
	    mode=$${run%-*}; corner=$${run#*-}; \
	    DEF=$(ECO_OUT)/bayard_bf.def SPEF_DIR=$(ECO_SPEF_DIR) CORNER=$$corner MODE=$$mode \
	        REPORT=$(ECO_PATHS_DIR)/$$run.rpt timeout $(CHECK_TIMEOUT) $(CHECK_LAYOUT) scripts/eco_paths.tcl \
	        > $(ECO_PATHS_DIR)/$$run.log 2>&1 || { tail -3 $(ECO_PATHS_DIR)/$$run.log; status=1; }; \
	    cat $(ECO_PATHS_DIR)/$$run.rpt; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Negative cases of the ECO stage's own checks
# ------------------------------------------------------------------------------

# A copy of the base DEF with one coordinate moved must fail the base check,
# and a copy of the ECO's DEF with one wire of a held net moved must fail the
# comparison with the base.
ECO_STAGE_NEGATIVE = $(CHECK_DIR)/metal_eco_negative

.PHONY: metal-eco-negative
metal-eco-negative:
	@mkdir -p $(ECO_STAGE_NEGATIVE)
	@sed '0,/^    - FILLER_0_1512 sg13g2_fill_8 + SOURCE DIST + PLACED ( 745920 /s//    - FILLER_0_1512 sg13g2_fill_8 + SOURCE DIST + PLACED ( 745440 /' \
	    $(ECO_BASE) > $(ECO_STAGE_NEGATIVE)/base.def
	@cmp -s $(ECO_BASE) $(ECO_STAGE_NEGATIVE)/base.def && { echo "metal-eco-negative: FAIL, the base copy is unchanged"; exit 2; } || true
	@$(MAKE) --no-print-directory eco-base ECO_BASE=$(ECO_STAGE_NEGATIVE)/base.def > $(ECO_STAGE_NEGATIVE)/base.log 2>&1; status=$$?; \
	cat $(ECO_STAGE_NEGATIVE)/base.log; \
	if [ $$status -eq 0 ]; then echo "metal-eco-negative: FAIL, a moved filler passed the base check"; exit 1; fi
	@awk '/^    - _0001_ /{net=1} net && /NEW Metal5/ && !done {sub(/NEW Metal5 \( 2726880 /, "NEW Metal5 ( 2726400 "); done=1} {print}' \
	    $(ECO_OUT)/bayard_bf.def > $(ECO_STAGE_NEGATIVE)/eco.def
	@cmp -s $(ECO_OUT)/bayard_bf.def $(ECO_STAGE_NEGATIVE)/eco.def && { echo "metal-eco-negative: FAIL, the ECO copy is unchanged"; exit 2; } || true
	@cp $(ECO_OUT)/eco_whole.txt $(ECO_OUT)/trim.rpt $(ECO_STAGE_NEGATIVE)/
	@python3 flow/eco_wires.py compare $(ECO_OUT)/eco_jobs.txt $(ECO_BASE) $(ECO_STAGE_NEGATIVE)/eco.def $(ECO_STAGE_NEGATIVE)/compare.rpt \
	    > $(ECO_STAGE_NEGATIVE)/compare.log 2>&1; status=$$?; cat $(ECO_STAGE_NEGATIVE)/compare.log; \
	if [ $$status -ne 0 ] && grep -q '^  net _0001_ changed but is not the ECO' $(ECO_STAGE_NEGATIVE)/compare.rpt; then \
	    echo "held net: the comparison failed as it must"; \
	else echo "metal-eco-negative: FAIL, the comparison exited $$status without naming _0001_"; exit 1; fi
	@stub=$$(awk -F'\t' '$$1 == "stub" {print $$2; exit}' $(ECO_OUT)/eco_jobs.txt); \
	awk -v net="$$stub" '$$1 == "-" {inside = ($$2 == net)} inside && /^      NEW Metal/ && !/;$$/ && !done {done = 1; next} {print}' \
	    $(ECO_OUT)/bayard_bf.def > $(ECO_STAGE_NEGATIVE)/stub.def; \
	python3 flow/eco_wires.py compare $(ECO_OUT)/eco_jobs.txt $(ECO_BASE) $(ECO_STAGE_NEGATIVE)/stub.def \
	    $(ECO_STAGE_NEGATIVE)/stub.rpt > $(ECO_STAGE_NEGATIVE)/stub.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^  stub net $$stub lost 1 of its wires" $(ECO_STAGE_NEGATIVE)/stub.rpt; then \
	    echo "stub net $$stub: the comparison failed as it must"; \
	else echo "metal-eco-negative: FAIL, a wire taken from stub net $$stub passed (exit $$status)"; exit 1; fi

# Bad inputs of the trim step, each of which must stop it with its own
# message: a pin that left a split net placed on the wire it keeps, one
# segment taken from the middle of that wire, and its routing made FIXED.
ECO_SPLIT_NET = $(shell sed -n 's/^ *desc_bit_26 *\([^ ]*\) .*/\1/p' eco/settings.tcl)

.PHONY: eco-trim-negative
eco-trim-negative:
	@mkdir -p $(ECO_STAGE_NEGATIVE)/trim
	@test -n "$(ECO_SPLIT_NET)" || { echo "eco-trim-negative: no desc_bit_26 net in eco/settings.tcl"; exit 2; }
	@status=0; net='$(ECO_SPLIT_NET)'; dir=$(ECO_STAGE_NEGATIVE)/trim; \
	cp $(ECO_OUT)/eco_jobs.txt $$dir/left.txt; \
	awk -v net="$$net" '$$1 == "-" && $$2 == net {inside = 1; next} inside && /NEW Metal3 \(/ {print; exit}' \
	    $(ECO_OUT)/connected.def | sed 's/.*Metal3 ( \([0-9]*\) \([0-9]*\) ).*/\1 \2/' \
	    | { read x y; printf 'left\tBAD/A\tMetal3\t%s\t%s\t%s\t%s\t%s\n' $$((x - 50)) $$((y - 50)) $$((x + 50)) $$((y + 50)) "$$net"; } \
	    >> $$dir/left.txt; \
	awk -v net="$$net" '$$1 == "-" {inside = ($$2 == net)} inside && /NEW Metal3 \( 2231040 1064280 \)/ {next} {print}' \
	    $(ECO_OUT)/connected.def > $$dir/open.def; \
	awk -v net="$$net" '$$1 == "-" {inside = ($$2 == net)} inside {sub(/\+ ROUTED /, "+ FIXED ")} {print}' \
	    $(ECO_OUT)/connected.def > $$dir/fixed.def; \
	for case in "left $$dir/left.txt $(ECO_OUT)/connected.def touch BAD/A" \
	            "open $(ECO_OUT)/eco_jobs.txt $$dir/open.def do not join" \
	            "fixed $(ECO_OUT)/eco_jobs.txt $$dir/fixed.def is not handled"; do \
	    set -- $$case; name=$$1; jobs=$$2; def=$$3; shift 3; message="$$*"; \
	    cmp -s $$def $(ECO_OUT)/connected.def && [ $$name != left ] && { echo "$$name: the copy is unchanged"; status=2; continue; }; \
	    python3 flow/eco_wires.py trim $$jobs $$def $$dir/$$name.trimmed.def $$dir/$$name.rpt > $$dir/$$name.log 2>&1; result=$$?; \
	    if [ $$result -eq 2 ] && grep -q -- "$$message" $$dir/$$name.log; then echo "$$name: $$(cat $$dir/$$name.log)"; \
	    else echo "$$name: exit $$result, no '$$message'"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco-trim-negative: FAIL"; exit $$status; fi; echo "eco-trim-negative: PASS"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The rerouted nets over the cells around the new logic (x0 y0 x1 y1 in um)
ECO_PICTURE_AREA ?= 1900 880 2300 1200

.PHONY: eco-picture
eco-picture: $(ECO_OUT)/bayard_bf.gds
	PICTURE_STAGE=metal_eco PICTURE_ECO="$(ECO_PICTURE_AREA)" timeout 900 env $(VIEWER_RUN) flow/picture.tcl

# ------------------------------------------------------------------------------
# GDS held to release 2.0's
# ------------------------------------------------------------------------------

# Release 2.1's GDS against release 2.0's: cells, their places and
# definitions, and every layer but Metal1 to Metal3, Via1 and Via2 equal. The
# negative case adds one box on Metal4 to a copy, which must fail.
ECO_GDS_CHANGEABLE = 8/0 10/0 30/0 19/0 29/0
ECO_GDS_DIR        = $(CHECK_DIR)/eco_gds

.PHONY: eco-gds-compare eco-gds-compare-negative
eco-gds-compare: $(ECO_OUT)/bayard_bf.gds
	@mkdir -p $(ECO_GDS_DIR)
	@$(KLAYOUT_PYTHON) scripts/compare_gds.py --base $(BUILD)/finish/bayard_bf.gds --new $(ECO_OUT)/bayard_bf.gds \
	    --changeable $(ECO_GDS_CHANGEABLE) --report $(ECO_GDS_DIR)/report.txt | tail -1

eco-gds-compare-negative: $(ECO_OUT)/bayard_bf.gds
	@mkdir -p $(ECO_GDS_DIR)/negative
	@$(KLAYOUT_PYTHON) scripts/compare_gds.py --new $(ECO_OUT)/bayard_bf.gds --plant 50/0 --copy $(ECO_GDS_DIR)/negative/metal4.gds
	@$(KLAYOUT_PYTHON) scripts/compare_gds.py --base $(BUILD)/finish/bayard_bf.gds --new $(ECO_GDS_DIR)/negative/metal4.gds \
	    --changeable $(ECO_GDS_CHANGEABLE) --report $(ECO_GDS_DIR)/negative/report.txt > /dev/null; status=$$?; \
	grep '^MISS' $(ECO_GDS_DIR)/negative/report.txt; \
	if [ $$status -eq 1 ] && grep -q '^MISS layer 50/0 changed' $(ECO_GDS_DIR)/negative/report.txt; then \
	    echo "eco-gds-compare-negative: PASS, the box on Metal4 failed the comparison"; \
	else echo "eco-gds-compare-negative: FAIL, exit $$status"; exit 1; fi
