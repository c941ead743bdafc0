# ==============================================================================
# Makefile: synthesis, layout and sign-off stages of bayard_bf
# ==============================================================================

include tools/tools.mk

BUILD   ?= build
RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC = constraints/bayard_bf_func.sdc
SDC_SHIFT = constraints/bayard_bf_shift.sdc
STAMP    = $(BUILD)/stamp

export BUILD_DIR = $(BUILD)
export PDK_ROOT

.PHONY: all synth floorplan pdn place cts groute route finish signoff-early pictures clean FORCE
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

FLOW_COMMON = flow/settings.tcl flow/common.tcl

$(eval $(call content_stamp,synth,$(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,))
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) $(SDC_FUNC),$(BUILD)/synth/bayard_bf.v))
$(eval $(call content_stamp,pdn,flow/pdn.tcl $(FLOW_COMMON),$(BUILD)/floorplan/bayard_bf.odb))
$(eval $(call content_stamp,place,flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC_FUNC),$(BUILD)/pdn/bayard_bf.odb))
$(eval $(call content_stamp,cts,flow/cts.tcl $(FLOW_COMMON) $(SDC_FUNC),$(BUILD)/place/bayard_bf.odb))
$(eval $(call content_stamp,groute,flow/groute.tcl $(FLOW_COMMON) $(SDC_FUNC),$(BUILD)/cts/bayard_bf.odb))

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

$(BUILD)/%/bayard_bf.odb: $(STAMP)/%.sha256
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(PNR_RUN) -log $(@D)/$*.log flow/$*.tcl > /dev/null 2>&1 || (tail -30 $(@D)/$*.log; false); \
	echo "$* $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt
	@test -s $@

route finish:
	@echo "$@: not part of the flow yet" >&2; false

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

signoff-early: $(BUILD)/place/bayard_bf.odb
	$(SIGNOFF) run signoff/bayard_bf.toml --early $(BUILD)/place/bayard_bf.def

pictures: $(BUILD)/place/bayard_bf.odb
	$(VIEWER_RUN) flow/picture.tcl

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/cts $(BUILD)/groute $(STAMP)

# ------------------------------------------------------------------------------
# Own checks, bench runs and the CI sequence
# ------------------------------------------------------------------------------

include scripts/checks.mk
include scripts/bench.mk

.PHONY: ci cases
cases:
	python3 model/gen_cases.py

ci:
	$(SIGNOFF) run signoff/bayard_bf.toml --only lock,design,bench,mutants
	$(MAKE) bench-lanes
	$(MAKE) groute
	$(MAKE) signoff-early
	$(MAKE) check-floorplan DEF=$(BUILD)/place/bayard_bf.def

