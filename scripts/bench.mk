# ==============================================================================
# bench.mk: Verilator runs of the testbench outside sign-off
# ==============================================================================

BENCH_DIR    = $(BUILD)/bench
SRAM_MODELS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS   = tests/models/sg13g2_mux2_2.sv tests/models/sg13g2_slgcp_1.sv
MACRO_MODELS = $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FLAGS  = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
               -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
               --x-initial unique --x-assign unique --top-module bayard_tb -j 4
BENCH_SOURCES = tb/bayard_tb.sv tb/axis_check.sv $(KIT_MODELS)

# Core period and runs of one configuration's design file, by default the
# speed grade's (BENCH_DESIGN=design.json for 90 MHz)
BENCH_DESIGN  ?= design_100.json
BENCH_PERIOD   = $(or $(shell python3 -c 'import json; clocks = json.load(open("$(BENCH_DESIGN)"))["clocks"]; \
                     print(next(clock["period_ns"] for clock in clocks if clock["port"] == "core_clk"))'), \
                     $(error no core_clk period in $(BENCH_DESIGN)))
BENCH_PLUSARGS = python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))'

# Each run of the list on one bench; the log is named after the test
define bench_runs
	@mkdir -p $(2)
	@start=$$(date +%s%N); status=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed -n 's/.*+test=\([a-z_0-9]*\).*/\1/p'); \
	    $(1) $$args +period_ns=$(BENCH_PERIOD) > $(2)/$$name.log 2>&1; \
	    if grep -v '^- ' $(2)/$$name.log | tail -1 | grep -q '^BENCH PASS' \
	            && ! grep -q 'BENCH FAIL\|%Error' $(2)/$$name.log; then \
	        echo "pass $$name$(3)"; \
	    else \
	        echo "FAIL $$name$(3): $$(grep -m1 'BENCH FAIL\|%Error' $(2)/$$name.log)"; status=1; \
	    fi; \
	done < $(2)/runs.txt; \
	echo "runs took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	exit $$status
endef

.PHONY: bench bench-lanes bench-negative lanes-elaboration

# ------------------------------------------------------------------------------
# Bench at the built size
# ------------------------------------------------------------------------------

$(BENCH_DIR)/lanes4/bench: $(RTL) $(BENCH_SOURCES)
	@mkdir -p $(@D)
	verilator $(BENCH_FLAGS) -o bench --Mdir $(@D) -Irtl $(RTL) $(MACRO_MODELS) $(KIT_MODELS) \
	    -f tb/files.f > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

bench: $(BENCH_DIR)/lanes4/bench
	@$(BENCH_PLUSARGS) > $(BENCH_DIR)/lanes4/runs.txt
	$(call bench_runs,$<,$(BENCH_DIR)/lanes4,)

# ------------------------------------------------------------------------------
# Eight lanes, and a value that must stop elaboration
# ------------------------------------------------------------------------------

# The bench cannot set the design's parameters, so the eight-lane runs use a
# copy of the top whose default is changed.
$(BENCH_DIR)/lanes8/bayard_bf.sv: rtl/bayard_bf.sv
	@mkdir -p $(@D)
	sed 's/parameter int LANES = 4/parameter int LANES = 8/' $< > $@
	grep -q 'parameter int LANES = 8' $@

$(BENCH_DIR)/lanes8/bench: $(BENCH_DIR)/lanes8/bayard_bf.sv $(RTL) $(BENCH_SOURCES)
	verilator $(BENCH_FLAGS) -o bench --Mdir $(@D) -Irtl $(filter-out rtl/bayard_bf.sv,$(RTL)) $< \
	    $(MACRO_MODELS) $(KIT_MODELS) -f tb/files.f > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

# Every sign-off run fits at eight lanes, which take half the core cycles.
bench-lanes: $(BENCH_DIR)/lanes8/bench lanes-elaboration
	@$(BENCH_PLUSARGS) > $(BENCH_DIR)/lanes8/runs.txt
	$(call bench_runs,$<,$(BENCH_DIR)/lanes8, at LANES = 8)

lanes-elaboration:
	@mkdir -p $(BENCH_DIR)/lanes6
	@if verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -GLANES=6 --top-module bayard_bf -Irtl \
	        $(RTL) $(MACRO_MODELS) $(KIT_MODELS) > $(BENCH_DIR)/lanes6/lint.log 2>&1; then \
	    echo "FAIL: LANES = 6 elaborated"; exit 1; \
	fi
	@grep -q 'lanes_must_be_4_or_8' $(BENCH_DIR)/lanes6/lint.log \
	    || { echo "FAIL: LANES = 6 stopped for another reason"; tail -5 $(BENCH_DIR)/lanes6/lint.log; exit 1; }
	@echo "pass: LANES = 6 stops elaboration"

# ------------------------------------------------------------------------------
# Status checks seen to fail
# ------------------------------------------------------------------------------

# Each run corrupts the bench's own view of a status port and must end in
# BENCH FAIL with the message of the check that it aims at.
NEGATIVE_RUNS = gate_held_open:core_clk_on.*idle.gap.after.west.beat \
                resume_late:core.resumed.more.than.16.core.cycles

bench-negative: $(BENCH_DIR)/lanes4/bench
	@status=0; set -f; \
	for entry in $(NEGATIVE_RUNS); do \
	    fault=$${entry%%:*}; message=$${entry#*:}; \
	    $< +test=accept +seed=3 +inject=$$fault +period_ns=$(BENCH_PERIOD) \
	        > $(BENCH_DIR)/lanes4/inject_$$fault.log 2>&1; \
	    result=$$(grep -v '^- ' $(BENCH_DIR)/lanes4/inject_$$fault.log | tail -1); \
	    if echo "$$result" | grep -q "^BENCH FAIL $$message"; then \
	        echo "pass: +inject=$$fault fails as expected: $$result"; \
	    else \
	        echo "FAIL: +inject=$$fault ended with: $$result"; status=1; \
	    fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------

# The periphery benches run each seed from its own random start state, with
# the resets at their minimum length around every cycle of a transfer.
UNIT_DIR   = $(abspath $(BUILD))/unit
UNIT_MAKES = periphery:BUILD lane:BUILD core:WORK gating:BUILD

.PHONY: unit

unit:
	@status=0; \
	for entry in $(UNIT_MAKES); do \
	    bench=$${entry%%:*}; folder=$${entry#*:}; \
	    $(MAKE) --no-print-directory -C tests/unit/$$bench test $$folder=$(UNIT_DIR)/$$bench \
	        > $(UNIT_DIR)-$$bench.log 2>&1 || { echo "unit $$bench: FAIL, log $(UNIT_DIR)-$$bench.log"; status=1; }; \
	    grep -v '^verilator\|^  ||' $(UNIT_DIR)-$$bench.log \
	        | grep -i '^tb_.* seed\|^lane:\|^PASS\|^FAIL\|passed\|failed\|LANES' | head -40; \
	done; \
	exit $$status
