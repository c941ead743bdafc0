# ==============================================================================
# fill_rc_nets.tcl: nets whose capacitance is compared with fill
# ==============================================================================

source flow/settings.tcl

foreach name {FILL_RC_DEF FILL_RC_PATHS FILL_RC_NETS} {
    if {![info exists env($name)]} { error "fill_rc_nets: $name is not set" }
}
if {![file readable $env(FILL_RC_DEF)]} { error "fill_rc_nets: cannot read $env(FILL_RC_DEF)" }

read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lefs {
    read_lef $view
}
read_def $env(FILL_RC_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Fill within near_um of a wire on its own layer counts as near it. Fill
# keeps 0.5 um from signal wires and 2.0 um from clock wires.
set sample_layers {Metal2 Metal3 Metal4 Metal5}
set layer_share   0.8
set layer_min_um  50
set layer_tried   200
set layer_count   16
set near_um       2.5
set bin_um        20
set tap_count     24

# ------------------------------------------------------------------------------
# Fill tiles by layer and bin
# ------------------------------------------------------------------------------

set bin [expr {$bin_um * $dbu}]
set fill_count [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set box [$fill getRect]
    dict incr fill_count $layer
    lappend tiles($layer,[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]) \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "fill_rc_nets: fill tiles [expr {[dict size $fill_count] ? $fill_count : 0}]"
if {![dict size $fill_count]} {
    puts "fill_rc_nets: $env(FILL_RC_DEF) holds no fill, so there is nothing to compare"
    exit 1
}

# Tiles may reach one bin back, as none is wider than a bin.
proc fill_near {layer rects} {
    global tiles bin near_um dbu
    set near [expr {round($near_um * $dbu)}]
    set found [dict create]
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        for {set bx [expr {($x0 - $near) / $bin - 1}]} {$bx <= ($x1 + $near) / $bin} {incr bx} {
            for {set by [expr {($y0 - $near) / $bin - 1}]} {$by <= ($y1 + $near) / $bin} {incr by} {
                if {![info exists tiles($layer,$bx,$by)]} continue
                foreach tile $tiles($layer,$bx,$by) {
                    lassign $tile tx0 ty0 tx1 ty1
                    if {$tx1 < $x0 - $near || $tx0 > $x1 + $near || $ty1 < $y0 - $near || $ty0 > $y1 + $near} continue
                    dict set found $tile 1
                }
            }
        }
    }
    return [dict size $found]
}

# ------------------------------------------------------------------------------
# Wires of every routed net
# ------------------------------------------------------------------------------

set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    set total 0
    set by_layer [dict create]
    set rects {}
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            set length [expr {max($x1 - $x0, $y1 - $y0)}]
            dict incr by_layer $layer $length
            incr total $length
            lappend rects [list $layer $x0 $y0 $x1 $y1]
        }
    }
    if {!$total} continue
    set wires($name) $rects
    set lengths($name) [list $total $by_layer]
    set nets($name) $net
    lappend routed $name
}
puts "fill_rc_nets: [llength $routed] routed nets"

proc main_layer {name} {
    global lengths
    lassign $lengths($name) total by_layer
    set best ""
    set best_length 0
    dict for {layer length} $by_layer {
        if {$length > $best_length} {
            set best $layer
            set best_length $length
        }
    }
    list $best [expr {double($best_length) / $total}] [expr {double($total) / [[ord::get_db_block] getDefUnits]}]
}

proc layer_rects {name layer} {
    global wires
    set rects {}
    foreach rect $wires($name) {
        if {[lindex $rect 0] eq $layer} { lappend rects [lrange $rect 1 end] }
    }
    return $rects
}

# ------------------------------------------------------------------------------
# Layer sample
# ------------------------------------------------------------------------------

# The longest nets that run mostly on one layer, and of them those with the
# most fill tiles beside them per length.
set chosen [dict create]
foreach layer $sample_layers {
    set candidates {}
    foreach name $routed {
        lassign [main_layer $name] main share length
        if {$main eq $layer && $share >= $layer_share && $length >= $layer_min_um} {
            lappend candidates [list $name $length]
        }
    }
    set candidates [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$layer_tried - 1}]]
    set rated {}
    foreach candidate $candidates {
        lassign $candidate name length
        set near [fill_near $layer [layer_rects $name $layer]]
        if {$near} { lappend rated [list $name [expr {100.0 * $near / $length}]] }
    }
    set rated [lrange [lsort -real -decreasing -index 1 $rated] 0 [expr {$layer_count - 1}]]
    puts "fill_rc_nets: $layer [llength $candidates] candidates, [llength $rated] taken"
    if {![llength $rated]} { error "fill_rc_nets: no net on $layer with fill beside it" }
    foreach item $rated {
        dict lappend chosen [lindex $item 0] $layer
    }
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

