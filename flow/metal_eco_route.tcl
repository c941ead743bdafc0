# ==============================================================================
# metal_eco_route.tcl: the ECO's nets routed with every other wire held
# ==============================================================================

source flow/common.tcl
source eco/settings.tcl

set out $build/metal_eco
set eco_whole {}
set eco_stubs {}
set jobs [open $out/eco_jobs.txt r]
while {[gets $jobs line] >= 0} {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        stub  { lappend eco_stubs [lrange $fields 1 end] }
    }
}
close $jobs
set file [open $out/eco_whole.txt r]
set eco_whole [split [string trim [read $file]] "\n"]
close $file

# The router moves neighbours of the nets that it routes, whatever their wire
# type. So this scratch session holds only the ECO's nets: every other wire
# becomes an obstruction, its net is removed, and the routes are copied into
# the full layout afterwards.
read_layouts
read_def $out/trimmed.def
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------------------
# Stub nets
# ------------------------------------------------------------------------------

proc touches {box other {margin 0}} {
    lassign $box x0 y0 x1 y1
    lassign $other a0 b0 a1 b1
    return [expr {$x0 <= $a1 + $margin && $a0 <= $x1 + $margin && $y0 <= $b1 + $margin && $b0 <= $y1 + $margin}]
}

proc bbox_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A net that only gains loads is routed as a stub net of its new pins and the
# nearest old pin. Its wires next to that pin stay out of the obstructions,
# being the same net.
set stub_nets {}
set open_boxes {}
set index 0
foreach stub $eco_stubs {
    lassign $stub name inst pin target kind
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal_eco_route: no net $name" }
    if {![dict exists $stub_nets $name]} {
        set stub_net [odb::dbNet_create $block eco_stub_$index]
        $stub_net setSigType [expr {$kind eq "clock" ? "CLOCK" : "SIGNAL"}]
        dict set stub_nets $name [$stub_net getName]
        incr index
        set new_target 1
    } else {
        set stub_net [$block findNet [dict get $stub_nets $name]]
        set new_target 0
    }

    set load [[$block findInst $inst] findITerm $pin]
    $load disconnect
    $load connect $stub_net
    if {!$new_target} continue

    # A net that keeps its wires is joined on them, at the wire nearest the
    # new pin on a layer that the stub may use: the kit's pins are hard to
    # reach under the held wires, a wire on Metal2 or above is not.
    if {![string match ANCHOR/* $target] && ![string match PIN/* $target]} {
        set layers {Metal2 Metal3}
        set point [bbox_of $load]
        set px [expr {([lindex $point 0] + [lindex $point 2]) / 2}]
        set py [expr {([lindex $point 1] + [lindex $point 3]) / 2}]
        set best ""
        set best_distance 1e18
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set shape_iterator [odb::dbWireShapeItr]
            set wire_shape [odb::dbShape]
            $shape_iterator begin $wire
            while {[$shape_iterator next $wire_shape]} {
                # A patch is no node of the wire, so extraction would not see
                # a stub joined on it.
                if {[$shape_iterator isPatch]} continue
                if {[$wire_shape isVia] || [[$wire_shape getTechLayer] getName] ni $layers} continue
                set x0 [$wire_shape xMin]
                set y0 [$wire_shape yMin]
                set x1 [$wire_shape xMax]
                set y1 [$wire_shape yMax]
                if {$x1 - $x0 < 200 || $y1 - $y0 < 200} continue
                set cx [expr {min(max($px, $x0 + 100), $x1 - 100)}]
                set cy [expr {min(max($py, $y0 + 100), $y1 - 100)}]
                set d [expr {abs($cx - $px) + abs($cy - $py)}]
                if {$d < $best_distance} {
                    set best_distance $d
                    set best [list [[$wire_shape getTechLayer] getName] $cx $cy]
                }
            }
        }
        if {$best ne ""} {
            set target ANCHOR/[join $best /]
            puts "metal_eco_route: $name joined on its wire at $best, [expr {$best_distance / 1000.0}] um from the new pin"
        }
    }

    if {[string match ANCHOR/* $target]} {
        # The end that a cut left: a pin of the stub net on that wire
        lassign [split $target /] - layer_name x y
        set box [list [expr {$x - 100}] [expr {$y - 100}] [expr {$x + 100}] [expr {$y + 100}]]
        set anchor [odb::dbBTerm_create $stub_net eco_anchor_$index]
        $anchor setIoType INOUT
        set anchor_pin [odb::dbBPin_create $anchor]
        odb::dbBox_create $anchor_pin [$tech findLayer $layer_name] {*}$box
        $anchor_pin setPlacementStatus FIRM
        lappend open_boxes $name $box
    } elseif {[string match PIN/* $target]} {
        set bterm [$block findBTerm [string range $target 4 end]]
        $bterm disconnect
        $bterm connect $stub_net
        lappend open_boxes $name [bbox_of $bterm]
    } else {
        set split [string last / $target]
        set other [[$block findInst [string range $target 0 [expr {$split - 1}]]] findITerm [string range $target [expr {$split + 1}] end]]
        $other disconnect
        $other connect $stub_net
        lappend open_boxes $name [bbox_of [$other getInst]]
    }
}

# ------------------------------------------------------------------------------
# Held wires as obstructions
# ------------------------------------------------------------------------------

proc obstruct {layer box} {
    lassign $box x0 y0 x1 y1
    odb::dbObstruction_create $::block $layer $x0 $y0 $x1 $y1
}

# Boxes of a via shape on every layer
proc via_boxes {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    set origin_box [$via getBBox]
    set dx [expr {[$shape xMin] - [$origin_box xMin]}]
    set dy [expr {[$shape yMin] - [$origin_box yMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] \
            [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]]
    }
    return $boxes
}

set keep [concat $eco_whole [dict values $stub_nets]]

# Only wires near the ECO's nets become obstructions: each net's pins, widened
# by the window margin. The routes are checked to stay inside afterwards.
set margin [expr {round($eco_window * [$block getDefUnits])}]
set windows {}
foreach name $keep {
    set net [$block findNet $name]
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [bbox_of [$iterm getInst]] }
    foreach bterm [$net getBTerms] { lappend boxes [bbox_of $bterm] }
    if {![llength $boxes]} continue
    lassign [lindex $boxes 0] x0 y0 x1 y1
    foreach box $boxes {
        lassign $box a0 b0 a1 b1
        set x0 [expr {min($x0, $a0)}]
        set y0 [expr {min($y0, $b0)}]
        set x1 [expr {max($x1, $a1)}]
        set y1 [expr {max($y1, $b1)}]
    }
    lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc in_windows {box} {
    foreach window $::windows {
        if {[touches $box $window]} { return 1 }
    }
    return 0
}
set held 0
set shapes 0
set opened 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || $name in $keep} continue
    set open {}
    foreach {owner box} $open_boxes {
        if {$owner eq $name} { lappend open $box }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set pieces [via_boxes $shape]
                set outline [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                set outline [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                set pieces [list [list [$shape getTechLayer] $outline]]
            }
            set skip 0
            foreach box $open {
                if {[touches $outline $box 2000]} { set skip 1 }
            }
            if {$skip} {
                incr opened
                continue
            }
            if {![in_windows $outline]} continue
            foreach piece $pieces {
                obstruct {*}$piece
                incr shapes
            }
        }
    }
    odb::dbNet_destroy $net
    incr held
}
puts "metal_eco_route: $held nets held as $shapes obstructions, $opened shapes left open beside stub pins"

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

set_routing_layers -signal $eco_signal_layers -clock $eco_clock_layers
global_route -verbose
lassign $eco_route_layers bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $out/route_drc.rpt -verbose 1

# Every routed shape inside the windows, where the held wires are seen
set outside 0
foreach name $keep {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set inside 0
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[lindex $box 0] >= $x0 && [lindex $box 1] >= $y0 && [lindex $box 2] <= $x1 && [lindex $box 3] <= $y1} { set inside 1 }
        }
        if {!$inside} {
            puts "metal_eco_route: $name has a shape outside the windows at $box"
            incr outside
        }
    }
}
if {$outside} { error "metal_eco_route: $outside routed shapes outside the windows" }

write_def $out/routed_nets.def
set report [open $out/route_nets.rpt w]
foreach name $keep {
    set net [$block findNet $name]
    set wire [$net getWire]
    puts $report [format "%-28s %8.1f um" $name [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDefUnits])}]]
}
foreach {net stub} $stub_nets {
    puts $report "stub $stub joins $net"
}
close $report
