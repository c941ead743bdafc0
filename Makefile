# ==============================================================================
# Makefile: synthesis, layout and sign-off stages of bayard_bf
# ==============================================================================

include tools/tools.mk

BUILD   ?= build
RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC    = constraints/bayard_bf_func.sdc
SDC_SHIFT   = constraints/bayard_bf_shift.sdc
SDC_CAPTURE = constraints/bayard_bf_capture.sdc
SDC_MODES   = $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE) constraints/bayard_bf_scan_enable.sdc
STAMP    = $(BUILD)/stamp

export BUILD_DIR = $(BUILD)
export PDK_ROOT

.PHONY: all synth floorplan pdn place cts groute route eco fill finish signoff signoff-early handoff pictures layout-picture tree-picture congestion-picture clean FORCE
all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage reruns when the hash of its inputs' contents changes. The stamp file
# is rewritten only then, so its date moves only with the contents.
define content_stamp
$(STAMP)/$(1).sha256: FORCE $(3)
	@mkdir -p $$(@D)
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON = flow/settings.tcl flow/common.tcl flow/layer_rc.tcl

$(eval $(call content_stamp,synth,$(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,))
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl flow/macro_plan.tcl flow/pins.tcl flow/scan_swap.tcl $(FLOW_COMMON) $(SDC_FUNC),$(BUILD)/synth/bayard_bf.v))
$(eval $(call content_stamp,pdn,flow/pdn.tcl $(FLOW_COMMON),$(BUILD)/floorplan/bayard_bf.odb))
$(eval $(call content_stamp,place,flow/place.tcl flow/port_buffers.tcl flow/tie_cells.tcl flow/macro_plan.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_COMMON) $(SDC_FUNC),$(BUILD)/pdn/bayard_bf.odb))
$(eval $(call content_stamp,cts,flow/cts.tcl flow/cts_trees.tcl flow/tie_cells.tcl flow/macro_plan.tcl $(FLOW_COMMON) $(SDC_MODES),$(BUILD)/place/bayard_bf.odb))
$(eval $(call content_stamp,groute,flow/groute.tcl $(FLOW_COMMON) $(SDC_MODES),$(BUILD)/cts/bayard_bf.odb))
$(eval $(call content_stamp,route,flow/route.tcl flow/noise.tcl flow/tie_cells.tcl flow/macro_plan.tcl $(FLOW_COMMON) $(SDC_MODES),$(BUILD)/groute/bayard_bf.odb))
$(eval $(call content_stamp,eco,flow/eco.tcl $(FLOW_COMMON) $(SDC_MODES),$(BUILD)/route/bayard_bf.odb))
$(eval $(call content_stamp,fill,flow/fill.tcl $(FLOW_COMMON),$(BUILD)/eco/bayard_bf.odb))
$(eval $(call content_stamp,finish,flow/finish.tcl $(FLOW_COMMON) $(SDC_MODES),$(BUILD)/fill/bayard_bf.odb))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth: $(BUILD)/synth/bayard_bf.v
$(BUILD)/synth/bayard_bf.v: $(STAMP)/synth.sha256
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(SYNTH_RUN) $(@D) $(SDC_FUNC) $(RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false); \
	echo "synth $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
	@cat $(@D)/cells_by_unit.rpt

floorplan: $(BUILD)/floorplan/bayard_bf.odb
pdn:       $(BUILD)/pdn/bayard_bf.odb
place:     $(BUILD)/place/bayard_bf.odb
cts:       $(BUILD)/cts/bayard_bf.odb
groute:    $(BUILD)/groute/bayard_bf.odb
route:     $(BUILD)/route/bayard_bf.odb
eco:       $(BUILD)/eco/bayard_bf.odb
fill:      $(BUILD)/fill/bayard_bf.odb
finish:    $(BUILD)/finish/bayard_bf.gds