proc find_pin_net {pin} {
    set block [ord::get_db_block]
    if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
        foreach candidate [list $inst_name [regsub -all {([\[\]])} $inst_name {\\\1}]] {
            set inst [$block findInst $candidate]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm $term]
            if {$iterm eq "NULL"} { error "fill_rc_nets: no pin $term on $inst_name" }
            return [$iterm getNet]
        }
        error "fill_rc_nets: no instance $inst_name"
    }
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} { error "fill_rc_nets: no port $pin" }
    return [$bterm getNet]
}

# Each report's worst path, every net on it from the clock port to the
# endpoint, clock nets included.
foreach report [split $env(FILL_RC_PATHS)] {
    if {![file readable $report]} { error "fill_rc_nets: cannot read $report" }
    set source [open $report r]
    set text [read $source]
    close $source
    set worst ""
    foreach path [lrange [split [regsub -all {\nStartpoint: } "\n$text" "\x01"] "\x01"] 1 end] {
        if {![regexp {\n\s*(-?[0-9.]+)\s+slack \(} $path -> slack]} continue
        if {$worst eq "" || $slack < $worst_slack} {
            set worst $path
            set worst_slack $slack
        }
    }
    if {$worst eq ""} { error "fill_rc_nets: no path with a slack in $report" }
    set pins {}
    foreach line [split $worst \n] {
        if {[regexp {\s[\^v] (\S+) \(([^)]+)\)\s*$} $line -> pin cell]} { lappend pins $pin }
    }
    set count 0
    foreach pin $pins {
        set net [find_pin_net $pin]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set name [$net getName]
        if {![info exists wires($name)]} continue
        if {![dict exists $chosen $name] || "path" ni [dict get $chosen $name]} {
            dict lappend chosen $name path
            incr count
        }
    }
    puts "fill_rc_nets: $report worst slack $worst_slack, [llength $pins] pins, $count new nets"
}

# ------------------------------------------------------------------------------
# Clock trunks and window taps
# ------------------------------------------------------------------------------

# Trunks are the core_clk tree's root buffers and their first level, with
# the repeaters (suffix r) between them.

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set trunks 0
set taps {}
foreach name $routed {
    set inst [driver $nets($name)]
    if {$inst eq "NULL"} continue
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[regexp {^core_trunk} $inst_name] || [regexp {^core_(free|gated)r*(_\d+r*)?$} $inst_name]} {
        dict lappend chosen $name trunk
        incr trunks
    } elseif {[regexp {^u_core\.u_window\..*tap_bits} $inst_name]} {
        lappend taps $name
    }
}
puts "fill_rc_nets: $trunks trunk nets, [llength $taps] tap nets"
if {!$trunks || ![llength $taps]} { error "fill_rc_nets: no trunk or no tap nets found" }

# Every so many tap nets in name order, so that the sample spreads over the
# window's groups.
set taps [lsort $taps]
set step [expr {max(1, [llength $taps] / $tap_count)}]
for {set at 0} {$at < [llength $taps] && $at / $step < $tap_count} {incr at $step} {
    dict lappend chosen [lindex $taps $at] tap
}

# ------------------------------------------------------------------------------
# Net list
# ------------------------------------------------------------------------------

# A net: its groups, main layer, share and length, the fill tiles near it on
# that layer, a point on its longest wire there for the label, and its wires.
set out [open $env(FILL_RC_NETS) w]
puts $out "# Written by scripts/fill_rc_nets.tcl from $env(FILL_RC_DEF)"
dict for {name groups} $chosen {
    lassign [main_layer $name] main share length
    set rects [layer_rects $name $main]
    set near [fill_near $main $rects]
    set longest ""
    set longest_length -1
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {max($x1 - $x0, $y1 - $y0) > $longest_length} {
            set longest $rect
            set longest_length [expr {max($x1 - $x0, $y1 - $y0)}]
        }
    }
    lassign $longest x0 y0 x1 y1
    puts $out [format "net\t%s\t%s\t%s\t%.3f\t%.1f\t%d\t%.3f\t%.3f" $name [join [lsort -unique $groups] ,] \
        $main $share $length $near [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    foreach rect $wires($name) {
        lassign $rect layer x0 y0 x1 y1
        puts $out [format "wire\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $layer \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
}
close $out
puts "fill_rc_nets: [dict size $chosen] nets written to $env(FILL_RC_NETS)"
