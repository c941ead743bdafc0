# =============================================================================
# Makefile: gated register unit testbench
# =============================================================================

BUILD ?= $(abspath ../../../build)/unit/gating
ROOT  := $(abspath ../../..)

# SOURCES= takes other copies of the gate and register, such as a mutant
SOURCES ?= $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/gated_register.sv $(ROOT)/tests/models/sg13g2_slgcp_1.sv

SIM_FLAGS := --binary --timing --assert -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique

# A seed sets both the random start state and the stimulus
SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: test clean tb_gating

test: tb_gating

tb_gating:
	mkdir -p $(BUILD)
	verilator $(SIM_FLAGS) --top-module $@ --Mdir $(BUILD)/$@ $(SOURCES) $@.sv > $(BUILD)/$@.build.log 2>&1 || \
	  (tail -30 $(BUILD)/$@.build.log; exit 1)
	@failed=; \
	for seed in $(SEEDS); do \
	  log=$(BUILD)/$@/seed$$seed.log; \
	  (cd $(BUILD)/$@ && ./V$@ +verilator+rand+reset+2 +verilator+seed+$$seed) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^$@ PASSED" $$log; then \
	    echo "$@ seed $$seed: $$(grep -c '^$@: width' $$log) widths PASSED"; \
	  else \
	    echo "$@ seed $$seed: FAILED"; grep -m5 'ERROR\|%Error\|%Fatal' $$log; failed="$$failed $$seed"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAILED with seeds$$failed"; exit 1; fi

clean:
	rm -rf $(BUILD)/tb_gating
