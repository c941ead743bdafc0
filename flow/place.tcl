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

global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad -random_seed $place_seed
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
    -pad_left $place_pad -pad_right $place_pad -random_seed $place_seed

estimate_parasitics -placement
repair_design -max_utilization 90
spread_tie_cells repaired

# ------------------------------------------------------------------------------
# Spare cells and legal placement
# ------------------------------------------------------------------------------

# Spares come after the tie cells are spread, which would otherwise take
# their tied inputs too.
source flow/spares.tcl
place_spares

legalize "after spares"

# Legalization moves crowded flops by tens of um, so the tie nets are split
# once more at the legal places, and only the new tie cells move after.
spread_tie_cells legal
legalize "after tie cells"
if {[reassign_far_ties placed]} {
    legalize "after the last tie cells"
}

# Later repair would move tie cells toward ports and split their nets, and
# later legalization would push them aside, so the groups and their tie
# cells are fixed from here on.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
}
optimize_mirroring
check_placement -verbose
report_spares $build/place/spares.rpt

estimate_parasitics -placement
report_stage_timing place

save_stage place
