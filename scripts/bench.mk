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

# Runs beyond the sign-off's list, which its design check holds to twelve
BENCH_EXTRA = printf '%s\n' '+test=errors +case=header_geometry +seed=13' \
                             '+test=handshake +case=frame_number +seed=2'

# Each run of the list on one bench; the log is named after the test and case
define bench_runs
	@mkdir -p $(2)
	@test -s $(2)/runs.txt || { echo "FAIL: $(2)/runs.txt lists no run"; exit 1; }
	@start=$$(date +%s%N); status=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed -n 's/.*+test=\([a-z_0-9]*\).*/\1/p'); \
	    case=$$(echo "$$args" | sed -n 's/.*+case=\([a-z_0-9]*\).*/\1/p'); \
	    [ -z "$$case" ] || name=$$name-$$case; \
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

.PHONY: bench bench-extra bench-lanes bench-negative bench-multicycle-negative lanes-elaboration

# ------------------------------------------------------------------------------
# Bench at the built size
# ------------------------------------------------------------------------------

$(BENCH_DIR)/lanes4/bench: $(RTL) $(BENCH_SOURCES)
	@mkdir -p $(@D)
	verilator $(BENCH_FLAGS) -o bench --Mdir $(@D) -Irtl $(RTL) $(MACRO_MODELS) $(KIT_MODELS) \
	    -f tb/files.f > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

bench: $(BENCH_DIR)/lanes4/bench
	@{ $(BENCH_PLUSARGS) && $(BENCH_EXTRA); } > $(BENCH_DIR)/lanes4/runs.txt
	$(call bench_runs,$<,$(BENCH_DIR)/lanes4,)

# The extra runs alone, for CI, whose sign-off run covers the rest
bench-extra: $(BENCH_DIR)/lanes4/bench
	@mkdir -p $(BENCH_DIR)/lanes4/extra
	@$(BENCH_EXTRA) > $(BENCH_DIR)/lanes4/extra/runs.txt
	$(call bench_runs,$<,$(BENCH_DIR)/lanes4/extra,)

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

# Every run fits at eight lanes, which take half the core cycles.
bench-lanes: $(BENCH_DIR)/lanes8/bench lanes-elaboration
	@{ $(BENCH_PLUSARGS) && $(BENCH_EXTRA); } > $(BENCH_DIR)/lanes8/runs.txt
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
# Runs that must fail
# ------------------------------------------------------------------------------

