# ==============================================================================
# place.tcl: global placement, scan stitching and legal placement
# ==============================================================================

source flow/common.tcl

load_stage pdn
set stage_name place
file mkdir $build/place

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_ports -inputs -outputs

# scan_clk is no clock in the functional constraints, so it gets a port
# buffer like a data input. As a buf_1 it put 0.15 ns on every scan_clk sink
# ahead of the three clock multiplexers.
foreach iterm [[[[ord::get_db_block] findBTerm scan_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    set_dont_touch [get_cells [$inst getName]]
}

# buffer_ports leaves out the inputs under case analysis, scan_mode and
# scan_en, so each gets its buffer here.
foreach port {scan_mode scan_en} {
    insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

source flow/port_buffers.tcl

# ------------------------------------------------------------------------------
# Room for the nets that cross the edge macros
# ------------------------------------------------------------------------------

# Global routing filled the die margin beside these macros past capacity at
# their corners, since about twice as many nets would take it as it holds.
# With the margin closed and the strip kept free, global routing ended with
# no edge over capacity, against 6 edges before (one track each).
source flow/macro_plan.tcl
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set crossing_blockages {}
foreach pattern $crossing_macros {
    set inst [lindex [find_insts RM_IHPSG13_* $pattern] 0]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [macro_keepout [plain_name $inst] [$inst getOrient] [list $x0 $y0 $x1 $y1]] kx0 ky0 kx1 ky1
    if {$x0 - $core_x0 < $core_x1 - $x1} {
        set margin [list $die_x0 $y0 $x0 $y1]
        set strip  [list $kx1 $ky0 [expr {$kx1 + $crossing_strip}] $ky1]
    } else {
        set margin [list $x1 $y0 $die_x1 $y1]
        set strip  [list [expr {$kx0 - $crossing_strip}] $ky0 $kx0 $ky1]
    }
    lassign [lmap value $margin {expr {round($value * $dbu)}}] mx0 my0 mx1 my1
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $mx0 $my0 $mx1 $my1
    }
    lassign [lmap value $strip {expr {round($value * $dbu)}}] sx0 sy0 sx1 sy1
    lappend crossing_blockages [odb::dbBlockage_create $block $sx0 $sy0 $sx1 $sy1]
}

# ------------------------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------------------------

# Each register group gate is placed as one cluster with the flops that it
# drives. The staging frame's gates otherwise follow the data, which spreads
# the eight bits of one gate over up to 850 um of the window.
set clusters 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set members [list [sta::find_instance [$inst getName]]]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend members [sta::find_instance [[$iterm getInst] getName]] }
    }
    if {[llength $members] > $max_fanout + 1} continue
    placement_cluster $members
    incr clusters
}
puts "place: $clusters gate clusters"

global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad
source flow/scan_stitch.tcl

# Tie nets are split before the timing-driven placement, whose repair
# would otherwise build buffer trees on them, and again after repair.
source flow/tie_cells.tcl
spread_tie_cells placed

# Sign-off wants a buffer at every port that switches, and timing repair
# would otherwise take some of them out again.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
        set_dont_touch [get_cells [[[lindex $loads 0] getInst] getName]]
    }
}

# ------------------------------------------------------------------------------
# Timing-driven placement and repair
# ------------------------------------------------------------------------------

global_placement -incremental -timing_driven -routability_driven -density $place_density \
    -pad_left $place_pad -pad_right $place_pad

estimate_parasitics -placement
repair_design -max_utilization 90
spread_tie_cells repaired

# ------------------------------------------------------------------------------
# Spare cells and legal placement
# ------------------------------------------------------------------------------

# The strips only steer global placement. The spare groups count every
# blockage as taken, and keep their places without them.
foreach blockage $crossing_blockages {
    odb::dbBlockage_destroy $blockage
}

# Spares come after the tie cells are spread, which would otherwise take
# their tied inputs too.
source flow/spares.tcl
place_spares

legalize "after spares"
optimize_mirroring
check_placement -verbose
report_spares $build/place/spares.rpt

estimate_parasitics -placement
report_stage_timing place

save_stage place
