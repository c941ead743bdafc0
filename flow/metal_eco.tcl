# ==============================================================================
# metal_eco.tcl: release 2.1 logic joined to spare cells
# ==============================================================================

source flow/common.tcl
source eco/settings.tcl

set out $build/metal_eco
file mkdir $out
read_layouts
read_def $eco_base_def
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "metal_eco: no cell $name" }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Named net, checked against the master of its driver
proc joined_net {name master} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "metal_eco: no net $name" }
    set source [driver $net]
    if {$source eq "" || [[[$source getInst] getMaster] getName] ne $master} {
        error "metal_eco: net $name is not driven by a $master"
    }
    return $net
}

# Other nets' Metal2 over each spare group, from their wires. A via onto a
# spare pin needs its Metal2 pad clear of them.
proc group_blockers {} {
    global spare_pattern
    set margin 2000
    set areas {}
    foreach inst [$::block getInsts] {
        if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} continue
        lassign [bbox_of $inst] x0 y0 x1 y1
        if {[dict exists $areas $group]} {
            lassign [dict get $areas $group] a0 b0 a1 b1
            set x0 [expr {min($x0, $a0)}]
            set y0 [expr {min($y0, $b0)}]
            set x1 [expr {max($x1, $a1)}]
            set y1 [expr {max($y1, $b1)}]
        }
        dict set areas $group [list $x0 $y0 $x1 $y1]
    }
    set blockers {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set tie [expr {[regexp {^spare_\d+_tie} [$net getName]] ? 1 : 0}]
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set layers [lmap box [[expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] getBoxes] {[$box getTechLayer] getName}]
                if {"Metal2" ni $layers} continue
            } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
                continue
            }
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            dict for {group area} $areas {
                lassign $area x0 y0 x1 y1
                if {[lindex $box 0] <= $x1 + $margin && [lindex $box 2] >= $x0 - $margin
                    && [lindex $box 1] <= $y1 + $margin && [lindex $box 3] >= $y0 - $margin} {
                    dict lappend blockers $group [list {*}$box [expr {$tie ? [$net getName] : ""}]]
                }
            }
        }
    }
    return $blockers
}

proc bbox_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A pin is open where a Via1 on a Metal2 track fits on its Metal1 with its
# Metal2 pad (0.20 by 0.39 um, upright) at Metal2 spacing (0.21 um) from
# every blocker. A tie wire that lands on a pin being used is cut back, so
# it blocks none.
proc pin_open {iterm boxes} {
    set keep_x   310
    set keep_y   405
    set inset    95
    set step     50
    set pitch    480
    set pin_net  [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] ne "Metal1"} continue
        set first [expr {(([$rect xMin] + $inset + $pitch - 1) / $pitch) * $pitch}]
        for {set x $first} {$x <= [$rect xMax] - $inset} {incr x $pitch} {
            for {set y [expr {[$rect yMin] + $inset}]} {$y <= [$rect yMax] - $inset} {incr y $step} {
                set free 1
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1 tie
                    if {$tie ne "" && $tie eq $pin_net} continue
                    if {$x > $x0 - $keep_x && $x < $x1 + $keep_x && $y > $y0 - $keep_y && $y < $y1 + $keep_y} {
                        set free 0
                        break
                    }
                }
                if {$free} { return 1 }
            }
        }
    }
    return 0
}

