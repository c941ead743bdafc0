# ==============================================================================
# cts.tcl: clock trees, then setup and hold repair of bayard_bf
# ==============================================================================

source flow/common.tcl

load_stage place $hold_corners
file mkdir $build/cts

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# IHP's fanout limit of 8 holds on clock nets too, so leaf clusters take
# eight sinks at most.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $tree_root -buf_list $tree_buffers \
    -sink_clustering_size $tree_leaves -sink_clustering_max_diameter $tree_diameter \
    -max_skew $tree_skew
repair_clock_nets

# ------------------------------------------------------------------------------
# Tree alignment
# ------------------------------------------------------------------------------

# scan_clk drives all three trees through the clock muxes, so the fe_clk and
# host_clk trees are delayed at their mux outputs until their registers'
# clock window is centred on that of core_clk. Buffers of the tree keep the
# delay tracking the tree over the corners.
proc clock_window {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        # A two-port SRAM brings the clock pins of both ports.
        if {$clock ni [lmap seen [get_property $pin clocks] {get_name $seen}]} continue
        set value [get_property $pin arrival_max_rise]
        if {[string is double -strict $value] && abs($value) < 1e6} { lappend times $value }
    }
    set times [lsort -real $times]
    return [list [lindex $times 0] [lindex $times end]]
}

proc window_centre {clock} {
    lassign [clock_window $clock] early late
    return [expr {($early + $late) / 2.0}]
}

estimate_parasitics -placement
set target [window_centre core_clk]
foreach {clock mux} $delayed_trees {
    set driver [get_pins $mux/X]
    for {set stage 1} {$stage <= $delay_stages} {incr stage} {
        set lag [expr {$target - [window_centre $clock]}]
        if {$lag < $delay_step / 2.0} break
        set net [get_nets -of_objects $driver]
        insert_buffer -net [get_full_name $net] -buffer_cell $delay_buffer \
            -buffer_name ${clock}_delay -net_name ${clock}_delay
        estimate_parasitics -placement
    }
    lassign [clock_window $clock] early late
    puts [format "cts: %s registers from %.3f to %.3f ns, core_clk centre %.3f ns" $clock $early $late $target]
}

# The constraints are read again with the tree built, so that the clocks are
# propagated and the shift-mode port delays count from the mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_func

set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build/cts/skew.rpt
report_clock_arrivals cts
report_stage_timing cts

save_stage cts
