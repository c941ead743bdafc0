# =============================================================================
# Makefile: unit test of the lane arithmetic units
# =============================================================================

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/lane
DATA  := $(BUILD)/data
SEED  ?= 1

SOURCES := \
	$(ROOT)/rtl/bayard_pkg.sv \
	$(ROOT)/rtl/sine_table.sv \
	$(ROOT)/rtl/isqrt_pipe.sv \
	$(ROOT)/rtl/distance_pipe.sv \
	$(ROOT)/rtl/element_terms.sv \
	$(ROOT)/rtl/tx_distance.sv \
	$(ROOT)/rtl/clock_gate.sv \
	$(ROOT)/rtl/gated_register.sv \
	$(ROOT)/rtl/beam_lane.sv \
	$(ROOT)/tests/models/sg13g2_slgcp_1.sv \
	lane_tb.sv

.PHONY: test clean

test: $(BUILD)/obj/Vlane_tb lane_model.py
	python3 lane_model.py $(DATA) $(SEED)
	$(BUILD)/obj/Vlane_tb +data=$(DATA)

$(BUILD)/obj/Vlane_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
		--build-jobs 4 --top-module lane_tb --Mdir $(BUILD)/obj $(SOURCES)

clean:
	rm -rf $(BUILD)/obj $(DATA)