# Spare group nearest a point whose pins for the given cells are all open.
# A cell given as a|b is the first of those whose pins are open. Returns the
# group and the cells picked.
proc nearest_group {point exclude pins} {
    set candidates {}
    foreach inst [$::block getInsts] {
        if {![regexp {^(spare_\d+)_flop_0$} [$inst getName] -> group]} continue
        if {$group in $exclude} continue
        lappend candidates [list [distance [centre $inst] $point] $group]
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        set group [lindex $candidate 1]
        set boxes [expr {[dict exists $::blockers $group] ? [dict get $::blockers $group] : {}}]
        set closed {}
        set picked {}
        foreach {choices names} $pins {
            set shut {}
            foreach cell [split $choices |] {
                set inst [inst_of ${group}_$cell]
                set shut {}
                foreach name $names {
                    if {![pin_open [$inst findITerm $name] $boxes]} { lappend shut $cell/$name }
                }
                if {![llength $shut]} {
                    lappend picked $cell
                    break
                }
            }
            lappend closed {*}$shut
        }
        if {![llength $closed]} { return [list $group $picked] }
        puts "metal_eco: $group passed over, Metal2 over [join $closed {, }]"
    }
    error "metal_eco: no spare group with open pins"
}

# First buffer or inverter up a clock or reset tree that is not one
proc tree_root {iterm} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set source [driver $net]
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return [$inst getName] }
        set iterm [$inst findITerm A]
    }
    return ""
}

# Clock port behind a clock pin, through buffers, inverters, the clock muxes
# (input A0) and clock gates (input CLK)
proc clock_port {iterm} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set source [driver $net]
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_mux2_*  { set iterm [$inst findITerm A0] }
            sg13g2_slgcp_* -
            sg13g2_lgcp_*  { set iterm [$inst findITerm CLK] }
            sg13g2_buf_*   -
            sg13g2_inv_*   { set iterm [$inst findITerm A] }
            default        { return "" }
        }
    }
    return ""
}

# Loads of a net, and the room left under the kit's fanout limit
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc room {net} {
    return [expr {$::max_fanout - [loads $net]}]
}

# Every unused spare input is tied. A used one leaves its tie net first.
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal_eco: no pin $pin on [$inst getName]" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set tie [driver $old]
        if {$tie eq "" || ![regexp {^sg13g2_tie(hi|lo)$} [[[$tie getInst] getMaster] getName]]} {
            error "metal_eco: [$inst getName]/$pin is not tied"
        }
        $iterm disconnect
        if {[$old getName] ni $::tie_nets} { lappend ::tie_nets [$old getName] }
        lappend ::departed([$old getName]) $iterm
    }
    $iterm connect $net
    lappend ::changes [list [$inst getName] $pin [$net getName]]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::new_nets $name
    return $net
}

proc um {dbu_value} {
    return [format "%.1f" [expr {double($dbu_value) / $::dbu}]]
}

set changes  {}
set new_nets {}
set tie_nets {}
set stubs    {}
set spares   {}

# ------------------------------------------------------------------------------
# Nets joined
# ------------------------------------------------------------------------------

foreach {role name master} $eco_joined {
    set joined($role) [joined_net $name $master]
}

set desc_loads {}
foreach iterm [$joined(desc_bit_26) getITerms] {
    if {[$iterm isInputSignal]} { lappend desc_loads $iterm }
}
if {[llength $desc_loads] != 4} { error "metal_eco: desc_data\[26\] has [llength $desc_loads] loads, not 4" }

# ------------------------------------------------------------------------------
# Spare groups by query
# ------------------------------------------------------------------------------

# The bit-26 gate stands among the four descriptor entries' load gates.
set sum_x 0
set sum_y 0
foreach iterm $desc_loads {
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
}
set desc_point [list [expr {$sum_x / 4}] [expr {$sum_y / 4}]]
set blockers [group_blockers]
lassign [nearest_group $desc_point {} {inv_0|inv_1 {A Y} and_or_0 {A1 A2 B1 X}}] desc_group desc_cells

# The next-state group between header_write, host_flush and the bit-26 gate
set points [list [centre [[driver $joined(header_write_n)] getInst]] \
                 [centre [[driver $joined(host_flush)] getInst]] \
                 [centre [inst_of ${desc_group}_and_or_0]]]
set sum_x 0
set sum_y 0
foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
}
set next_point [list [expr {$sum_x / 3}] [expr {$sum_y / 3}]]
lassign [nearest_group $next_point [list $desc_group] \
    {nor2_0 {A B Y} inv_0 {A Y} and_or_0 {A1 A2 B1 X} mux2_0 {A0 A1 S X} flop_0 {D CLK RESET_B Q}}] next_group

