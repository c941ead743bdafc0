# ==============================================================================
# noise_report.tcl: crosstalk noise on clock and reset nets
# ==============================================================================

source flow/settings.tcl
source scripts/load_layout.tcl

set noise_clocks {core_clk fe_clk host_clk scan_clk}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Arcs of a library cell by kind: through arcs (input to output of a gate,
# or clock to gated clock of a clock gate, but never from the clock pin of a
# memory) and asynchronous set and reset pins of a register, read from its
# arcs to an output.
proc cell_arcs {master} {
    global cell_arcs
    if {[info exists cell_arcs($master)]} { return $cell_arcs($master) }
    set cell [lindex [get_lib_cells */$master] 0]
    if {$cell eq ""} { error "no library cell $master" }
    set library [get_name [get_property $cell library]]
    set register [expr {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]}]
    set through {}
    set async {}
    set inputs 0
    foreach pin [get_lib_pins $library/$master/*] {
        if {[get_property $pin direction] eq "input"} { incr inputs }
    }
    foreach arc [get_timing_edges -of_objects $cell] {
        if {![regexp {^\S+ (\S+) -> (\S+)$} [get_full_name $arc] -> from to]} continue
        if {$from eq $to} continue
        set from_pin [get_lib_pins $library/$master/$from]
        set to_pin   [get_lib_pins $library/$master/$to]
        if {[get_property $from_pin direction] ne "input" || [get_property $to_pin direction] ne "output"} continue
        set clock_pin [get_property $from_pin is_clock]
        if {$register} {
            if {!$clock_pin && $from ni $async} { lappend async $from }
        } elseif {$clock_pin == [get_property $cell is_clock_gate]} {
            if {![dict exists $through $from] || $to ni [dict get $through $from]} { dict lappend through $from $to }
        }
    }
    set cell_arcs($master) [dict create library $library through $through async $async constant [expr {!$inputs}]]
    return $cell_arcs($master)
}

proc pin_port {pin} {
    return [get_property $pin lib_pin_name]
}

proc pin_master {pin} {
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc net_of {pin} {
    return [get_nets -quiet -of_objects $pin]
}

# The driving pin or port of a net.
proc net_driver {net} {
    set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $pins]} { return [list pin [lindex $pins 0]] }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports]} { return [list port [lindex $ports 0]] }
    return {none {}}
}

# ------------------------------------------------------------------------------
# Clock and reset nets
# ------------------------------------------------------------------------------

# Clock nets run from the clock ports through muxes, gates and buffers to
# the register and macro clock pins.
proc clock_nets {} {
    global noise_clocks
    set found {}
    set queue {}
    foreach clock $noise_clocks {
        set port [get_ports -quiet $clock]
        if {$port eq ""} { error "no port $clock" }
        lappend queue [get_nets -of_objects $port]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $found $net]} continue
        dict set found $net clock
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set arcs [cell_arcs [pin_master $pin]]
            set through [dict get $arcs through]
            if {![dict exists $through [pin_port $pin]]} continue
            set inst [get_full_name [get_cells -of_objects $pin]]
            foreach output [dict get $through [pin_port $pin]] {
                set next [net_of [get_pins $inst/$output]]
                if {$next ne ""} { lappend queue $next }
            }
        }
    }
    return [dict keys $found]
}

# A net is constant when tie cells alone feed it, through buffers and gates.
proc constant_net {net} {
    global constant
    if {[info exists constant($net)]} { return $constant($net) }
    set constant($net) 0
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} { return 0 }
    set arcs [cell_arcs [pin_master $driver]]
    if {[dict get $arcs constant]} { return [set constant($net) 1] }
    set inputs [through_inputs $driver]
    if {![llength $inputs]} { return 0 }
    foreach input $inputs {
        set next [net_of $input]
        if {$next eq "" || ![constant_net $next]} { return 0 }
    }
    return [set constant($net) 1]
}

# Input pins of a gate that reach the given output pin.
proc through_inputs {driver} {
    set arcs [cell_arcs [pin_master $driver]]
    set output [pin_port $driver]
    set inst [get_full_name [get_cells -of_objects $driver]]
    set inputs {}
    dict for {input outputs} [dict get $arcs through] {
        if {$output in $outputs} { lappend inputs [get_pins $inst/$input] }
    }
    return $inputs
}

# Reset nets run back from every asynchronous set or reset pin through
# buffers, gates and the scan muxes to a register output or a port. Nets that
# tie cells alone feed hold registers without a reset, never switch, and are
# kept apart as tie nets.
proc reset_nets {clocks} {
    set queue {}
    set masters {}
    foreach inst [get_cells -hierarchical *] {
        dict lappend masters [get_property $inst ref_name] [get_full_name $inst]
    }
    dict for {master insts} $masters {
        if {[string match *fill* $master]} continue
        set async [dict get [cell_arcs $master] async]
        if {![llength $async]} continue
        foreach inst $insts {
            foreach port $async {
                set net [net_of [get_pins $inst/$port]]
                if {$net ne ""} { lappend queue $net }
            }
        }
    }
    if {![llength $queue]} { error "no asynchronous set or reset pin" }
    set found {}
    set skip {}
    foreach net $clocks { dict set skip $net 1 }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $found $net] || [dict exists $skip $net]} continue
        lassign [net_driver $net] kind driver
        if {$kind eq "pin" && [dict get [cell_arcs [pin_master $driver]] constant]} continue
        dict set found $net [expr {[constant_net $net] ? "tie" : "reset"}]
        if {$kind ne "pin"} continue
        foreach input [through_inputs $driver] {
            set next [net_of $input]
            if {$next ne ""} { lappend queue $next }
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Wires and couplings
# ------------------------------------------------------------------------------

# Names as the reports print them, without escapes.
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Routed length of a net in um, by layer from its wire's paths.
proc wire_layers {net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set wire [[$block findNet [get_full_name $net]] getWire]
    if {$wire eq "NULL"} { return {0.0 {}} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set lengths {}
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set last {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {[llength $last]} {
                set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths [[$decoder getLayer] getName] $step
            }
            set last $point
        }
    }
    set layers {}
    foreach {layer length} [lsort -stride 2 -index 1 -integer -decreasing $lengths] {
        lappend layers [format "%s:%.0f" [string map {TopMetal TM Metal M} $layer] [expr {double($length) / $dbu}]]
    }
    return [list [expr {double([$wire getLength]) / $dbu}] [join $layers ,]]
}

# Coupling of each net to each neighbour, in fF.
proc net_couplings {nets} {
    with_output_to_variable report {report_net_couplings -digits 4 $nets}
    set couplings {}
    set name ""
    foreach line [split $report "\n"] {
        if {[regexp {^Net (.+): ([0-9.eE+-]+) fF, coupled ([0-9.eE+-]+), unnamed ([0-9.eE+-]+)$} $line -> name total coupled unnamed]} {
            set name [plain $name]
            dict set couplings $name [dict create total $total coupled $coupled unnamed $unnamed neighbours {}]
        } elseif {[regexp {^Net (.+): ([0-9.eE+-]+) fF, couplings not known$} $line]} {
            set name ""
        } elseif {$name ne "" && [regexp {^\s+(\S+) ([0-9.eE+-]+)$} $line -> other value]} {
            dict set couplings $name neighbours [plain $other] $value
        } elseif {[string trim $line] ne "" && ![string match {\[*} $line]} {
            error "unparsed line of the coupling report: $line"
        }
    }
    return $couplings
}

# Holding resistance of a net's driver in kOhm: the larger of the pull-up
# and pull-down resistance of the driving cell, and for an input port that
# of the cell that the constraints drive it with.
proc holding_resistance {kind driver} {
    global port_cell
    if {$kind eq "port"} {
        set pin $port_cell
    } else {
        set arcs [cell_arcs [pin_master $driver]]
        set pin [get_lib_pins [dict get $arcs library]/[pin_master $driver]/[pin_port $driver]]
    }
    return [expr {max([get_property $pin drive_resistance_max_rise], [get_property $pin drive_resistance_max_fall])}]
}

# Edge time of a neighbour in ns: the faster of its driver's rise and fall.
# A constant net never switches. A neighbour without a timed edge counts as
# switching at once, which gives the charge-sharing bound.
proc edge_time {name} {
    global edge_times untimed
    if {[info exists edge_times($name)]} { return $edge_times($name) }
    set edge 0.0
    set net [get_nets -quiet $name]
    if {[llength $net] == 1 && [constant_net $net]} {
        set edge quiet
    } elseif {[llength $net] == 1 && [lindex [net_driver $net] 0] ne "none"} {
        set driver [lindex [net_driver $net] 1]
        set edge [expr {max(0.0, min([get_property $driver slew_max_rise], [get_property $driver slew_max_fall]))}]
    }
    if {$edge eq "0.0"} { incr untimed }
    set edge_times($name) $edge
    return $edge
}

# Peak noise over the supply from one neighbour (coupling cc fF, edge t ns)
# on a victim held by r kOhm with c fF in all:
# v = (r*cc/t) * (1 - exp(-t/(r*c))), the charge-sharing bound cc/c for a
# sharp edge, reduced by the driver's charge lost over a slow one. The
# figures of the neighbours add up, as if all switched together.
proc coupled_noise {r cc c t} {
    if {$t eq "quiet"} { return 0.0 }
    set tau [expr {$r * $c}]
    set t [expr {$t * 1000.0}]
    if {$t <= 0.0 || $tau <= 0.0} { return [expr {$cc / $c}] }
    return [expr {($r * $cc / $t) * (1.0 - exp(-$t / $tau))}]
}

# ------------------------------------------------------------------------------
# Measure
# ------------------------------------------------------------------------------

proc measure {} {
    global env port_cell sdc_func rows

    foreach name {DEF CORNER} {
        if {![info exists env($name)] || $env($name) eq ""} { error "$name is not set" }
    }
    set given 0
    foreach name {SPEF SPEF_DIR} {
        if {[info exists env($name)] && $env($name) ne ""} { incr given }
    }
    if {!$given} { error "neither SPEF nor SPEF_DIR is set" }
    set parasitics [load_layout $env(CORNER) $sdc_func -keep_capacitive_coupling]
    puts "noise_report: $env(DEF), corner $env(CORNER), $parasitics"
    with_output_to_variable sums {report_net_couplings}
    if {![regexp {Wires have ([0-9.eE+-]+) fF, coupled ([0-9.eE+-]+)} $sums -> wire coupled]} {
        error "no sums in the coupling report"
    }
    if {$coupled <= 0.0} { error "the extraction holds no coupling capacitance" }

    set source [open $sdc_func]
    set text [read $source]
    close $source
    if {![regexp -line {^set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)} $text -> cell pin]} {
        error "no driving cell for the input ports in $sdc_func"
    }
    set port_cell [lindex [get_lib_pins */$cell/$pin] 0]
    if {$port_cell eq ""} { error "no library pin $cell/$pin" }

    # Edges are timed with the mode's constants lifted, so that the scan
    # nets switch as they do in test.
    unset_case_analysis [all_inputs]

    set clocks [clock_nets]
    set kinds {}
    foreach net $clocks { dict set kinds $net clock }
    set kinds [dict merge $kinds [reset_nets $clocks]]
    set nets [dict keys $kinds]
    set counts {}
    dict for {net kind} $kinds { dict incr counts $kind }
    puts "noise_report: [join [lmap {kind count} $counts {string cat "$count $kind nets"}] {, }]"

    set couplings [net_couplings $nets]

    set rows {}
    set unextracted {}
    set coupled_total 0.0
    dict for {net kind} $kinds {
        set name [get_full_name $net]
        lassign [net_driver $net] driver_kind driver
        set cell [expr {$driver_kind eq "pin" ? [pin_master $driver] : "($driver_kind)"}]
        set wire [expr {1000.0 * [get_property $net wire_capacitance]}]
        set pins [expr {1000.0 * [get_property $net pin_capacitance]}]
        lassign [wire_layers $net] length used
        if {$length > 0.0 && ![dict exists $couplings $name]} { lappend unextracted $name; continue }
        if {$length > 0.0 && $wire <= 0.0} { lappend unextracted $name; continue }

        set coupled 0.0
        set neighbours {}
        if {[dict exists $couplings $name]} {
            set coupled [dict get $couplings $name coupled]
            set neighbours [dict get $couplings $name neighbours]
            set unnamed [dict get $couplings $name unnamed]
            if {$unnamed > 0.0} { dict set neighbours (unnamed) $unnamed }
        }
        set coupled_total [expr {$coupled_total + $coupled}]
        # Pin loads count as ground.
        set total [expr {$wire + $pins}]
        set ground [expr {$total - $coupled}]
        set resistance [holding_resistance $driver_kind $driver]
        set noise 0.0
        set largest -
        set largest_cc 0.0
        dict for {other cc} $neighbours {
            set noise [expr {$noise + [coupled_noise $resistance $cc $total [edge_time $other]]}]
            if {$cc > $largest_cc} { set largest $other; set largest_cc $cc }
        }
        set share [expr {$total > 0.0 ? $coupled / $total : 0.0}]
        set largest_share [expr {$total > 0.0 ? $largest_cc / $total : 0.0}]
        lappend rows [list $name $kind $cell $length $used $ground $coupled $share \
            $largest $largest_share $resistance $noise]
    }
    if {[llength $unextracted]} {
        error "[llength $unextracted] routed nets have no extracted capacitance, first [lindex $unextracted 0]"
    }
    if {$coupled_total <= 0.0} { error "no coupling capacitance on any clock or reset net" }
}