# A stage starts from an empty folder, so that no report of an earlier run
# is left beside the new ones.
$(BUILD)/%/bayard_bf.odb: $(STAMP)/%.sha256
	@rm -rf $(@D) && mkdir -p $(@D)
	@start=$$(date +%s); \
	$(PNR_RUN) -log $(@D)/$*.log flow/$*.tcl > /dev/null 2>&1 || (tail -30 $(@D)/$*.log; false); \
	echo "$* $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
	@test -s $@

# The GDS is merged by KLayout's Python module from the final DEF and the
# cells' layouts.
$(BUILD)/finish/bayard_bf.gds: $(BUILD)/finish/bayard_bf.odb flow/merge_gds.py
	@$(KLAYOUT_PYTHON) flow/merge_gds.py > $(@D)/merge_gds.log 2>&1 || (tail -10 $(@D)/merge_gds.log; false)
	@tail -1 $(@D)/merge_gds.log

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

signoff-early: $(BUILD)/place/bayard_bf.odb
	$(SIGNOFF) run signoff/bayard_bf_100.toml --early $(BUILD)/place/bayard_bf.def

# Every stage to GDS, the whole sign-off run of the 100 MHz speed grade and
# then of the 90 MHz configuration on the same filled layout, then the fill
# configuration's DRC run (density and extra rules) beside the own checks on
# the final layout with the speed grade's extraction of each corner, the
# three equivalence proofs from the RTL to the finished netlist, the hand-off
# views, the views against release 3.0's and the power breakdown. The DRC
# run waits for the two sign-off runs, since together they would need more
# memory than the machine's 47 GB.
SIGNOFF_OUT    ?= $(BUILD)/signoff-100
SIGNOFF_OUT_90 ?= $(BUILD)/signoff-90

# SIGNOFF_FLAGS= adds options to both sign-off runs, such as --release or
# --record. The hand-off views are built and held to the layout and to the
# speed grade's run.
SIGNOFF_FLAGS ?=

signoff: $(BUILD)/finish/bayard_bf.gds
	@rm -rf $(DRC_EXTRA_DIR)
	$(SIGNOFF) run signoff/bayard_bf_100.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	$(SIGNOFF) run signoff/bayard_bf.toml --out $(SIGNOFF_OUT_90) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) drc-extra > $(BUILD)/drc_extra.log 2>&1 & fill_run=$$!; \
	$(MAKE) checks DEF=$(BUILD)/finish/bayard_bf.def SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) check-fill-negative || status=1; \
	$(MAKE) equiv EQUIV_DESIGN=$(BUILD)/synth/bayard_bf.v || status=1; \
	$(MAKE) equiv-split || status=1; \
	$(MAKE) equiv-layout EQUIV_DESIGN=$(BUILD)/finish/bayard_bf.v || status=1; \
	$(MAKE) handoff-views check-handoff || status=1; \
	$(MAKE) check-abstract || status=1; \
	$(MAKE) power-breakdown SIGNOFF_OUT=$(SIGNOFF_OUT) || status=1; \
	$(MAKE) power-breakdown SIGNOFF_OUT=$(SIGNOFF_OUT_90) POWER_DIR=$(BUILD)/checks/power-90 POWER_LIMIT_MW=90 || status=1; \
	wait $$fill_run || status=1; \
	cat $(BUILD)/drc_extra.log; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# HANDOFF_STAGE= and HANDOFF= write the views of another stage's layout
# into another folder.
HANDOFF_STAGE   ?= finish
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_MODES    = func shift capture
HANDOFF_CORNERS  = slow typ fast
HANDOFF_MODELS   = $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)-,$(HANDOFF_CORNERS)))
HANDOFF_SOURCE   = $(BUILD)/$(HANDOFF_STAGE)
HANDOFF_LAYOUT   = $(addprefix $(HANDOFF_SOURCE)/bayard_bf.,odb gds v)

.PHONY: handoff-views