# The repeater nearest the port's pin
set port_term [$block findBTerm $eco_port]
if {$port_term eq "NULL"} { error "metal_eco: no port $eco_port" }
set port_box [$port_term getBBox]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set port_group [lindex [nearest_group $port_point [list $desc_group $next_group] {buf_0 {A X}}] 0]

puts "metal_eco: groups next $next_group, bit 26 $desc_group, repeater $port_group"
foreach {found named} [list $next_group $eco_next_group $desc_group $eco_desc_group $port_group $eco_port_group] {
    if {$found ne $named} { error "metal_eco: query picked $found where the settings name $named" }
}
lassign [lindex $eco_scan_cells 0] - scan_mux - scan_flop
if {$scan_mux ne "${next_group}_mux2_0" || $scan_flop ne "${next_group}_flop_0"} {
    error "metal_eco: scan cell $scan_mux, $scan_flop is not the next-state group's"
}

foreach name {nor2_0 inv_0 and_or_0 mux2_0 flop_0} {
    set cell($name) [inst_of ${next_group}_$name]
}
set cell(desc_inv)    [inst_of ${desc_group}_[lindex $desc_cells 0]]
set cell(desc_and_or) [inst_of ${desc_group}_and_or_0]
set cell(repeater)    [inst_of ${port_group}_buf_0]

set used [lsort [lmap name [array names cell] {$cell($name) getName}]]
if {$used ne [lsort $eco_cells]} {
    error "metal_eco: cells used $used, settings name [lsort $eco_cells]"
}

# Spares are dont_touch against the flow's repairs; the used ones are opened
# for their new pins and closed again at the end.
foreach name [array names cell] {
    $cell($name) setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Clock, reset and scan chain of the new flop
# ------------------------------------------------------------------------------

set flop_point [centre $cell(flop_0)]

# A clock leaf and reset net of the sequencer's own: from the flop nearest
# the new one whose clock and reset come from the same roots as the
# sequencer state register's, with no clock gate of its own.
set state_flop ""
foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_sequencer\.state\\?\[0\\?\]} [$inst getName]]} { set state_flop $inst }
}
if {$state_flop eq ""} { error "metal_eco: no sequencer state register" }
set clock_root [tree_root [$state_flop findITerm CLK]]
set reset_root [tree_root [$state_flop findITerm RESET_B]]

set best_distance 1e18
foreach inst [$block getInsts] {
    if {[regexp $spare_pattern [$inst getName]]} continue
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm RESET_B] eq "NULL"} continue
    if {[tree_root [$inst findITerm CLK]] ne $clock_root} continue
    if {[tree_root [$inst findITerm RESET_B]] ne $reset_root} continue
    if {[room [[$inst findITerm CLK] getNet]] < 1 || [room [[$inst findITerm RESET_B] getNet]] < 1} continue
    set d [distance [centre $inst] $flop_point]
    if {$d < $best_distance} {
        set clock_flop $inst
        set best_distance $d
    }
}
set clock_net [[$clock_flop findITerm CLK] getNet]
set reset_net [[$clock_flop findITerm RESET_B] getNet]
puts "metal_eco: clock and reset from [$clock_flop getName] ([um $best_distance] um), root $clock_root, reset root $reset_root"

# The new flop goes into the core_clk chain ahead of the chain flop nearest
# it, whose scan input it then drives.
set best_distance 1e18
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
    if {[clock_port [$inst findITerm CLK]] ne "core_clk"} continue
    set scan_input [$inst findITerm SCD]
    if {[$scan_input getNet] eq "NULL"} continue
    if {[room [$scan_input getNet]] < 1 || [room [[$inst findITerm SCE] getNet]] < 1} continue
    set d [distance [centre $inst] $flop_point]
    if {$d < $best_distance} {
        set chain_flop $inst
        set best_distance $d
    }
}
set chain_input [$chain_flop findITerm SCD]
set chain_net   [$chain_input getNet]
set scan_enable [[$chain_flop findITerm SCE] getNet]
puts "metal_eco: chain flop [$chain_flop getName] ([um $best_distance] um), scan input net [$chain_net getName], scan_en net [$scan_enable getName]"

