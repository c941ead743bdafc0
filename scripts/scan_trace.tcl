# ==============================================================================
# scan_trace.tcl: scan chain trace, ECO scan cells and spares in use
# ==============================================================================

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc tie_cell {inst} {
    regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# ECO settings
# ------------------------------------------------------------------------------

# The ECO's settings are read into their own namespace. Without them every
# proc below traces the kit's scan flops alone.
set eco_given  0
set eco_misses {}

proc eco_read {path} {
    if {![file readable $path]} { error "cannot read the ECO settings $path" }
    namespace eval ::eco_settings [list source $path]
    foreach name {eco_cells eco_scan_cells eco_registers} {
        if {![info exists ::eco_settings::$name]} { error "no $name in $path" }
    }
    foreach cell $::eco_settings::eco_scan_cells {
        if {[llength $cell] != 4 || ![dict exists $cell mux] || ![dict exists $cell flop]} {
            error "scan cell {$cell} of $path is not {mux NAME flop NAME}"
        }
    }
    if {[llength $::eco_settings::eco_registers] % 2} {
        error "eco_registers of $path is not a list of flop and register pairs"
    }
    set ::eco_given 1
}

proc eco_listed {name} {
    expr {$::eco_given && $name in $::eco_settings::eco_cells}
}

proc eco_miss {text} {
    lappend ::eco_misses $text
}

# ------------------------------------------------------------------------------
# ECO scan cells
# ------------------------------------------------------------------------------

# Where a net comes from, if not from the scan_en port through buffers, delay
# cells and an even number of inverters: empty for the scan_en tree.
proc scan_enable_origin {net} {
    set inverted 0
    for {set depth 0} {$depth < 256} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} continue
            if {[$bterm getName] ne "scan_en"} { return "net [$net getName], from port [$bterm getName]" }
            return [expr {$inverted ? "scan_en inverted" : ""}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "net [$net getName], which no cell drives" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set input  [$inst findITerm A]
        if {![regexp {^sg13g2_(buf|inv|dlygate\w+)_\d+$} $master] || $input eq "NULL" || [$input getNet] eq "NULL"} {
            return "net [$net getName], driven by [plain_name $inst] ($master)"
        }
        if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
        set net [$input getNet]
    }
    return "net [$net getName], over 256 stages from any port"
}

# Each listed scan cell's mux must be a 2:1 mux whose select comes from the
# scan_en tree and whose output drives the D pin of a flop without a scan
# input, and nothing else. A passing cell makes A1 of its mux the flop's scan
# input for the trace, which holds it to the scan data on A1. Every failed
# check is kept in eco_misses.
proc eco_scan_check {block} {
    global eco_mux eco_scan_input
    array unset eco_mux
    array unset eco_scan_input
    if {!$::eco_given} return
    foreach cell $::eco_settings::eco_scan_cells {
        set mux  [dict get $cell mux]
        set flop [dict get $cell flop]
        set problems {}
        foreach name [list $mux $flop] {
            if {![eco_listed $name]} { lappend problems "$name is not among the ECO's cells" }
            if {[$block findInst $name] eq "NULL"} { lappend problems "no cell $name in the layout" }
        }
        if {![llength $problems]} {
            set mux_inst  [$block findInst $mux]
            set flop_inst [$block findInst $flop]
            set eco_mux($mux) 1
            set mux_master  [[$mux_inst getMaster] getName]
            set flop_master [[$flop_inst getMaster] getName]
            if {![string match sg13g2_mux2_* $mux_master]} { lappend problems "$mux is a $mux_master, not a 2:1 mux" }
            if {![regexp {^sg13g2_df} $flop_master]} {
                lappend problems "$flop is a $flop_master, not a flop without a scan input"
            }
        }
        if {![llength $problems]} {
            set open {}
            foreach {inst pins} [list $mux_inst {A0 A1 S X} $flop_inst {D CLK Q}] {
                foreach pin $pins {
                    set iterm [$inst findITerm $pin]
                    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { lappend open $pin }
                }
            }
            if {[llength $open]} { lappend problems "pins [join $open] open" }
        }
        if {![llength $problems]} {
            set output [[$mux_inst findITerm X] getNet]
            set data   [[$flop_inst findITerm D] getNet]
            set others {}
            foreach iterm [$output getITerms] {
                set name [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
                if {$name ni [list $mux/X $flop/D]} { lappend others $name }
            }
            foreach bterm [$output getBTerms] {
                lappend others [$bterm getName]
            }
            if {[$data getId] != [$output getId]} {
                lappend problems "D of $flop is on [$data getName], not on X of $mux"
            } elseif {[llength $others]} {
                lappend problems "X drives [join [lrange $others 0 2] {, }] besides D of $flop"
            }
            set origin [scan_enable_origin [[$mux_inst findITerm S] getNet]]
            if {$origin ne ""} { lappend problems "select S on $origin, not on the scan_en tree" }
            if {[[[$mux_inst findITerm A0] getNet] getId] == [[[$mux_inst findITerm A1] getNet] getId]} {
                lappend problems "A0 and A1 both on [[[$mux_inst findITerm A0] getNet] getName]"
            }
        }
        if {[llength $problems]} {
            foreach problem $problems {
                eco_miss "scan cell $mux: $problem"
            }
        } else {
            set eco_scan_input($mux) $flop_inst
        }
    }
}

# The flops of the scan cells that passed, as instances
proc eco_scan_flops {} {
    global eco_scan_input
    set flops {}
    foreach mux [lsort [array names eco_scan_input]] {
        lappend flops $eco_scan_input($mux)
    }
    return $flops
}

# Every passing scan cell's flop must stand in one of the traced chains.
proc eco_unchained {chained} {
    foreach flop [eco_scan_flops] {
        if {$flop ni $chained} { eco_miss "scan cell flop [plain_name $flop] is in no chain" }
    }
}

# ------------------------------------------------------------------------------
# Spares in use
# ------------------------------------------------------------------------------

# The first use found of a spare, or nothing. A spare is unused while its
# outputs are open and every input is on a net that tie cells alone drive. A
# tie cell is unused while its output reaches only inputs of other spares.
proc cell_use {inst pattern} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { return "output $pin drives a port on net [$net getName]" }
            foreach other [$net getITerms] {
                if {[$other getId] == [$iterm getId]} continue
                set load [$other getInst]
                set name [plain_name $load]
                if {![tie_cell $inst]} { return "output $pin reaches $name on net [$net getName]" }
                if {![$other isInputSignal] || ![regexp $pattern $name] || [tie_cell $load]} {
                    return "output $pin reaches $name, not a spare input, on net [$net getName]"
                }
            }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL"} { return "input $pin is open" }
            if {[llength [$net getBTerms]]} { return "input $pin is on port net [$net getName]" }
            set ties 0
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                if {![tie_cell [$other getInst]]} {
                    return "input $pin is on net [$net getName], driven by [plain_name [$other getInst]]"
                }
                incr ties
            }
            if {!$ties} { return "input $pin is on net [$net getName], which no tie cell drives" }
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

