# ==============================================================================
# spares.tcl: spare cell groups for metal-only changes
# ==============================================================================

# ------------------------------------------------------------------------------
# Free row spans
# ------------------------------------------------------------------------------

# Row segments as {x0 x1 y orient} in dbu. The floorplan cut the rows at the
# macros' keep-outs, so a span inside one segment is clear of them.
proc spare_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
    }
    return $rows
}

# Boxes that no group may cover: fixed standard cells, placement blockages
# and the macros with the full halo on every edge, in dbu. Within 40 um of an
# output FIFO's bank-facing edge the strip rows stay free for that bank's
# capture flops; the two or three rows beyond take the nearest groups, since
# without them cells east of the centre column are over 400 um from a group.
proc spare_obstacles {} {
    global macro_halo
    set block [ord::get_db_block]
    set halo  [expr {round($macro_halo * [$block getDefUnits])}]
    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_clear {x0 y0 x1 y1 obstacles} {
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
    }
    return 1
}

# Lower left corner and orientation of the free span of the given width
# nearest to a point, within half_x and half_y of it, or nothing
proc spare_spot {cx cy width height half_x half_y rows obstacles site} {
    set best {}
    set best_cost 1e18
    foreach row $rows {
        lassign $row x0 x1 y orient
        set dy [expr {abs($y + $height / 2 - $cy)}]
        if {$dy > $half_y || $x1 - $x0 < $width} continue
        set x [expr {$cx - $width / 2}]
        set x [expr {$x0 + (($x - $x0) / $site) * $site}]
        set x [expr {min(max($x, $x0), $x0 + (($x1 - $width - $x0) / $site) * $site)}]
        set dx [expr {abs($x + $width / 2 - $cx)}]
        if {$dx > $half_x || $dx + $dy >= $best_cost} continue
        if {![spare_clear $x $y [expr {$x + $width}] [expr {$y + $height}] $obstacles]} continue
        set best [list $x $y $orient]
        set best_cost [expr {$dx + $dy}]
    }
    return $best
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# One group at lower left x y: each tie cell followed by the cells whose
# inputs it holds, a gap of spare_gap sites between cells.
proc spare_group {index x y orient} {
    global spare_prefix spare_kit spare_ties spare_gap
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set site  [[[lindex [$block getRows] 0] getSite] getWidth]
    set made  {}
    foreach {tie tie_master tie_pin} $spare_ties {
        set members [list [list $tie $tie_master]]
        foreach {name master source} $spare_kit {
            if {$source eq $tie} { lappend members [list $name $master] }
        }
        set net ""
        foreach member $members {
            lassign $member name master
            set inst [odb::dbInst_create $block [$db findMaster $master] ${spare_prefix}_${index}_$name]
            if {$inst eq "NULL"} { error "spares: cannot create ${spare_prefix}_${index}_$name" }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [[$inst getMaster] getWidth] + $spare_gap * $site}]
            if {$net eq ""} {
                set net [odb::dbNet_create $block ${spare_prefix}_${index}_${tie}_net]
                [$inst findITerm $tie_pin] connect $net
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $net }
                }
            }
            lappend made $inst
        }
    }
    return $made
}

proc spare_width {} {
    global spare_kit spare_ties spare_gap
    set block [ord::get_db_block]
    set site  [[[lindex [$block getRows] 0] getSite] getWidth]
    set width 0
    set count 0
    foreach {name master source} [concat $spare_kit $spare_ties] {
        incr width [[[ord::get_db] findMaster $master] getWidth]
        incr count
    }
    expr {$width + ($count - 1) * $spare_gap * $site}
}