# Pins of the nets that the change splits, before it
foreach net [list $joined(desc_bit_26) $chain_net [$port_term getNet]] {
    set before([$net getName]) [concat [$net getITerms] [$net getBTerms]]
}

# ------------------------------------------------------------------------------
# tables_applied
# ------------------------------------------------------------------------------

# next = copy_enable | host_flush | tables_applied & !header_write
#   nor2_0    !(copy_enable | host_flush)
#   inv_0     copy_enable | host_flush
#   and_or_0  tables_applied & !header_write | inv_0
#   mux2_0    scan_en ? chain input : next
#   flop_0    tables_applied

set copy_best 1e18
foreach inst [$block getInsts] {
    if {![regexp $eco_copy_gate [$inst getName]]} continue
    if {[room [[$inst findITerm GATE] getNet]] < 1} continue
    set d [distance [centre $inst] [centre $cell(nor2_0)]]
    if {$d < $copy_best} {
        set copy_gate $inst
        set copy_best $d
    }
}
set joined(copy_enable) [[$copy_gate findITerm GATE] getNet]
puts "metal_eco: copy_enable from [$copy_gate getName] net [$joined(copy_enable) getName]"

set tables_applied [new_net eco_tables_applied]
set set_n          [new_net eco_tables_set_n]
set set_term       [new_net eco_tables_set]
set header_write   [new_net eco_header_write]
set next_state     [new_net eco_tables_next]
set flop_input     [new_net eco_tables_d]
set desc_bit       [new_net eco_desc_bit_26]

join_pin $cell(nor2_0)   A  $joined(copy_enable)
join_pin $cell(nor2_0)   B  $joined(host_flush)
[$cell(nor2_0) findITerm Y] connect $set_n
join_pin $cell(inv_0)    A  $set_n
[$cell(inv_0) findITerm Y] connect $set_term
join_pin $cell(and_or_0) A1 $tables_applied
join_pin $cell(and_or_0) A2 $joined(header_write_n)
join_pin $cell(and_or_0) B1 $set_term
[$cell(and_or_0) findITerm X] connect $next_state
join_pin $cell(mux2_0)   A0 $next_state
join_pin $cell(mux2_0)   S  $scan_enable
[$cell(mux2_0) findITerm X] connect $flop_input
join_pin $cell(flop_0)   D  $flop_input
join_pin $cell(flop_0)   CLK $clock_net
join_pin $cell(flop_0)   RESET_B $reset_net
[$cell(flop_0) findITerm Q] connect $tables_applied

# Scan: the chain's net now feeds the mux, and the new flop the chain flop.
# The kit's dfrbp has Q_N too, which stays open.
join_pin $cell(mux2_0)   A1 $chain_net
$chain_input disconnect
$chain_input connect $tables_applied
lappend changes [list [$chain_flop getName] SCD [$tables_applied getName]]

# ------------------------------------------------------------------------------
# desc_data[26]
# ------------------------------------------------------------------------------

# desc_data[26] | header_write & tables_applied into the four entries, with
# header_write from the group's own inverter
foreach iterm $desc_loads {
    $iterm disconnect
    $iterm connect $desc_bit
    lappend changes [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$desc_bit getName]]
}
join_pin $cell(desc_and_or) A1 $tables_applied
join_pin $cell(desc_inv)    A  $joined(header_write_n)
[$cell(desc_inv) findITerm Y] connect $header_write
join_pin $cell(desc_and_or) A2 $header_write
join_pin $cell(desc_and_or) B1 $joined(desc_bit_26)
[$cell(desc_and_or) findITerm X] connect $desc_bit

