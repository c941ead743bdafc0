# =============================================================================
# Makefile: periphery unit testbenches
# =============================================================================

BUILD ?= $(abspath ../../../build)/unit/periphery
RTL   := $(abspath ../../../rtl)
KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Kit simulation models, read where they lie
MODELS := \
  -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

SIM_FLAGS := --binary --timing --assert -j 4 --timescale 1ns/1ps -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique

# Each seed gives its own random start state and its own stimulus
SEEDS ?= 1 2 3 4 5 6 7 8

PERIPHERY := \
  $(RTL)/bayard_pkg.sv \
  $(RTL)/bit_sync.sv \
  $(RTL)/gray_sync.sv \
  $(RTL)/reset_sync.sv \
  $(RTL)/clock_mux.sv \
  $(RTL)/clock_gate.sv \
  $(RTL)/fifo_reset_bridge.sv \
  $(RTL)/clock_reset.sv \
  $(RTL)/idle_control.sv \
  $(RTL)/sram_2p_512x32.sv \
  $(RTL)/control_fifo.sv \
  $(RTL)/element_buffer.sv \
  $(RTL)/output_fifo.sv \
  $(RTL)/fe_parser.sv \
  $(RTL)/host_port.sv

BENCHES := tb_crossing tb_parser tb_host_port

.PHONY: test lint clean $(BENCHES)

test: $(BENCHES)

$(BENCHES):
	mkdir -p $(BUILD)
	verilator $(SIM_FLAGS) --top-module $@ --Mdir $(BUILD)/$@ \
	  $(PERIPHERY) $@.sv $(MODELS) > $(BUILD)/$@.build.log 2>&1 || \
	  (tail -30 $(BUILD)/$@.build.log; exit 1)
	@failed=; \
	for seed in $(SEEDS); do \
	  log=$(BUILD)/$@/seed$$seed.log; \
	  (cd $(BUILD)/$@ && ./V$@ +verilator+rand+reset+2 +verilator+seed+$$seed) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^$@ PASSED" $$log; then \
	    echo "$@ seed $$seed: $$(grep -m1 '^$@: ' $$log) PASSED"; \
	  else \
	    echo "$@ seed $$seed: FAILED"; grep -m5 'ERROR\|%Error\|%Fatal' $$log; failed="$$failed $$seed"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAILED with seeds$$failed"; exit 1; fi

# Whole design, once the core sources are present
lint:
	verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -Wno-TIMESCALEMOD \
	  --top-module bayard_bf $(RTL)/bayard_pkg.sv $(filter-out $(RTL)/bayard_pkg.sv, $(wildcard $(RTL)/*.sv)) \
	  $(MODELS) \
	  -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	  -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

clean:
	rm -rf $(addprefix $(BUILD)/, $(BENCHES))