# Groups on a grid of about spare_pitch over the core, each at the free span
# nearest the centre of its grid cell and inside that cell. A grid cell that
# lies wholly in macros and their halos gets none. The flop is left free of
# dont_touch, since the tree builder stops on a dont_touch flop.
proc place_spares {} {
    global spare_pitch
    set block  [ord::get_db_block]
    set dbu    [$block getDefUnits]
    set core   [$block getCoreArea]
    set site   [[[lindex [$block getRows] 0] getSite] getWidth]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set width  [spare_width]
    set rows   [spare_rows]
    set obstacles [spare_obstacles]

    set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / ($spare_pitch * $dbu)))}]
    set lines   [expr {max(1, round(([$core yMax] - [$core yMin]) / ($spare_pitch * $dbu)))}]
    set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
    set pitch_y [expr {([$core yMax] - [$core yMin]) / double($lines)}]

    set index 0
    set cells {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set cx [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
            set cy [expr {round([$core yMin] + ($line + 0.5) * $pitch_y)}]
            set spot [spare_spot $cx $cy $width $height [expr {$pitch_x / 2}] [expr {$pitch_y / 2}] \
                $rows $obstacles $site]
            if {![llength $spot]} continue
            lassign $spot x y orient
            lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
            lappend cells {*}[spare_group $index $x $y $orient]
            incr index
        }
    }

    foreach inst $cells {
        if {![string match sg13g2_df* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    puts [format "spares: %d groups, %d cells, grid %d x %d at %.1f x %.1f um" $index [llength $cells] \
        $columns $lines [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
    return $cells
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Groups by their cells' names, each as {x y} of its centre in um
proc spare_groups {} {
    global spare_prefix
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![regexp "^${spare_prefix}_(\\d+)_" [$inst getName] -> group]} continue
        set box [$inst getBBox]
        if {[dict exists $boxes $group]} {
            lassign [dict get $boxes $group] x0 y0 x1 y1
            dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set centres {}
    foreach group [lsort -integer [dict keys $boxes]] {
        lassign [dict get $boxes $group] x0 y0 x1 y1
        dict set centres $group [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    }
    return $centres
}

# Worst distance along x plus y from a logic cell to the nearest group centre,
# the cell at that distance and the number of cells measured. Fill, decap,
# tap and antenna cells and the spares themselves are not measured.
proc spare_reach {centres} {
    global spare_pitch spare_pattern
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set bins  {}
    dict for {group centre} $centres {
        lassign $centre x y
        dict lappend bins [expr {int(floor($x / $spare_pitch))}],[expr {int(floor($y / $spare_pitch))}] $centre
    }

    set worst 0.0
    set farthest ""
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        if {[$master getType] in {CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} continue
        if {[regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp $spare_pattern $name]} continue
        incr cells
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set bin_x [expr {int(floor($x / $spare_pitch))}]
        set bin_y [expr {int(floor($y / $spare_pitch))}]
        set near 1e9
        for {set i -2} {$i <= 2} {incr i} {
            for {set j -2} {$j <= 2} {incr j} {
                set key [expr {$bin_x + $i}],[expr {$bin_y + $j}]
                if {![dict exists $bins $key]} continue
                foreach centre [dict get $bins $key] {
                    set near [expr {min($near, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
                }
            }
        }
        # Beyond one pitch a group outside the searched bins may be nearer.
        if {$near > $spare_pitch} {
            dict for {group centre} $centres {
                set near [expr {min($near, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
            }
        }
        if {$near > $worst} {
            set worst $near
            set farthest $name
        }
    }
    list $worst $farthest $cells
}

# Spare cells, their area, the group grid and the farthest logic cell from
# the centre of its nearest group.
proc report_spares {file} {
    global spare_prefix spare_pattern
    set block   [ord::get_db_block]
    set dbu     [$block getDefUnits]
    set centres [spare_groups]
    if {![dict size $centres]} { error "spares: no spare groups in the layout" }

    set spare_cells 0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        if {![regexp $spare_pattern [$inst getName]]} continue
        set master [$inst getMaster]
        incr spare_cells
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    lassign [spare_reach $centres] worst worst_cell cells

    set out [open $file w]
    puts $out [format "%-22s %d" spare_groups [dict size $centres]]
    puts $out [format "%-22s %d" spare_cells $spare_cells]
    puts $out [format "%-22s %.1f" spare_area_um2 $spare_area]
    puts $out [format "%-22s %d" other_cells $cells]
    puts $out [format "%-22s %.2f" spare_share_pct [expr {100.0 * $spare_cells / $cells}]]
    puts $out [format "%-22s %.1f" worst_distance_um $worst]
    puts $out [format "%-22s %s" worst_cell $worst_cell]
    puts $out ""
    puts $out "Group centres in um, distance along x plus y"
    dict for {group centre} $centres {
        puts $out [format "  %-16s %8.1f %8.1f" ${spare_prefix}_$group {*}$centre]
    }
    close $out
    puts [format "spares: %d groups, %d cells, %.0f um2, worst distance %.1f um" \
        [dict size $centres] $spare_cells $spare_area $worst]
}
