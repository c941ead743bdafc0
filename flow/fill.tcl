# ==============================================================================
# fill.tcl: filler cells and floating metal fill
# ==============================================================================

source flow/common.tcl

set ::clock_tree_built 1
load_stage eco
set stage_name fill
file mkdir $build/fill

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Fill rules
# ------------------------------------------------------------------------------

# Tiles on each layer the block owns, in um: GDS layer, tile widths and
# heights, tried largest first, space between tiles, space to other metal and
# space to the outline. The kit allows 0.42 um from fill to metal, to other
# fill and to the outline on Metal1 to Metal5, and 3.0 um on TopMetal1, where
# its own fill script keeps 3.05 um. Metal1 to Metal4 keep 0.45 um, six grid
# steps above the kit's least space, with tiles down to 1 um square, so that
# they reach between the pin stubs and wires of the cell rows. Metal5 gets
# the larger tiles only, since over the macros it has nothing but the grid
# straps, and the kit's global maximum there is 60%. TopMetal2 is the SoC's
# and gets none.
set fill_tiles {
    Metal1    {8   {5.0 2.0 1.0} {2.0 1.0 1.0} 0.5  0.45 0.5}
    Metal2    {10  {5.0 2.0 1.0} {2.0 1.0 1.0} 0.5  0.45 0.5}
    Metal3    {30  {5.0 2.0 1.0} {2.0 1.0 1.0} 0.5  0.45 0.5}
    Metal4    {50  {5.0 2.0 1.0} {2.0 1.0 1.0} 0.5  0.45 0.5}
    Metal5    {67  {2.0}         {5.0}         1.2  1.0  0.5}
    TopMetal1 {126 {5.0}         {5.0}         3.05 3.05 3.05}
}

set rules_file $build/fill/fill_rules.json
set out [open $rules_file w]
set entries {}
dict for {layer tile} $fill_tiles {
    lassign $tile gds widths heights space_fill space_metal space_outline
    lappend entries [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": %s, "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
        $layer $gds $layer $space_outline [join $widths {, }] [join $heights {, }] $space_fill $space_metal]
}
puts $out "{\"layers\": {[join $entries {, }]}}"
close $out

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

density_fill -rules $rules_file -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# ------------------------------------------------------------------------------
# Fill kept off cells, macros and clock wires
# ------------------------------------------------------------------------------

# The fill command keeps its spaces to wires, pins and the supply grid, but
# not to cells, macros and the outline. Metal1 fill is taken off the rows,
# which cells and filler cells hold from end to end, and Metal1 to Metal4 fill off the
# macros, whose views block those layers, each by fill_cell_space. Fill on
# every layer keeps clock_fill_space from the clock wires of that layer
# (specification, floorplan section).
set fill_cell_space  1.0
set clock_fill_space 1.5
set bin              [expr {round(50.0 * $dbu)}]

# Forbidden boxes by layer, in grid squares of bin
proc forbid {layer x0 y0 x1 y1} {
    global forbidden bin
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            lappend forbidden($layer,$bx,$by) [list $x0 $y0 $x1 $y1]
        }
    }
}

proc forbid_boxes {layers boxes space} {
    foreach layer $layers {
        foreach box $boxes {
            forbid $layer [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]
        }
    }
}

proc overlaps_forbidden {layer rect} {
    global forbidden bin
    set x0 [$rect xMin]
    set y0 [$rect yMin]
    set x1 [$rect xMax]
    set y1 [$rect yMax]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {![info exists forbidden($layer,$bx,$by)]} continue
            foreach other $forbidden($layer,$bx,$by) {
                lassign $other ox0 oy0 ox1 oy1
                if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { return 1 }
            }
        }
    }
    return 0
}

set cell_space [expr {round($fill_cell_space * $dbu)}]
set row_boxes {}
foreach row [$block getRows] {
    lappend row_boxes [$row getBBox]
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
forbid_boxes Metal1 $row_boxes $cell_space
forbid_boxes {Metal1 Metal2 Metal3 Metal4} $macro_boxes $cell_space

set clock_space [expr {round($clock_fill_space * $dbu)}]
set clock_nets  0
set shape       [odb::dbShape]
set shapes      [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    incr clock_nets
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        forbid [[$shape getTechLayer] getName] \
            [expr {[$shape xMin] - $clock_space}] [expr {[$shape yMin] - $clock_space}] \
            [expr {[$shape xMax] + $clock_space}] [expr {[$shape yMax] + $clock_space}]
    }
}

# The fill command places tiles nearer the outline than its rule asks, so
# every tile also keeps its layer's outline space here.
proc within_outline {layer rect} {
    global fill_tiles die dbu
    set space [expr {round([lindex [dict get $fill_tiles $layer] 5] * $dbu)}]
    expr {[$rect xMin] - [$die xMin] >= $space && [$rect yMin] - [$die yMin] >= $space
          && [$die xMax] - [$rect xMax] >= $space && [$die yMax] - [$rect yMax] >= $space}
}

set kept    [dict create]
set removed [dict create]
set area    [dict create]
dict for {layer tile} $fill_tiles {
    dict set kept    $layer 0
    dict set removed $layer 0
    dict set area    $layer 0.0
}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect  [$fill getRect]
    if {![within_outline $layer $rect] || [overlaps_forbidden $layer $rect]} {
        odb::dbFill_destroy $fill
        dict incr removed $layer
    } else {
        dict incr kept $layer
        dict set area $layer [expr {[dict get $area $layer] + double([$rect dx]) * [$rect dy]}]
    }
}

# ------------------------------------------------------------------------------
# Report and database
# ------------------------------------------------------------------------------

set die_area [expr {double([$die dx]) * [$die dy]}]
set out [open $build/fill/fill.rpt w]
puts $out [format "%-10s %9s %9s %9s" layer tiles removed "fill %"]
dict for {layer tile} $fill_tiles {
    puts $out [format "%-10s %9d %9d %9.2f" $layer [dict get $kept $layer] [dict get $removed $layer] \
        [expr {100.0 * [dict get $area $layer] / $die_area}]]
}
puts $out "clock nets kept $clock_fill_space um from fill: $clock_nets"
close $out
puts [read [open $build/fill/fill.rpt]]

save_stage fill
