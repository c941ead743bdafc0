# ==============================================================================
# Makefile: beam_core unit testbench
# ==============================================================================

ROOT    := $(abspath ../../..)
WORK    ?= $(ROOT)/build/unit/core
SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CASES   := w1 w2 w8 w8_slow geometry pings basic accept errors edges stall stall_rand fe_ping fe_emit host_emit throughput
CASES_4 := w1 w2 w8 pings stall fe_emit host_emit

RTL := $(addprefix $(ROOT)/rtl/, bayard_pkg.sv sine_table.sv isqrt_pipe.sv distance_pipe.sv \
         element_terms.sv tx_distance.sv beam_lane.sv sram_1p_2048x64.sv accum_bank.sv \
         emission.sv clock_gate.sv gated_register.sv window.sv geometry.sv sequencer.sv beam_core.sv) \
       $(ROOT)/tests/models/sg13g2_slgcp_1.sv \
       $(SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

VERILATOR_FLAGS := --binary --timing --assert -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
                   +define+FUNCTIONAL --top-module tb_core

.PHONY: test cases build clean
test: build cases
	@status=0; \
	for c in $(CASES); do \
	  $(WORK)/obj8/Vtb_core +events=$(WORK)/cases/$$c.events +dump=$(WORK)/$$c.8.dump > $(WORK)/$$c.8.log 2>&1 \
	    || { echo "$$c: simulation failed"; tail -5 $(WORK)/$$c.8.log; status=1; continue; }; \
	  grep -q "%Error" $(WORK)/$$c.8.log && { echo "$$c: assertion"; grep -m5 "%Error" $(WORK)/$$c.8.log; status=1; }; \
	  python3 check_core.py $(WORK)/cases/$$c.json $(WORK)/$$c.8.dump || status=1; \
	done; \
	for c in $(CASES_4); do \
	  $(WORK)/obj4/Vtb_core +events=$(WORK)/cases/$$c.events +dump=$(WORK)/$$c.4.dump > $(WORK)/$$c.4.log 2>&1 \
	    || { echo "$$c: simulation failed at 4 lanes"; tail -5 $(WORK)/$$c.4.log; status=1; continue; }; \
	  grep -q "%Error" $(WORK)/$$c.4.log && { echo "$$c: assertion at 4 lanes"; grep -m5 "%Error" $(WORK)/$$c.4.log; status=1; }; \
	  printf "4 lanes: "; python3 check_core.py $(WORK)/cases/$$c.json $(WORK)/$$c.4.dump || status=1; \
	done; \
	if verilator --lint-only -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --top-module beam_core \
	     -GLANES=6 $(RTL) > $(WORK)/lanes6.log 2>&1; then \
	  echo "LANES = 6: elaborated, expected a stop"; status=1; \
	elif grep -q lanes_must_be_4_or_8 $(WORK)/lanes6.log; then \
	  echo "LANES = 6: elaboration stopped as required"; \
	else \
	  echo "LANES = 6: failed for another reason"; tail -5 $(WORK)/lanes6.log; status=1; \
	fi; \
	exit $$status

cases: $(WORK)/cases/.stamp
$(WORK)/cases/.stamp: core_cases.py $(ROOT)/model/bayard_model.py $(ROOT)/model/gen_cases.py
	python3 core_cases.py $(WORK)/cases
	touch $@

build: $(WORK)/obj8/Vtb_core $(WORK)/obj4/Vtb_core
$(WORK)/obj%/Vtb_core: tb_core.sv $(RTL)
	mkdir -p $(WORK)
	verilator $(VERILATOR_FLAGS) -GLANES=$* --Mdir $(WORK)/obj$* tb_core.sv $(RTL) > $(WORK)/build$*.log 2>&1 \
	  || { tail -30 $(WORK)/build$*.log; false; }

clean:
	rm -rf $(WORK)/obj4 $(WORK)/obj8 $(WORK)/cases $(WORK)/*.dump $(WORK)/*.log
