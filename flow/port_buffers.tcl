# ==============================================================================
# port_buffers.tcl: port buffers fixed beside their pins
# ==============================================================================

# Each port's buffer is fixed in the free row span nearest its pin before the
# first placement, so that the port's capacitance is that buffer's pin and the
# long wire lies on the logic's side. The kit's buf_4 is the sign-off's port
# driver, so the inputs keep it; outputs take it too, for the 30 fF outside.
set port_buffer_cell sg13g2_buf_4

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set site  [[[lindex [$block getRows] 0] getSite] getWidth]

# Row spans as {x0 x1 y orient used}, with the cells already placed (the
# clock muxes) taken out of them.
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] {}]
}
proc span_take {spans index x0 x1} {
    set span [lindex $spans $index]
    lset span 4 [lsort -integer -index 0 [concat [lindex $span 4] [list [list $x0 $x1]]]]
    lset spans $index $span
    return $spans
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set index 0
    foreach span $spans {
        lassign $span x0 x1 y
        if {$y == [$box yMin] && [$box xMin] < $x1 && [$box xMax] > $x0} {
            set spans [span_take $spans $index [$box xMin] [$box xMax]]
        }
        incr index
    }
}

# Nearest free site to (cx, cy) for a cell of the given width: in each span,
# the free gap nearest the point, and of all spans the nearest result.
proc port_spot {spans cx cy width height site} {
    set best {}
    set best_cost 1e18
    set index 0
    foreach span $spans {
        lassign $span x0 x1 y orient used
        set dy [expr {abs($y + $height / 2 - $cy)}]
        if {$dy >= $best_cost} { incr index; continue }
        set gaps {}
        set from $x0
        foreach piece $used {
            lassign $piece u0 u1
            if {$u0 > $from} { lappend gaps [list $from $u0] }
            set from [expr {max($from, $u1)}]
        }
        if {$from < $x1} { lappend gaps [list $from $x1] }
        foreach gap $gaps {
            lassign $gap g0 g1
            set g0 [expr {$x0 + (($g0 - $x0 + $site - 1) / $site) * $site}]
            if {$g1 - $g0 < $width} continue
            set x [expr {$x0 + ((round($cx - $width / 2.0) - $x0) / $site) * $site}]
            set x [expr {min(max($x, $g0), $x0 + (($g1 - $width - $x0) / $site) * $site)}]
            set cost [expr {abs($x + $width / 2.0 - $cx) + $dy}]
            if {$cost < $best_cost} {
                set best [list $index $x $y $orient]
                set best_cost $cost
            }
        }
        incr index
    }
    return $best
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

# A port buffer is the only cell on its port's net. Ports are taken along
# each edge in order, so neighbouring pins get neighbouring buffers.
set master [[ord::get_db] findMaster $port_buffer_cell]
set found {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $bterm $inst]
}

# A buffer is fixed in the free span nearest its pin. Repair may add
# buffers behind it but keeps it, its size and its place.
proc fix_port_buffer {bterm inst} {
    global spans site
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set cx [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set cy [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set spot [port_spot $spans $cx $cy $width $height $site]
    if {![llength $spot]} { error "port_buffers: no free row span for [$bterm getName]" }
    lassign $spot index x y orient
    set spans [span_take $spans $index $x [expr {$x + $width}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set placed 0
foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $found]] {
    lassign $entry px py bterm inst
    if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} {
        $inst swapMaster $master
    }
    fix_port_buffer $bterm $inst
    incr placed
}
puts "port_buffers: $placed port buffers fixed beside their pins"
