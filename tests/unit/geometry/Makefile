# =============================================================================
# Makefile: geometry table unit testbench
# =============================================================================

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/geometry

# RTL= takes another copy of the RTL, such as one with a mutant
RTL     ?= $(ROOT)/rtl
SOURCES := $(RTL)/bayard_pkg.sv $(RTL)/clock_gate.sv $(RTL)/gated_register.sv $(RTL)/geometry.sv \
           $(ROOT)/tests/models/sg13g2_slgcp_1.sv

SIM_FLAGS := --binary --timing --assert -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique

# A seed sets both the random start state and the stimulus. The periods are
# those of the two sign-off configurations.
SEEDS   ?= 1 2 3 4
PERIODS ?= 10.0 11.111

.PHONY: test negative clean

test: $(BUILD)/obj/Vtb_geometry
	@failed=; \
	for period in $(PERIODS); do \
	  for seed in $(SEEDS); do \
	    log=$(BUILD)/seed$$seed-$$period.log; \
	    $< +verilator+rand+reset+2 +verilator+seed+$$seed +period_ns=$$period > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^tb_geometry PASSED' $$log; then \
	      echo "tb_geometry seed $$seed at $$period ns: $$(grep -m1 'copies' $$log | sed 's/^tb_geometry: //'), PASSED"; \
	    else \
	      echo "tb_geometry seed $$seed at $$period ns: FAILED"; grep -m5 'ERROR\|%Error\|%Fatal' $$log; \
	      failed="$$failed $$seed/$$period"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "tb_geometry: FAILED with seed/period$$failed"; exit 1; fi

$(BUILD)/obj/Vtb_geometry: tb_geometry.sv $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(SIM_FLAGS) --top-module tb_geometry --Mdir $(BUILD)/obj $(SOURCES) tb_geometry.sv \
	  > $(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; exit 1)

# On a copy of the RTL with the apodization gate-enable fault, every seed at
# both periods must fail on apod[2][2]. It fails when a run passes or stops
# for another reason.
FAULT     = $(ROOT)/tests/faults/geometry_apod_enable.patch
FAULT_RTL = $(BUILD)/negative/rtl

negative:
	@rm -rf $(BUILD)/negative && mkdir -p $(BUILD)/negative
	@cp -r $(ROOT)/rtl $(FAULT_RTL)
	@patch -s -p1 -F0 -d $(BUILD)/negative < $(FAULT) || { echo "negative: $(FAULT) does not apply"; exit 1; }
	@$(MAKE) --no-print-directory test RTL=$(FAULT_RTL) BUILD=$(BUILD)/negative > $(BUILD)/negative/test.log 2>&1; \
	status=0; \
	for period in $(PERIODS); do \
	  for seed in $(SEEDS); do \
	    log=$(BUILD)/negative/seed$$seed-$$period.log; \
	    if grep -q '^tb_geometry PASSED' $$log || ! grep -q 'ERROR apod\[2\]\[2\]' $$log \
	        || grep 'ERROR' $$log | grep -qv 'ERROR apod\[2\]\[2\]'; then \
	      echo "negative seed $$seed at $$period ns: FAIL, $$(grep -m1 'ERROR\|PASSED\|%Error' $$log)"; status=1; \
	    else \
	      echo "negative seed $$seed at $$period ns: pass, $$(grep -m1 'ERROR' $$log | sed 's/^[0-9]* //')"; \
	    fi; \
	  done; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
