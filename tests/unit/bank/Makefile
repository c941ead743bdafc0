# =============================================================================
# Makefile: accumulator bank unit testbench
# =============================================================================

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/bank

# RTL= takes another copy of the RTL, such as one with a mutant
RTL     ?= $(ROOT)/rtl
SOURCES := $(RTL)/clock_gate.sv $(RTL)/gated_register.sv $(RTL)/sram_1p_2048x64.sv $(RTL)/accum_bank.sv \
           $(ROOT)/tests/models/sg13g2_slgcp_1.sv $(ROOT)/tests/models/RM_IHPSG13_1P_2048x64_late.sv

SIM_FLAGS := --binary --timing --assert -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique

# A seed sets the random start state, the stimulus and the macro's poison.
# The periods are those of the two sign-off configurations. RUN_ARGS= adds
# options to every run.
SEEDS    ?= 1 2 3 4
PERIODS  ?= 10.0 11.111
RUN_ARGS ?=

.PHONY: test clean

test: $(BUILD)/obj/Vtb_bank
	@failed=; \
	for period in $(PERIODS); do \
	  for seed in $(SEEDS); do \
	    log=$(BUILD)/seed$$seed-$$period.log; \
	    $< +verilator+rand+reset+2 +verilator+seed+$$seed +period_ns=$$period $(RUN_ARGS) > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^tb_bank PASSED' $$log; then \
	      echo "tb_bank seed $$seed at $$period ns: $$(grep -m1 'updates in' $$log | sed 's/^tb_bank: period [0-9.]* ns, //'), PASSED"; \
	    else \
	      echo "tb_bank seed $$seed at $$period ns: FAILED"; grep -m5 'ERROR\|%Error\|%Fatal' $$log; \
	      failed="$$failed $$seed/$$period"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "tb_bank: FAILED with seed/period$$failed"; exit 1; fi

$(BUILD)/obj/Vtb_bank: tb_bank.sv $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(SIM_FLAGS) --top-module tb_bank --Mdir $(BUILD)/obj $(SOURCES) tb_bank.sv \
	  > $(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; exit 1)

clean:
	rm -rf $(BUILD)
