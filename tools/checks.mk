# ==============================================================================
# checks.mk: tool commands of the layout and simulation checks
# ==============================================================================

CHECK_THREADS ?= 4
KIT_REF        = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Layout checks and clock arrivals: OpenROAD, reading DEF.
CHECK_LAYOUT   = openroad -exit -no_splash -threads $(CHECK_THREADS)

# Four-state simulator, for RTL and netlists alike.
SIM_FOUR_STATE = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 --timescale 1ns/1ps

# Kit models: standard cells with their primitives, and the two SRAMs with
# their behavioural cores. The SRAM models carry timing checks, which are off.
SIM_CELL_MODELS = \
    -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAM_MODELS = +notimingchecks \
    -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
    -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Netlists run without the cells' specify blocks.
SIM_NETLIST    = $(SIM_FOUR_STATE) -nospecify

PYTHON        ?= python3

# Timing of the hand-off models: OpenSTA, on Liberty alone.
CHECK_TIMING   = sta -no_splash -exit -threads $(CHECK_THREADS)