# ------------------------------------------------------------------------------
# scan_out[15] repeater
# ------------------------------------------------------------------------------

# The port keeps its net, which the repeater now drives; the port buffer's
# side of the wire moves to a new net in the DEF step, and the short end at
# the pin goes with the cut via.
set port_net  [$port_term getNet]
set port_touch [$port_net isDoNotTouch]
$port_net setDoNotTouch 0
set port_far  [new_net eco_scan_out_15_far]
set port_buffer [driver $port_net]
$port_buffer disconnect
$port_buffer connect $port_far
lappend changes [list [[$port_buffer getInst] getName] [[$port_buffer getMTerm] getName] [$port_far getName]]
join_pin $cell(repeater) A $port_far
[$cell(repeater) findITerm X] connect $port_net
$port_net  setDoNotTouch $port_touch
$port_far  setDoNotTouch $port_touch

foreach name [array names cell] {
    $cell($name) setDoNotTouch 1
}

# No net past the kit's fanout limit
foreach name [array names cell] {
    foreach iterm [$cell($name) getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[loads $net] > $max_fanout} { error "metal_eco: net [$net getName] has [loads $net] loads" }
    }
}

# ------------------------------------------------------------------------------
# Routing jobs
# ------------------------------------------------------------------------------

# Three kinds of job. A net that the ECO splits keeps the part of its wires
# that joins the pins it keeps, and the rest goes. A net that gains a load
# keeps its wires and gets a stub from the new pin to its nearest old pin or
# to the end left at a cut. New nets are routed whole.
proc terminal {object} {
    if {[string match *_p_odb__dbBTerm $object]} { return PIN/[$object getName] }
    return [[$object getInst] getName]/[[$object getMTerm] getName]
}

proc nearest_of {iterms point} {
    set best ""
    set best_distance 1e18
    foreach iterm $iterms {
        set d [distance [centre [$iterm getInst]] $point]
        if {$d < $best_distance} {
            set best $iterm
            set best_distance $d
        }
    }
    return $best
}

set jobs  {}
set cuts  {}
set whole {}

set anchor ANCHOR/Metal3/[lindex $eco_port_cut 1]/[lindex $eco_port_cut 2]
lappend jobs [list break $eco_port {*}$eco_port_cut]
lappend cuts [list $eco_port [$port_far getName] [terminal $port_buffer] $anchor]

lappend cuts [list [$joined(desc_bit_26) getName] [$desc_bit getName] {*}[lmap iterm $desc_loads {terminal $iterm}]]

set chain_kept [lsearch -all -inline -not -exact [$chain_net getITerms] [$cell(mux2_0) findITerm A1]]
lappend cuts [list [$chain_net getName] [$chain_net getName] {*}[lmap iterm $chain_kept {terminal $iterm}]]

# A tie net keeps the wires to the pins still tied. Where they pass over a
# pin that left, the DEF step routes it whole instead.
foreach name $tie_nets {
    set net [$block findNet $name]
    lappend cuts [list $name $name {*}[lmap iterm [$net getITerms] {terminal $iterm}]]
    set before($name) [concat [$net getITerms] $departed($name)]
}

foreach cut $cuts {
    lappend jobs [list cut {*}$cut]
}

foreach name [concat $new_nets [list [$joined(desc_bit_26) getName] [$port_net getName]]] {
    if {$name in [list [$port_far getName] [$desc_bit getName]]} continue
    lappend jobs [list whole $name]
    lappend whole $name
}

set new_pins [list [$cell(nor2_0) getName] [$cell(and_or_0) getName] [$cell(desc_inv) getName] \
                   [$cell(mux2_0) getName] [$cell(flop_0) getName]]
