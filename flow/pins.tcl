# ==============================================================================
# pins.tcl: signal pins of bayard_bf from the macro plan
# ==============================================================================

# Pins keep release 1.3's sides, order, layers and shapes. Each group is
# centred where its logic meets the edge: the front-end stream between the
# west element buffer pairs, the host stream at the mouth of the output FIFO
# channel, and the clock, reset and test pins in the middle of the centre
# column's north end, with the scan data groups beside them as in release 1.3.

set pin_pitch_across 0.96
set pin_pitch_up     0.84
set pin_depth        0.72
set pin_width        0.20
set scan_in_gap      71.04
set scan_out_gap     160.32

proc macro_box {pattern} {
    set found [find_insts RM_IHPSG13_* $pattern]
    if {[llength $found] != 1} { error "pins: [llength $found] macros match $pattern" }
    box_um [[lindex $found 0] getBBox]
}

proc bus {name first last} {
    set bits {}
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Places the ports in the given order along one edge: on the west and east
# edges from the top down, on the north edge from west to east. The first
# pin stands at start, on the layer's track grid.
proc place_edge {side ports start} {
    global die_w die_h pin_pitch_across pin_pitch_up pin_depth pin_width
    set block [ord::get_db_block]
    foreach port $ports {
        if {[$block findBTerm $port] eq "NULL"} { error "pins: no port $port" }
    }
    switch -- $side {
        north {
            set at [expr {round($start / 0.48) * 0.48}]
            foreach port $ports {
                place_pin -pin_name $port -layer Metal2 -location [list $at [expr {$die_h - $pin_depth / 2}]] \
                    -pin_size [list $pin_width $pin_depth]
                set at [expr {$at + $pin_pitch_across}]
            }
        }
        west - east {
            set x  [expr {$side eq "west" ? $pin_depth / 2 : $die_w - $pin_depth / 2}]
            set at [expr {round($start / 0.42) * 0.42}]
            foreach port $ports {
                place_pin -pin_name $port -layer Metal3 -location [list $x $at] -pin_size [list $pin_depth $pin_width]
                set at [expr {$at - $pin_pitch_up}]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Front-end stream, west
# ------------------------------------------------------------------------------

set fe_pins [concat fe_tready fe_tlast fe_tvalid [bus fe_tdata 0 15]]
set upper   [macro_box {u_element_buffer[./]u_mem_2[./]u_macro$}]
set lower   [macro_box {u_element_buffer[./]u_mem_1[./]u_macro$}]
set centre  [expr {([lindex $upper 1] + [lindex $lower 3]) / 2}]
place_edge west $fe_pins [expr {$centre + ([llength $fe_pins] - 1) * $pin_pitch_up / 2}]

# ------------------------------------------------------------------------------
# Host stream, east
# ------------------------------------------------------------------------------

set host_pins [concat host_tready host_tuser host_tlast host_tvalid [bus host_tdata 0 31]]
set upper     [macro_box {u_output_fifo[./]u_mem_hi[./]u_macro$}]
set lower     [macro_box {u_output_fifo[./]u_mem_lo[./]u_macro$}]
set centre    [expr {([lindex $upper 1] + [lindex $lower 3]) / 2}]
place_edge east $host_pins [expr {$centre + ([llength $host_pins] - 1) * $pin_pitch_up / 2}]

# ------------------------------------------------------------------------------
# Clocks, resets and test ports, north
# ------------------------------------------------------------------------------

set north_pins {
    core_clk fe_clk host_clk scan_clk core_rst_n fe_rst_n host_rst_n core_clk_on core_busy scan_mode scan_en
}
set west_end  [macro_box {u_element_buffer[./]u_mem_3[./]u_macro$}]
set east_end  [macro_box {u_core[./]u_bank_2[./]u_mem[./]u_macro$}]
set centre    [expr {([lindex $west_end 2] + [lindex $east_end 0]) / 2}]
set first     [expr {$centre - ([llength $north_pins] - 1) * $pin_pitch_across / 2}]
set first     [expr {round($first / 0.48) * 0.48}]
place_edge north $north_pins $first

set scan_in_pins [bus scan_in 15 0]
place_edge north $scan_in_pins [expr {$first - $scan_in_gap - ([llength $scan_in_pins] - 1) * $pin_pitch_across}]
set last [expr {$first + ([llength $north_pins] - 1) * $pin_pitch_across}]
place_edge north [bus scan_out 0 15] [expr {$last + $scan_out_gap}]

# Every signal port has a pin
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "pins: port [$bterm getName] has no pin" }
}
