# ==============================================================================
# floorplan_variant.tcl: DEF copy with pins, die or a port buffer changed
# ==============================================================================

source flow/settings.tcl

foreach name {DEF COPY} {
    if {![info exists env($name)]} {
        puts stderr "floorplan_variant: $name is not set"
        exit 2
    }
}
set pins      [expr {[info exists env(PINS)] ? $env(PINS) : ""}]
set along     [expr {[info exists env(ALONG)] ? $env(ALONG) : 0}]
set grow_rows [expr {[info exists env(GROW_ROWS)] ? $env(GROW_ROWS) : 0}]
set port_move [expr {[info exists env(MOVE_PORT_BUFFER)] ? $env(MOVE_PORT_BUFFER) : ""}]
if {$pins eq "" && $grow_rows == 0 && $port_move eq ""} {
    puts stderr "floorplan_variant: none of PINS with ALONG, GROW_ROWS or MOVE_PORT_BUFFER is set"
    exit 2
}

read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lefs {
    read_lef $view
}
read_def $env(DEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
file mkdir [file dirname $env(COPY)]

# Each pin of the port is made again with its boxes shifted.
proc shift_pins {bterm dx dy} {
    foreach pin [$bterm getBPins] {
        set status [$pin getPlacementStatus]
        set boxes [lmap box [$pin getBoxes] {
            list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            odb::dbBox_create $pin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
        }
        $pin setPlacementStatus $status
    }
}

proc side {bterm die} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

# ------------------------------------------------------------------------------
# Pins moved along their side
# ------------------------------------------------------------------------------

# Up the west and east edges, toward east on the north and south edges
if {$pins ne ""} {
    set step  [expr {round($along * $dbu)}]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {![regexp $pins [$bterm getName]] || ![llength [$bterm getBPins]]} continue
        switch -- [side $bterm $die] {
            west - east   { shift_pins $bterm 0 $step }
            north - south { shift_pins $bterm $step 0 }
            default       { puts stderr "floorplan_variant: [$bterm getName] is on no edge"; exit 2 }
        }
        incr moved
    }
    if {!$moved} {
        puts stderr "floorplan_variant: no placed pin matches $pins"
        exit 2
    }
    puts "floorplan_variant: $moved pins matching $pins moved $along um along their edge"
}

# ------------------------------------------------------------------------------
# Die grown at the north
# ------------------------------------------------------------------------------

# The north pins move up with the edge, and a settings file beside the copy
# gives the new die as die_size.
if {$grow_rows != 0} {
    set step [expr {$grow_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    foreach bterm [$block getBTerms] {
        if {[llength [$bterm getBPins]] && [side $bterm $die] eq "north"} { shift_pins $bterm 0 $step }
    }
    set grown [odb::Rect]
    $grown init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $step}]
    $block setDieArea $grown
    set size [format "%.2f %.2f" [expr {[$grown dx] / double($dbu)}] [expr {[$grown dy] / double($dbu)}]]
    set out [open [file rootname $env(COPY)]_settings.tcl w]
    puts $out "set die_size {$size}"
    close $out
    puts "floorplan_variant: die grown by $grow_rows rows to $size um"
}

# ------------------------------------------------------------------------------
# Port buffer moved into the core
# ------------------------------------------------------------------------------

# The buffer on the named port's net moves 200 um toward the die's centre
# along x, or along y for a pin on the north or south edge.
if {$port_move ne ""} {
    set bterm [$block findBTerm $port_move]
    if {$bterm eq "NULL"} { puts stderr "floorplan_variant: no port $port_move"; exit 2 }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} { puts stderr "floorplan_variant: $port_move has no single port buffer"; exit 2 }
    set buffer [[lindex $iterms 0] getInst]
    lassign [$buffer getLocation] x y
    set step [expr {round(200.0 * $dbu)}]
    switch -- [side $bterm $die] {
        west  { set x [expr {$x + $step}] }
        east  { set x [expr {$x - $step}] }
        north { set y [expr {$y - $step}] }
        south { set y [expr {$y + $step}] }
        default { puts stderr "floorplan_variant: $port_move is on no edge"; exit 2 }
    }
    $buffer setPlacementStatus PLACED
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    puts "floorplan_variant: buffer [$buffer getName] of $port_move moved 200 um into the core"
}

write_def $env(COPY)
exit 0