foreach {role net load} [list \
        copy_enable  $joined(copy_enable)  [$cell(nor2_0) findITerm A] \
        host_flush   $joined(host_flush)   [$cell(nor2_0) findITerm B] \
        header_write $joined(header_write_n) [$cell(and_or_0) findITerm A2] \
        header_write $joined(header_write_n) [$cell(desc_inv) findITerm A] \
        scan_enable  $scan_enable          [$cell(mux2_0) findITerm S] \
        clock        $clock_net            [$cell(flop_0) findITerm CLK] \
        reset        $reset_net            [$cell(flop_0) findITerm RESET_B] \
        chain        $chain_net            [$cell(mux2_0) findITerm A1] \
        desc_bit     $desc_bit             [$cell(desc_and_or) findITerm X]] {
    set others {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] ni $new_pins} { lappend others $iterm }
    }
    set target [nearest_of $others [centre [$load getInst]]]
    lappend stubs [list [$net getName] [[$load getInst] getName] [[$load getMTerm] getName] \
        [terminal $target] [expr {$role eq "clock" ? "clock" : "signal"}]]
}
lappend stubs [list [$port_far getName] [$cell(repeater) getName] A $anchor signal]
foreach stub $stubs {
    lappend jobs [list stub {*}$stub]
}

# Shapes of every pin that a cut's kept wires must not touch: the pins that
# left the net, and those that joined it or the net taking the wires
proc pin_shapes {object} {
    set shapes {}
    if {[string match *_p_odb__dbBTerm $object]} {
        foreach bpin [$object getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    } else {
        foreach geometry [$object getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $shapes
}

foreach cut $cuts {
    set old   [lindex $cut 0]
    set owner [$block findNet [lindex $cut 1]]
    set kept  [lrange $cut 2 end]
    set seen  {}
    foreach object [concat $before($old) [[$block findNet $old] getITerms] [[$block findNet $old] getBTerms] \
                           [$owner getITerms] [$owner getBTerms]] {
        set name [terminal $object]
        if {$name in $kept || $name in $seen} continue
        lappend seen $name
        foreach shape [pin_shapes $object] {
            lappend jobs [list left $name {*}$shape $old]
        }
    }
}

# Wire widths and via boxes, for the shapes of the wires kept
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend jobs [list width [$layer getName] [$layer getWidth]] }
}
foreach via [concat [[[ord::get_db] getTech] getVias] [$block getVias]] {
    foreach box [$via getBoxes] {
        lappend jobs [list via [$via getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Pin shapes of every pin that a cut keeps
foreach cut $cuts {
    foreach name [lrange $cut 2 end] {
        if {[string match ANCHOR/* $name]} continue
        set owner [$block findNet [lindex $cut 1]]
        foreach iterm [$owner getITerms] {
            if {[terminal $iterm] ne $name} continue
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                lappend jobs [list pin $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$owner getName]]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report [open $out/eco_connect.rpt w]
puts $report "Spare cells used, with the distance along x plus y to the nearest pin that each joins (um)"
foreach name [lsort [array names cell]] {
    set inst $cell($name)
    set nearest 1e18
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set d [distance [centre $inst] [centre [$other getInst]]]
            if {$d < $nearest} { set nearest $d }
        }
        foreach bterm [$net getBTerms] {
            lassign [bbox_of $bterm] x0 y0 x1 y1
            set d [distance [centre $inst] [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
            if {$d < $nearest} { set nearest $d }
        }
    }
    lassign [centre $inst] x y
    puts $report [format "  %-22s %-16s %8s %8s %8s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [um $nearest]]
}
puts $report "\nPins changed"
foreach change $changes {
    puts $report "  [join $change {  }]"
}
puts $report "\nNets routed whole"
foreach name $whole { puts $report "  $name" }
puts $report "\nWires split: net, net taking the part, pins it joins"
foreach cut $cuts { puts $report "  [join $cut {  }]" }
puts $report "\nStubs: net, new pin, nearest old pin (the route joins the net's wire nearest the new pin)"
foreach stub $stubs { puts $report "  [join $stub {  }]" }
close $report

set file [open $out/eco_jobs.txt w]
foreach job $jobs {
    puts $file [join $job "\t"]
}
close $file

write_def $out/connected.def
