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
ECO_SOURCES  = $(RTL) $(wildcard tb/*.sv tb/*.f) $(wildcard model/*.py) $(shell find tests/cases -type f | sort)
ECO_RTL      = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

.PHONY: eco-src eco-synth

$(eval $(call content_stamp,eco_src,$(ECO_PATCHES) eco/eco.mk $(ECO_SOURCES),))

# The copy: rtl/, tb/, model/ and tests/cases/ as committed, then every patch
# of eco/ in name order.
eco-src: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(STAMP)/eco_src.sha256
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep . && { echo "eco-src: patch leftovers"; exit 1; } || true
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
