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

.PHONY: test negative clean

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

# ------------------------------------------------------------------------------
# Capture faults
# ------------------------------------------------------------------------------

# Each fault goes on its own copy of the RTL, and every seed at both periods
# must stop on the bench's word checks alone, once with the design's
# assertions and once with them off. With them on, the run goes on past their
# errors until a word check stops it, and one of the three read checks must
# have fired. A run that passes, or stops on anything else, fails the target.
FAULTS      = bank_capture_early bank_capture_inverted
READ_CHECKS = Assertion failed in tb_bank.dut: bank \(read\|macro accessed\)
BENCH_STOP  = %Fatal: .*tb_bank: too many errors\|%Error: .*tb_bank.sv:[0-9]*: Verilog \$$stop

negative:
	@status=0; \
	for fault in $(FAULTS); do \
	  folder=$(BUILD)/negative/$$fault; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  cp -r $(RTL) $$folder/rtl; \
	  patch -s -p1 -F0 -d $$folder < $(ROOT)/tests/faults/$$fault.patch \
	    || { echo "negative $$fault: FAIL, the patch does not apply"; status=1; continue; }; \
	  for asserts in on off; do \
	    case $$asserts in on) args=+verilator+error+limit+1000;; off) args=+verilator+noassert;; esac; \
	    $(MAKE) --no-print-directory test RTL=$$folder/rtl BUILD=$$folder RUN_ARGS=$$args \
	      > $$folder/test-$$asserts.log 2>&1; \
	    if ! [ -x $$folder/obj/Vtb_bank ]; then \
	      echo "negative $$fault: FAIL, bench build"; tail -5 $$folder/build.log; status=1; break; \
	    fi; \
	    for period in $(PERIODS); do \
	      for seed in $(SEEDS); do \
	        log=$$folder/seed$$seed-$$period-$$asserts.log; \
	        mv $$folder/seed$$seed-$$period.log $$log; \
	        other=$$(grep 'ERROR\|%Error\|%Fatal' $$log | grep -v 'ERROR word\|$(BENCH_STOP)\|$(READ_CHECKS)' | head -1); \
	        case $$asserts in \
	          on)  grep -q '$(READ_CHECKS)' $$log || other="no read check fired";; \
	          off) grep -q 'Assertion failed in tb_bank.dut' $$log && other="an assertion fired";; \
	        esac; \
	        grep -q '^tb_bank PASSED' $$log && other="the run passed"; \
	        grep -q 'ERROR word' $$log || other="$${other:-no word check failed}"; \
	        grep -q '$(BENCH_STOP)' $$log || other="$${other:-$$(tail -1 $$log)}"; \
	        if [ -n "$$other" ]; then \
	          echo "negative $$fault seed $$seed at $$period ns, assertions $$asserts: FAIL, $$other"; status=1; \
	        else \
	          echo "negative $$fault seed $$seed at $$period ns, assertions $$asserts: pass," \
	               "$$(grep -c 'ERROR word' $$log) word errors, first $$(grep -m1 'ERROR word' $$log | sed 's/.*ERROR word //')"; \
	        fi; \
	      done; \
	    done; \
	  done; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
