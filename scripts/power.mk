# ==============================================================================
# power.mk: power breakdown by unit and kind, register load rates
# ==============================================================================

BUILD         ?= build
CHECK_DIR     ?= $(BUILD)/checks
SIGNOFF_OUT   ?= $(BUILD)/signoff-100
PYTHON        ?= python3
KIT_REF       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The netlists default to the current build. A kept release's run is read with
# that release's finished and synthesized netlists named here.
POWER_NETLIST       ?= $(BUILD)/finish/bayard_bf.v
POWER_SYNTH_NETLIST ?= $(BUILD)/synth/bayard_bf.v
POWER_DIR           ?= $(CHECK_DIR)/power

# POWER_LIMIT_MW= fails the breakdown on a workload power above it: the 90 mW
# of the specification holds at 90 MHz, and the speed grade's is recorded.
POWER_LIMIT_MW      ?=

POWER_LIBERTY       ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_MACRO_LIBERTY ?= \
    $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib \
    $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: power-breakdown

# The scan clock reaches every register through the clock multiplexers, so it
# is named as a test clock and the load rates are taken in the functional ones.
power-breakdown:
	@$(PYTHON) scripts/power_breakdown.py --signoff $(SIGNOFF_OUT) \
	    --netlist $(POWER_NETLIST) --synth-netlist $(POWER_SYNTH_NETLIST) \
	    $(addprefix --liberty ,$(POWER_LIBERTY)) $(addprefix --macro-liberty ,$(POWER_MACRO_LIBERTY)) \
	    --test-clock scan_clk --out $(POWER_DIR) $(if $(POWER_LIMIT_MW),--limit-mw $(POWER_LIMIT_MW))
