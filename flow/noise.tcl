# ==============================================================================
# noise.tcl: reset net drivers and spacing against crosstalk
# ==============================================================================

# The driver of a reset net must hold it against a neighbour's edge: its
# resistance times the estimated load (wire and pins) stays under
# noise_hold_time ns. Nets spanning over noise_space_span um get twice the
# spacing on every layer. Wire capacitance is tree_wire_cap fF/um, as for the
# trees.
set noise_hold_time   0.060
set noise_space_span  200
set noise_space_rule  reset_space

# A gate or register at the head of a reset net longer than noise_gate_span
# um drives it through a buffer beside it. The kit's strongest multiplexer
# still left the host reset bypass's 80 um net, well within the time above,
# the net that the router's repair found most exposed to its neighbours.
set noise_gate_span   20

# ------------------------------------------------------------------------------
# Library cells
# ------------------------------------------------------------------------------

proc noise_library_cell {master} {
    return [lindex [get_lib_cells */$master] 0]
}

proc noise_drive {cell} {
    set library [get_name [get_property $cell library]]
    set drive 0.0
    foreach pin [get_lib_pins $library/[get_name $cell]/*] {
        if {[get_property $pin direction] ne "output"} continue
        set drive [expr {max($drive, [get_property $pin drive_resistance_max_rise], \
            [get_property $pin drive_resistance_max_fall])}]
    }
    return $drive
}

# Delay cells stand where hold repair put them, and the flow's dont-use
# cells nowhere, so neither is a choice for a driver.
proc noise_kept_out {name} {
    global dont_use
    if {[string match sg13g2_dlygate* $name]} { return 1 }
    foreach pattern $dont_use {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Cells of the same pins and function, by drive resistance in kOhm, without
# delay cells and the flow's dont-use cells.
proc noise_equivalents {master} {
    global noise_equivalents dont_use
    if {![info exists noise_equivalents]} {
        set library [get_name [get_property [noise_library_cell $master] library]]
        foreach cell [get_lib_cells $library/*] {
            set name [get_name $cell]
            if {[noise_kept_out $name]} continue
            set key {}
            foreach pin [get_lib_pins -quiet $library/$name/*] {
                set direction [get_property $pin direction]
                if {$direction eq "input"} { lappend key [get_name $pin] }
                if {$direction eq "output"} { lappend key [get_name $pin]=[get_property $pin function] }
            }
            if {![llength $key]} continue
            lappend noise_equivalents([lsort $key]) [list $name [noise_drive $cell] [get_property $cell area]]
        }
    }
    foreach {key cells} [array get noise_equivalents] {
        if {[lsearch -index 0 $cells $master] >= 0} { return $cells }
    }
    return {}
}

# ------------------------------------------------------------------------------
# Reset nets
# ------------------------------------------------------------------------------

# Input pins of a register that reach an output without being its clock:
# its asynchronous set and reset pins.
proc noise_async_pins {cell} {
    if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} { return {} }
    set library [get_name [get_property $cell library]]
    set pins {}
    foreach arc [get_timing_edges -of_objects $cell] {
        if {![regexp {^\S+ (\S+) -> (\S+)$} [get_full_name $arc] -> from to]} continue
        set from_pin [get_lib_pins $library/[get_name $cell]/$from]
        set to_pin   [get_lib_pins $library/[get_name $cell]/$to]
        if {[get_property $from_pin direction] ne "input" || [get_property $to_pin direction] ne "output"} continue
        if {[get_property $from_pin is_clock] || $from in $pins} continue
        lappend pins $from
    }
    return $pins
}

# Nets from the asynchronous pins back through gates and buffers to a
# register, a port or a tie cell. The buffer trees of tie cells that hold
# the pins of registers without a reset are among them.
proc noise_reset_nets {} {
    set block [ord::get_db_block]
    set async {}
    set queue {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $async $master]} {
            set cell [noise_library_cell $master]
            dict set async $master [expr {$cell eq "" ? {} : [noise_async_pins $cell]}]
        }
        foreach pin [dict get $async $master] {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { lappend queue $net }
        }
    }
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $found $net]} continue
        dict set found $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [noise_library_cell [[$inst getMaster] getName]]
            if {$cell eq "" || [get_property $cell is_sequential]} continue
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                # A multiplexer's select chooses the reset source and carries
                # no reset itself (scan_mode at the bypass multiplexers).
                if {[string match sg13g2_mux* [[$inst getMaster] getName]] && [string match S* [[$input getMTerm] getName]]} continue
                lappend queue [$input getNet]
            }
        }
    }
    return [dict keys $found]
}

# Half perimeter of the pins of a net, in um, and their capacitance in fF.
proc noise_net_load {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    set pins 0.0
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$iterm isInputSignal]} {
            set pin [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin]} { set pins [expr {$pins + 1000.0 * [get_property [lindex $pin 0] capacitance]}] }
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return [list 0.0 $pins] }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    return [list $span $pins]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The cell of a group, given as {name drive area}, that holds the load
# within the time at the least area, or else the strongest one. Returns
# nothing if neither drives better than the present drive.
proc noise_hold_cell {cells present load} {
    global noise_hold_time
    foreach cell [lsort -real -index 2 $cells] {
        lassign $cell name drive
        if {$drive < $present && 1000.0 * $noise_hold_time >= $drive * $load} { return $cell }
    }
    set strongest [lindex [lsort -real -index 1 $cells] 0]
    if {[llength $strongest] && [lindex $strongest 1] < $present} { return $strongest }
    return {}
}

# Each driver of a reset net, the synchronizers' flops included, takes the
# smallest equivalent cell that holds the net within the time, or the
# strongest one, and is kept from the later repairs, which would size it down
# again for area. A gate or flop that cannot hold the net even so gets a
# buffer behind it. Long nets get the rule of double spacing.
proc guard_reset_nets {} {
    global noise_hold_time noise_space_span noise_space_rule noise_gate_span tree_wire_cap
    create_ndr -name $noise_space_rule -spacing *2 -width *1
    set buffers {}
    foreach cell [get_lib_cells */*] {
        if {![get_property $cell is_buffer]} continue
        set buffers [noise_equivalents [get_name $cell]]
        if {[llength $buffers]} break
    }
    set resized 0
    set buffered 0
    set spaced 0
    set nets [noise_reset_nets]
    foreach net $nets {
        if {[$net isSpecial]} continue
        lassign [noise_net_load $net] span pins
        set load [expr {$span * $tree_wire_cap + $pins}]
        if {$span > $noise_space_span} {
            assign_ndr -ndr $noise_space_rule -net [$net getName]
            incr spaced
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch]} continue
            set master [[$inst getMaster] getName]
            if {[noise_kept_out $master]} continue
            set cell [noise_library_cell $master]
            if {$cell eq ""} continue
            set drive [noise_drive $cell]
            set choice [noise_hold_cell [noise_equivalents $master] $drive $load]
            if {[llength $choice]} {
                replace_cell [$inst getName] [lindex $choice 0]
                set_dont_touch [get_cells [$inst getName]]
                set drive [lindex $choice 1]
                incr resized
            }
            if {1000.0 * $noise_hold_time >= $drive * $load && $span <= $noise_gate_span} continue
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} continue
            if {![llength [get_lib_pins -quiet [get_full_name $cell]/* -filter "direction == input"]]} continue
            set buffer [noise_hold_cell $buffers $drive $load]
            if {![llength $buffer]} continue
            lassign [$inst getLocation] x y
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set driver [get_cells [$inst getName]]
            unset_dont_touch $driver
            set added [insert_buffer -buffer_cell [lindex $buffer 0] -net [$net getName] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name reset_hold]
            set_dont_touch [concat $driver $added]
            incr buffered
        }
    }
    puts [format "noise: %d reset nets, %d drivers resized, %d buffered, %d nets spaced" \
        [llength $nets] $resized $buffered $spaced]
}
