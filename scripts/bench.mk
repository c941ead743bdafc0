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
BENCH_RUNS   = workload handshake accept errors edges stall fe_full core_reset_emit resets zero_tail
LANES4_RUNS  = handshake accept errors edges

.PHONY: bench bench-lanes lanes-elaboration

# ------------------------------------------------------------------------------
# Bench at the built size
# ------------------------------------------------------------------------------

$(BENCH_DIR)/lanes8/bench: $(RTL) tb/bayard_tb.sv tb/axis_check.sv $(KIT_MODELS)
	@mkdir -p $(@D)
	verilator $(BENCH_FLAGS) -o bench --Mdir $(@D) -Irtl $(RTL) $(MACRO_MODELS) $(KIT_MODELS) \
	    -f tb/files.f > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

bench: $(BENCH_DIR)/lanes8/bench
	@for run in $(BENCH_RUNS); do \
	    $< +test=$$run +seed=1 +period_ns=11.111 > $(BENCH_DIR)/lanes8/$$run.log 2>&1; \
	    grep -q '^BENCH PASS' $(BENCH_DIR)/lanes8/$$run.log \
	        && echo "pass $$run" || { echo "FAIL $$run"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Four lanes, and a value that must stop elaboration
# ------------------------------------------------------------------------------

# The bench cannot set the design's parameters, so the four-lane runs use a
# copy of the top whose default is changed.
$(BENCH_DIR)/lanes4/bayard_bf.sv: rtl/bayard_bf.sv
	@mkdir -p $(@D)
	sed 's/parameter int LANES = 8/parameter int LANES = 4/' $< > $@
	grep -q 'parameter int LANES = 4' $@

$(BENCH_DIR)/lanes4/bench: $(BENCH_DIR)/lanes4/bayard_bf.sv $(RTL) tb/bayard_tb.sv $(KIT_MODELS)
	verilator $(BENCH_FLAGS) -o bench --Mdir $(@D) -Irtl $(filter-out rtl/bayard_bf.sv,$(RTL)) $< \
	    $(MACRO_MODELS) $(KIT_MODELS) -f tb/files.f > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

bench-lanes: $(BENCH_DIR)/lanes4/bench lanes-elaboration
	@for run in $(LANES4_RUNS); do \
	    $< +test=$$run +seed=1 +period_ns=11.111 > $(BENCH_DIR)/lanes4/$$run.log 2>&1; \
	    grep -q '^BENCH PASS' $(BENCH_DIR)/lanes4/$$run.log \
	        && echo "pass $$run at LANES = 4" || { echo "FAIL $$run at LANES = 4"; exit 1; }; \
	done

lanes-elaboration:
	@mkdir -p $(BENCH_DIR)/lanes6
	@if verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -GLANES=6 --top-module bayard_bf -Irtl \
	        $(RTL) $(MACRO_MODELS) $(KIT_MODELS) > $(BENCH_DIR)/lanes6/lint.log 2>&1; then \
	    echo "FAIL: LANES = 6 elaborated"; exit 1; \
	fi
	@grep -q 'lanes_must_be_4_or_8' $(BENCH_DIR)/lanes6/lint.log \
	    || { echo "FAIL: LANES = 6 stopped for another reason"; tail -5 $(BENCH_DIR)/lanes6/lint.log; exit 1; }
	@echo "pass: LANES = 6 stops elaboration"
