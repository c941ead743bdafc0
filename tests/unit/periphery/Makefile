# =============================================================================
# Makefile: periphery unit testbenches
# =============================================================================

BUILD ?= /var/cache/bayard/periphery
RTL   := $(abspath ../../../rtl)
KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Kit simulation models, read where they lie
MODELS := \
  -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

SIM_FLAGS := --binary --timing --assert -j 4 --timescale 1ns/1ps -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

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
	cd $(BUILD)/$@ && ./V$@

# Whole design, once the core sources are present
lint:
	verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL -Wno-TIMESCALEMOD \
	  --top-module bayard_bf $(RTL)/bayard_pkg.sv $(filter-out $(RTL)/bayard_pkg.sv, $(wildcard $(RTL)/*.sv)) \
	  $(MODELS) \
	  -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	  -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

clean:
	rm -rf $(addprefix $(BUILD)/, $(BENCHES))