handoff: $(BUILD)/finish/bayard_bf.gds
	@$(MAKE) --no-print-directory handoff-views

# Views of the layout as it stands: no stage is rebuilt here, so the views
# can be written from a finish folder made elsewhere.
handoff-views:
	@for file in $(HANDOFF_LAYOUT) $(SDC_MODES); do \
	    test -s $$file || { echo "handoff: $$file is missing"; exit 2; }; \
	done
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/model_sdc $(HANDOFF)/logs
	@cp $(HANDOFF_SOURCE)/bayard_bf.gds $(HANDOFF_SOURCE)/bayard_bf.v $(HANDOFF)/
	@for view in lef spef $(addprefix sdc-,$(HANDOFF_MODES)) $(HANDOFF_MODELS); do \
	    start=$$(date +%s); \
	    HANDOFF_VIEW=$$view HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_DIR=$(HANDOFF) \
	    $(PNR_RUN) -log $(HANDOFF)/logs/$$view.log flow/handoff.tcl > /dev/null 2>&1 \
	        || { tail -20 $(HANDOFF)/logs/$$view.log; exit 1; }; \
	    echo "$$view $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF)/runtime.txt; \
	done
	@ls $(HANDOFF)

include scripts/handoff.mk

pictures: $(BUILD)/place/bayard_bf.odb
	$(VIEWER_RUN) flow/picture.tcl

# The picture command once hung for half an hour, so it runs under a time-out.
layout-picture: $(BUILD)/finish/bayard_bf.gds
	PICTURE_STAGE=finish timeout 900 env $(VIEWER_RUN) flow/picture.tcl

tree-picture: $(BUILD)/finish/bayard_bf.gds
	PICTURE_STAGE=finish PICTURE_TREE=core_clk timeout 900 env $(VIEWER_RUN) flow/picture.tcl

congestion-picture: $(BUILD)/groute/bayard_bf.odb
	PICTURE_STAGE=groute PICTURE_CONGESTION=1 timeout 1800 env $(VIEWER_RUN) flow/picture.tcl

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/cts $(BUILD)/groute \
	    $(BUILD)/route $(BUILD)/eco $(BUILD)/fill $(BUILD)/finish $(BUILD)/handoff $(STAMP)

# ------------------------------------------------------------------------------
# Own checks, bench runs and the CI sequence
# ------------------------------------------------------------------------------

include scripts/checks.mk
include scripts/abstract.mk
include scripts/bench.mk
include scripts/power.mk
include scripts/noise.mk
include scripts/fill_rc.mk
include tools/equiv.mk
include tools/equiv_release.mk

.PHONY: ci cases
cases:
	python3 model/gen_cases.py

# The RTL proof of a netlist after the tree stage ends undecided, so CI proves
# the placed, scan-stitched netlist against the RTL and the routed one against
# the placed one.
# Mutants and coverage are judged once, on the speed grade that the layout is
# made for, to keep CI short. The 90 MHz configuration's bench check runs
# every run at its own period.
ci:
	$(SIGNOFF) run signoff/bayard_bf_100.toml --only lock,design,bench,mutants,coverage
	$(SIGNOFF) run signoff/bayard_bf.toml --only lock,design,bench
	$(MAKE) bench-lanes
	$(MAKE) bench-extra
	$(MAKE) bench-negative
	$(MAKE) bench-multicycle-negative
	$(MAKE) unit
	$(MAKE) unit-negative
	$(MAKE) route
	$(MAKE) check-route
	$(MAKE) check-power-sources
	$(MAKE) signoff-early
	$(MAKE) check-floorplan DEF=$(BUILD)/place/bayard_bf.def
	$(MAKE) equiv EQUIV_DESIGN=$(BUILD)/synth/bayard_bf.v
	$(MAKE) equiv-split
	$(MAKE) equiv-layout EQUIV_DESIGN=$(BUILD)/route/bayard_bf.odb

