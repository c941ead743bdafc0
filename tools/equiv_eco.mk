# ==============================================================================
# equiv_eco.mk: proofs of release 2.1, the patched RTL to the ECO's netlist
# ==============================================================================

# The patched RTL is proved equal to its own synthesis as release 2.0's RTL
# is, and the ECO's netlist to that synthesis register by register, with the
# group gates' copies taken as one gate, scan_en held low and scan_out taken
# off both. The netlist writer keeps the spares that the ECO's settings list,
# names each new flop after its RTL register and still stops on any other
# spare in use.
EQUIV_ECO_SETTINGS = eco/settings.tcl
EQUIV_ECO_SYNTH    = $(ECO_SYNTH)/bayard_bf.v
EQUIV_ECO_LAYOUT  ?= $(ECO_OUT)/bayard_bf.odb

.PHONY: equiv-eco equiv-eco-rtl equiv-eco-layout

equiv-eco: equiv-eco-rtl equiv-eco-layout

equiv-eco-rtl: $(ECO_SYNTH)/bayard_bf.v
	@$(MAKE) --no-print-directory equiv EQUIV_RTL='$(ECO_RTL)' EQUIV_DESIGN=$(EQUIV_ECO_SYNTH) \
	    EQUIV_SYNTH=$(EQUIV_ECO_SYNTH) EQUIV_DIR=$(abspath $(or $(realpath $(BUILD)),$(BUILD)))/equiv/eco_rtl

equiv-eco-layout: $(ECO_SYNTH)/bayard_bf.v
	@ECO_SETTINGS=$(EQUIV_ECO_SETTINGS) $(MAKE) --no-print-directory equiv-split \
	    EQUIV_SPLIT_GOLDEN=$(EQUIV_ECO_SYNTH) EQUIV_SPLIT_DESIGN=$(EQUIV_ECO_LAYOUT) \
	    EQUIV_SPLIT_DIR=$(abspath $(or $(realpath $(BUILD)),$(BUILD)))/equiv/eco_layout
