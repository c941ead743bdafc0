# ==============================================================================
# cts.tcl: clock trees, then setup and hold repair of bayard_bf
# ==============================================================================

source flow/common.tcl
source flow/cts_trees.tcl

load_stage place $hold_corners
set stage_name cts
file mkdir $build/cts

set block       [ord::get_db_block]
set tree_macros [macro_boxes $tree_halo]
set tree_built  {}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

set core_mux  [$block findInst u_clock_reset.u_core_mux.u_cell]
set core_gate [$block findInst u_clock_reset.u_core_gate.u_cell]
set mux_point [pin_point [$core_mux findITerm X]]

# Register group gates drive their flops with no buffer, one leaf a gate, and
# stand at the centre of those flops. To the tree above them each gate is a
# sink.
set group_gates [group_gates $core_gate]
foreach gate $group_gates { centre_gate $gate }
puts [format "cts: %d register group gates" [llength $group_gates]]

# The root gate stands one trunk step from its mux towards the centre of the
# gated sinks, so that one buffer at the mux drives it, and the gated tree
# branches into eight right behind it.
set gated_net  [[$core_gate findITerm GCLK] getNet]
set gated      [net_sinks $gated_net]
set gate_point [step_towards $mux_point [centroid $gated] $tree_step]
$core_gate setLocation [tree_dbu [lindex $gate_point 0]] [tree_dbu [lindex $gate_point 1]]
[lindex [build_tree core_gated $gated $gate_point 3] 2] connect $gated_net

# The ungated core registers (gate control, core reset and synchronizers)
# get a tree of their own from beside the gate, which branches in two down
# to its leaves' drivers.
set root_net [[$core_mux findITerm X] getNet]
set gate_clk [$core_gate findITerm CLK]
set free_top [build_tree core_free [net_sinks $root_net [list $gate_clk]] $gate_point 1]
set trunk    [tree_node core_trunk $mux_point [list [list {*}$gate_point $gate_clk $tree_sink_cap] $free_top]]
[lindex $trunk 2] connect $root_net

# fe_clk and host_clk trees branch in two likewise.
foreach mux {u_fe_mux u_host_mux} {
    set inst  [$block findInst u_clock_reset.$mux.u_cell]
    set net   [[$inst findITerm X] getNet]
    set point [pin_point [$inst findITerm X]]
    set name  [string map {u_ {} _mux {}} $mux]_clock
    set top   [build_tree $name [net_sinks $net] $point 1]
    [lindex [tree_node ${name}_root $point [list $top]] 2] connect $net
}

# Trunk nets on the upper layers. A rule of double width and spacing on
# them left global routing congested, so they keep the default rule.
set trunks 0
foreach inst $tree_built {
    set net [output_net $inst]
    if {[tcl::mathop::+ {*}[spans [lmap iterm [$net getITerms] { pin_point $iterm }]]] <= $tree_trunk} continue
    set_net_routing -layers $tree_trunk_layers [get_nets [$net getName]]
    incr trunks
}
puts [format "cts: %d tree buffers, %d trunk nets" [llength $tree_built] $trunks]

# The constraints are read again with the trees built, so that the clocks
# are propagated and the shift-mode port delays count from the mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_func

legalize "trees built"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

proc clock_window {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        # A two-port SRAM brings the clock pins of both ports.
        if {$clock ni [lmap seen [get_property $pin clocks] {get_name $seen}]} continue
        set value [get_property $pin arrival_max_rise]
        if {[string is double -strict $value] && abs($value) < 1e6} { lappend times $value }
    }
    set times [lsort -real $times]
    list [lindex $times 0] [lindex $times end]
}

proc report_windows {when} {
    foreach clock {core_clk fe_clk host_clk} {
        lassign [clock_window $clock] early late
        puts [format "cts: %s sinks from %.3f to %.3f ns %s" $clock $early $late $when]
    }
}

# scan_clk drives all three trees, so every sink is padded into one window
# that ends at the latest core_clk sink. The fe_clk and host_clk trees take
# that window less tree_side_drop. Padded to its end, fe_clk's latest sink
# read 0.05 ns later than core_clk's on the sign-off extraction and set the
# latest scan_clk sink at 2.736 ns, over the 2.7 ns limit.
report_windows "as built"
puts [format "cts: %d tail buffers one size up" [speed_tail [concat $tree_built $core_gate $group_gates]]]
estimate_parasitics -placement
report_windows "tail sped up"
set top     [lindex [clock_window core_clk] 1]
set members [concat $tree_built $core_gate $group_gates]
set pads    [balance_all $members $top]
set tree_built [concat $tree_built $pads]
puts [format "cts: %d pads" [llength $pads]]

legalize "balanced"
estimate_parasitics -placement
report_windows "balanced"

# Repair moves cells to make room, and the trees stay where they are.
set_dont_touch [lmap inst [concat $tree_built $group_gates] { $inst getName }]
foreach inst [concat $tree_built $core_gate $group_gates] { $inst setPlacementStatus FIRM }

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
legalize "repaired"

# Registers that repair moved away from their leaves are hooked to nearer
# ones, and subtrees that came out early are padded again.
puts [format "cts: %d sinks moved to nearer leaves" [rehook_sinks $tree_built [concat $core_gate $group_gates]]]
foreach gate $group_gates { centre_gate $gate }
legalize_trees $group_gates
estimate_parasitics -placement
set pads [balance_all [concat $tree_built $core_gate $group_gates] $top]
set tree_built [concat $tree_built $pads]
set_dont_touch [lmap inst $pads { $inst getName }]
puts [format "cts: %d pads after repair" [llength $pads]]
legalize_trees $tree_built
estimate_parasitics -placement
report_windows "balanced again"

# The last hold repair keeps functional and every scan mode's timing at
# both corners. A pin's arrival then reads the latest over every mode, so the
# trees are balanced before the scan modes are loaded.
read_modes {estimate_parasitics -placement}
repair_timing -hold -hold_margin $hold_margin
legalize "hold repaired, all modes"

# Hold repair moves a few registers again.
puts [format "cts: %d sinks moved to nearer leaves" [rehook_sinks $tree_built [concat $core_gate $group_gates]]]
foreach gate $group_gates { centre_gate $gate }
legalize_trees [concat $tree_built $group_gates]

# Hold repair and the trees move some registers away from their tie cells.
source flow/tie_cells.tcl
if {[reassign_far_ties cts]} {
    legalize "after the last tie cells"
    foreach inst $::new_tie_cells { $inst setPlacementStatus FIRM }
}
check_placement -verbose
puts [format "cts: gated flops at most %.0f um from their gate" [gate_reach $group_gates]]

estimate_parasitics -placement
report_windows "after repair, scan_clk included"
report_clock_skew > $build/cts/skew.rpt
report_clock_arrivals cts
report_stage_timing cts

save_stage cts
