# ==============================================================================
# settings.tcl: paths and stage settings of the bayard_bf layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Paths and libraries
# ------------------------------------------------------------------------------

set design    bayard_bf
set build     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner    slow_1p08V_125C
set srams     {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set sdc_func  constraints/bayard_bf_func.sdc
set sdc_shift constraints/bayard_bf_shift.sdc
set sdc_capture constraints/bayard_bf_capture.sdc
set sdc_scan_enable constraints/bayard_bf_scan_enable.sdc

# The flow also repairs scan_en's own edges, which neither scan mode times.
set test_modes [dict create shift $sdc_shift capture $sdc_capture scan_enable $sdc_scan_enable]

set rc_file   flow/layer_rc.tcl

# Sign-off reads the flow platform's LEF views, whose via rules and bus
# characters differ from the kit's: the layout is made with the same ones,
# and with the kit's view only where the platform has none.
set tech_lef  $platform/lef/sg13g2_tech.lef
set cell_lef  $platform/lef/sg13g2_stdcell.lef
set sram_lefs {}
foreach sram $srams {
    set view $platform/lef/$sram.lef
    if {![file exists $view]} { set view $kit/sg13g2_sram/lef/$sram.lef }
    lappend sram_lefs $view
}

set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1
    sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Release 2.0's outline, kept by release 3.0: the clock-gated netlist of
# release 2.0 at 62% starting utilization over the core less the macros and
# their keep-outs, at an aspect of 1.40 or less (specification, section 8).
set die_size         {2948.16 2109.24}
set aspect_ratio     1.40
set core_margin      20.16
set macro_halo       40.0
set pin_channel      200.0
set bank_gap         80.0
set min_row_width    5.0

# The output FIFO's pinless edge faces the outer bank's pin edge across a
# strip of about 90 um that holds that bank's capture flops.
set fifo_pattern     {u_output_fifo[./]u_mem_(hi|lo)[./]u_macro$}
set fifo_bank_halo   10.0

# The output FIFO pair stands fifo_cut west of the core's east edge and the
# element buffers eb_cut east of its west edge, so that the cuts beside them,
# inside their keep-outs and with the die margin, hold the nets that pass
# them (specification, floorplan section).
set fifo_cut         40.0
set eb_cut           40.0

set site            CoreSite

# A register group gate drives at most this many flops, about 30 fF, since
# the kit's gates come in drive 1 only.
set gate_leaf_flops 4

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width      0.44
set m5_width        2.2
set m5_macro_pitch  30.0

# Cell-area Metal5 straps lie halfway between two rails, 5.67 um above the
# core edge plus whole rows. Over a rail, a strap's vias to TopMetal1 overlap
# the cuts of that rail's stack (cut shorts), or block the stack of a rail of
# the other net.
set m5_core_pitch   30.24
set m5_core_offset  5.67
set m5_core_spacing 12.92

set tm1_width       10.0
set tm1_pitch       100.0
set stack_columns   2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density   0.65
set place_pad       1

# Placer seed; trials of a floorplan run the placement under other seeds.
set place_seed      [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]
set max_fanout      8
set signal_layers   Metal2-Metal5
set clock_layers    Metal3-Metal5

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# One chain on fe_clk, one on host_clk, fourteen on core_clk, each starting at
# its scan_in bit and ending at the same scan_out bit.
set scan_chains     {fe_clk {0} host_clk {1} core_clk {2 3 4 5 6 7 8 9 10 11 12 13 14 15}}
set scan_swap       {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_skip       {(meta_q|_reset[./]stage_q)(\[\d+\])*(\$\S*)?$}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Each group holds what one of the fixes from release 1.0 to 1.2 needed, so
# that such a fix can be made in metal alone: an enable or reset term (NAND,
# NOR, inverters, and-or), a mux select, a hold or drive buffer, one more
# compare bit of a saturating count, and one more register bit with reset.
# Instances are named spare_<group>_<cell>, so that an ECO finds them by that
# pattern.
set spare_prefix    spare
set spare_pattern   {^spare_\d+_}
set spare_kit {
    nand2_0  sg13g2_nand2_1  tiehi_0
    nand2_1  sg13g2_nand2_1  tiehi_0
    nor2_0   sg13g2_nor2_1   tielo_0
    nor2_1   sg13g2_nor2_1   tielo_0
    inv_0    sg13g2_inv_1    tielo_0
    inv_1    sg13g2_inv_1    tielo_0
    mux2_0   sg13g2_mux2_1   tiehi_0
    and_or_0 sg13g2_a21o_1   tielo_1
    buf_0    sg13g2_buf_4    tiehi_0
    flop_0   sg13g2_dfrbp_1  tielo_1
}

# Every input of a group is tied, eight loads at most to a tie cell, as the
# kit's fanout limit allows. The flop is held in reset with its clock low, so
# its state is known and no clock tree reaches it.
set spare_ties {
    tiehi_0 sg13g2_tiehi L_HI
    tielo_0 sg13g2_tielo L_LO
    tielo_1 sg13g2_tielo L_LO
}

# Groups stand on a grid of about spare_pitch um over the core, one a grid
# cell where rows are free within it. Cells stand two sites apart, the
# placement padding of both neighbours.
set spare_pitch     205.0
set spare_gap       [expr {2 * $place_pad}]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

set hold_corners      {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
set setup_margin      0.05
set hold_margin       0.05

# Trees are built by placement. Buffers stand at most tree_step um apart,
# groups spanning over tree_wide um branch in four before they are reached,
# and a gap over tree_gap um between sinks splits a group. Cells are picked
# by load in fF, input capacitances are in fF, wire capacitance in fF/um.
# On the release 2.0 outline the strips between the output FIFO and the
# outer banks, about 690 um long and 40 um high, were reached by one wide
# star each and held the latest sinks; branching groups over 600 um in four,
# three levels deep, took the latest core_clk sink as built from 2.59 to
# 2.40 ns.
set tree_step         700
set tree_wide         600
set tree_wide_levels  3
set tree_gap          150
set tree_halo         20
set tree_cells        {25 sg13g2_buf_4 70 sg13g2_buf_8 1e9 sg13g2_buf_16}
set tree_input_caps   {sg13g2_buf_4 3.5 sg13g2_buf_8 8.0 sg13g2_buf_16 15.9}
set tree_wire_cap     0.145
set tree_sink_cap     3.0

# Nets spanning over tree_trunk um are trunks, routed on the upper layers.
set tree_trunk        300
set tree_trunk_layers Metal4-Metal5

# Leaves keep one of the eight loads that the cells' fanout limit allows
# free, for registers that timing repair moves.
set tree_leaf         7

# Every core_clk sink is padded into one window, tree_balance ns wide, that
# ends at the latest core_clk sink, and the fe_clk and host_clk sinks into the
# same window tree_side_drop ns lower. A pad adds about tree_pad_delay ns at
# the slow corner, and tree_pad_delay_16 ahead of a buf_16 (measured on the
# finished layout of run 15). After repair, a sink over tree_reach um from its
# leaf moves to a nearer one. A subtree whose sinks all come within tree_tail
# ns of the latest core_clk sink as built takes the next larger cell. On the
# release 2.0 outline the latest branches ran to the north-east bank strip on
# buf_8 leaves, which a tail of 0.15 ns did not reach.
set tree_pad_cell     sg13g2_buf_4
set tree_pad_delay    0.14
set tree_pad_delay_16 0.19
set tree_balance      0.25
set tree_side_drop    0.13
set tree_tail         0.30
set tree_reach        100

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

set layer_adjustment {Metal2 0.55 Metal3 0.4 Metal4 0.15 Metal5 0.15}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set rcx_rules       $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_scale {slow 1.12 typ 1.0 fast 0.88}
set route_layers    {Metal1 Metal5}
set antenna_cell    sg13g2_antennanp
set antenna_margin  10

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Plain fill cells only: the decap cells break rule M1.b of the kit's deck.
set fill_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

set model_corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