# ------------------------------------------------------------------------------
# Run and report
# ------------------------------------------------------------------------------

set rows {}
set untimed 0
if {[catch measure message]} {
    puts "noise_report: cannot run: $message"
    exit 1
}

set rows [lsort -real -decreasing -index 11 $rows]
set width 8
foreach row $rows {
    set width [expr {max($width, [string length [lindex $row 0]], [string length [lindex $row 8]])}]
}
set format "%-${width}s %-5s %-16s %9s %-24s %9s %9s %6s %-${width}s %6s %7s %6s"
puts ""
puts "Noise table"
puts [format $format net kind driver length_um layers_um ground_fF couple_fF share largest_neighbour share r_kohm noise]
foreach row $rows {
    lassign $row name kind cell length used ground coupled share largest largest_share resistance noise
    puts [format $format $name $kind $cell [format %.1f $length] $used [format %.2f $ground] [format %.2f $coupled] \
        [format %.3f $share] $largest [format %.3f $largest_share] [format %.2f $resistance] [format %.3f $noise]]
}
puts ""
puts "noise_report: $untimed neighbours without a timed edge count as switching at once"

puts ""
puts "Worst figures"
foreach kind {clock reset tie} {
    set worst [lsearch -inline -index 1 $rows $kind]
    if {$worst eq ""} {
        if {$kind eq "tie"} continue
        puts "noise_report: no $kind net"
        exit 1
    }
    lassign $worst name kind cell length used ground coupled share largest largest_share resistance noise
    puts [format "worst %-5s %.3f of the supply on %s (%s, %.0f um, coupling share %.3f, largest neighbour %s at %.3f)" \
        $kind $noise $name $cell $length $share $largest $largest_share]
}
exit 0