# Loads of a net through buffers, inverters and hold delay cells: scan inputs
# (SCD) of scan flops, A1 of a passing ECO scan mux, and scan output ports.
# A listed mux reached at another pin is kept in eco_reached.
proc scan_loads {net} {
    global eco_mux eco_scan_input eco_reached
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out\\\[*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[info exists eco_mux([plain_name $inst])]} {
                set mux [plain_name $inst]
                if {$pin eq "A1" && [info exists eco_scan_input($mux)]} {
                    lappend found [list flop $eco_scan_input($mux)]
                } elseif {$pin ne "A1"} {
                    lappend eco_reached [list $mux $pin]
                }
            } elseif {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w+)_\d+$} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return $found
}

# The clock port behind a clock pin, through buffers, inverters, the clock
# muxes' functional input A0 and the clock gates.
proc clock_port {iterm} {
    global clock_of_net
    set visited {}
    set port ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        if {[info exists clock_of_net($net)]} {
            set port $clock_of_net($net)
            break
        }
        lappend visited $net
        set step [clock_port_step $net]
        if {[llength $step] == 2} {
            set iterm [lindex $step 1]
            continue
        }
        set port $step
        break
    }
    foreach net $visited { set clock_of_net($net) $port }
    return $port
}

# One step up a clock net: the input port that drives it, or {"" ITERM}
# with the input pin of the cell that drives it.
proc clock_port_step {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    switch -regexp [[$inst getMaster] getName] {
        {^sg13g2_mux2_}      { return [list "" [$inst findITerm A0]] }
        {^sg13g2_s?lgcp_}    { return [list "" [$inst findITerm CLK]] }
        {^sg13g2_(buf|inv)_} { return [list "" [$inst findITerm A]] }
        default              { return "" }
    }
}

# Length, clock ports, end and flops of the chain from scan_in[bit]
proc trace_chain {block bit} {
    global eco_reached
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return [list 0 {} "no scan_in\[$bit\]" {}] }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set flops {}
    set end "open"
    while {1} {
        set eco_reached {}
        set loads [scan_loads $net]
        foreach reached $eco_reached {
            lassign $reached mux pin
            set role [expr {$pin eq "S" ? "select" : "functional"}]
            eco_miss "chain $bit reaches $mux at $pin, its $role input, after $length flops; the scan data must enter at A1"
        }
        if {[llength $loads] != 1} {
            set names [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [plain_name [lindex $load 1]]} }]
            set end "[llength $loads] loads after $length: [join [lrange $names 0 1] {, }]"
            break
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            set end $target
            break
        }
        incr length
        lappend flops $target
        set clock [clock_port [$target findITerm CLK]]
        if {$clock ni $clocks} { lappend clocks $clock }
        set net [[$target findITerm Q] getNet]
        if {$net eq "NULL" || $length > 100000} {
            set end "open after $length"
            break
        }
    }
    return [list $length $clocks $end $flops]
}