# Each run of the list must end in BENCH FAIL with its message, on the RTL as
# it stands or on a copy with one fault of tests/faults/bench. A fault in the
# model writes the copy's cases again.
NEGATIVE_DIR    = $(BENCH_DIR)/negative
NEGATIVE_LIST   = tests/cases/bench_negative/runs.txt
NEGATIVE_FAULTS = $(basename $(notdir $(wildcard tests/faults/bench/*.patch)))

$(NEGATIVE_DIR)/%/bench: tests/faults/bench/%.patch $(BENCH_DIR)/lanes4/bench $(RTL) $(BENCH_SOURCES) \
                         $(wildcard model/*.py)
	@echo "bench-negative: bench with $(notdir $<)"
	@rm -rf $(@D) && mkdir -p $(@D)/src/tests
	@cp -r rtl model $(@D)/src/
	@cp -r tests/cases $(@D)/src/tests/
	@patch -s -p1 -F0 --no-backup-if-mismatch -d $(@D)/src < $< \
	    || { echo "bench-negative: $< does not apply"; exit 1; }
	@if grep -q '^+++ b/model/' $<; then \
	    python3 $(@D)/src/model/gen_cases.py > $(@D)/cases.log 2>&1 || { cat $(@D)/cases.log; exit 1; }; \
	fi
	@if grep -q '^+++ b/rtl/' $<; then \
	    verilator $(BENCH_FLAGS) -o bench --Mdir $(@D) -I$(@D)/src/rtl $(patsubst rtl/%,$(@D)/src/rtl/%,$(RTL)) \
	        $(MACRO_MODELS) $(KIT_MODELS) -f tb/files.f > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }; \
	else \
	    ln -s $(abspath $(BENCH_DIR)/lanes4/bench) $@; \
	fi

bench-negative: $(BENCH_DIR)/lanes4/bench $(foreach fault,$(NEGATIVE_FAULTS),$(NEGATIVE_DIR)/$(fault)/bench)
	@python3 scripts/bench_negative.py --list $(NEGATIVE_LIST) --faults tests/faults/bench \
	    --folder $(NEGATIVE_DIR) --bench $(BENCH_DIR)/lanes4/bench --period $(BENCH_PERIOD)

# ------------------------------------------------------------------------------
# Two-cycle bank read seen to fail
# ------------------------------------------------------------------------------

# The bench is built on a copy of the RTL whose bank capture loads one edge
# early. The kit's macro model updates its output at the access edge, so the
# pixels still match and only the bank's read assertions can stop the run. The
# run goes on past the first errors so that each of the three is seen to fire.
MULTICYCLE_DIR    = $(BENCH_DIR)/multicycle_negative
MULTICYCLE_PATCH  = tests/faults/bank_capture_early.patch
MULTICYCLE_CHECKS = not.captured.two.cycles.after \
                    capture.without.an.access \
                    accessed.between.a.read.and.its.capture

bench-multicycle-negative:
	@rm -rf $(MULTICYCLE_DIR) && mkdir -p $(MULTICYCLE_DIR)
	@cp -r rtl $(MULTICYCLE_DIR)/rtl
	@patch -s -p1 -d $(MULTICYCLE_DIR) < $(MULTICYCLE_PATCH)
	@grep -q 'stored_load = read_stage\[1\]' $(MULTICYCLE_DIR)/rtl/accum_bank.sv \
	    || { echo "FAIL: $(MULTICYCLE_PATCH) did not apply"; exit 1; }
	@verilator $(BENCH_FLAGS) -o bench --Mdir $(MULTICYCLE_DIR) -I$(MULTICYCLE_DIR)/rtl \
	    $(patsubst rtl/%,$(MULTICYCLE_DIR)/rtl/%,$(RTL)) $(MACRO_MODELS) $(KIT_MODELS) -f tb/files.f \
	    > $(MULTICYCLE_DIR)/build.log 2>&1 || { tail -20 $(MULTICYCLE_DIR)/build.log; echo "FAIL: bench build"; exit 1; }
	@$(MULTICYCLE_DIR)/bench +test=workload +seed=1 +period_ns=$(BENCH_PERIOD) +verilator+error+limit+30 \
	    > $(MULTICYCLE_DIR)/workload.log 2>&1; \
	log=$(MULTICYCLE_DIR)/workload.log; \
	first=$$(grep -m1 'BENCH FAIL\|%Error' $$log); \
	if grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS' && [ -z "$$first" ]; then \
	    echo "FAIL: early capture passed the workload run"; exit 1; \
	fi; \
	known=0; \
	for check in $(MULTICYCLE_CHECKS); do \
	    echo "$$first" | grep -q "Assertion failed in bayard_tb.dut.u_core.u_bank_.: bank .*$$check" && known=1; \
	done; \
	if [ $$known = 0 ]; then \
	    echo "FAIL: early capture stopped for another reason: $${first:-$$(tail -1 $$log)}"; exit 1; \
	fi; \
	for check in $(MULTICYCLE_CHECKS); do \
	    grep -q "Assertion failed in bayard_tb.dut.u_core.u_bank_.: bank .*$$check" $$log \
	        || { echo "FAIL: early capture did not fire the check '$$check'"; exit 1; }; \
	    echo "pass: early capture fires $$(grep -m1 "Assertion failed.*$$check" $$log | sed 's/.*Assertion failed in //')"; \
	done

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------

# The periphery benches run each seed from its own random start state, with
# the resets at their minimum length around every cycle of a transfer.
UNIT_DIR   = $(abspath $(BUILD))/unit
UNIT_MAKES = periphery:BUILD lane:BUILD core:WORK gating:BUILD geometry:BUILD bank:BUILD

.PHONY: unit unit-negative

unit:
	@status=0; \
	for entry in $(UNIT_MAKES); do \
	    bench=$${entry%%:*}; folder=$${entry#*:}; \
	    $(MAKE) --no-print-directory -C tests/unit/$$bench test $$folder=$(UNIT_DIR)/$$bench \
	        > $(UNIT_DIR)-$$bench.log 2>&1 || { echo "unit $$bench: FAIL, log $(UNIT_DIR)-$$bench.log"; status=1; }; \
	    grep -v '^verilator\|^  ||' $(UNIT_DIR)-$$bench.log \
	        | grep -i '^tb_.* seed\|^lane:\|^PASS\|^FAIL\|passed\|failed\|LANES' | head -40; \
	done; \
	mkdir -p $(dir $(UNIT_DIR)); \
	python3 tests/unit/model/test_model.py > $(UNIT_DIR)-model.log 2>&1 \
	    || { echo "unit model: FAIL, log $(UNIT_DIR)-model.log"; status=1; }; \
	grep '^Ran \|^OK\|^FAILED' $(UNIT_DIR)-model.log | sed 's/^/model: /'; \
	exit $$status

# The geometry and bank benches on copies of the RTL with their planted
# faults, each of which must stop every seed at both periods on its own check
UNIT_NEGATIVE = geometry bank

unit-negative:
	@mkdir -p $(UNIT_DIR)
	@status=0; \
	for bench in $(UNIT_NEGATIVE); do \
	    log=$(UNIT_DIR)-$$bench-negative.log; \
	    $(MAKE) --no-print-directory -C tests/unit/$$bench negative BUILD=$(UNIT_DIR)/$$bench > $$log 2>&1 \
	        || { echo "unit-negative $$bench: FAIL, log $$log"; status=1; }; \
	    grep '^negative' $$log | sed "s/^/$$bench: /"; \
	done; \
	exit $$status
