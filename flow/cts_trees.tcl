# ==============================================================================
# cts_trees.tcl: clock tree construction and balancing by placement
# ==============================================================================

# A sink is a list {x y iterm cap}: the pin's place in microns, the odb pin
# and its input capacitance in fF. Tree buffers are named after their place
# in the tree: a digit for each branch, r for each repeater.

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

proc tree_um {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc tree_dbu {value} {
    expr {round($value * [[ord::get_db_block] getDefUnits])}
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [tree_um [expr {([$box xMin] + [$box xMax]) / 2}]] [tree_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    set count [llength $items]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc spans {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Macros with their halos, as {x0 y0 x1 y1} in microns
proc macro_boxes {halo} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[tree_um [$box xMin]] - $halo}] [expr {[tree_um [$box yMin]] - $halo}] \
            [expr {[tree_um [$box xMax]] + $halo}] [expr {[tree_um [$box yMax]] + $halo}]]
    }
    return $boxes
}

# A point inside a macro's halo moves to the nearest edge of that halo. The
# legalizer would otherwise put the buffer wherever the rows have room.
proc clear_of_macros {point} {
    global tree_macros
    lassign $point x y
    foreach box $tree_macros {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] move x y
    }
    list $x $y
}

# A point at most step microns from one point towards another, along x
# first, or along y first where that keeps clear of the macros.
proc step_towards {from to step} {
    foreach axis {0 1} {
        set point [step_along $from $to $step $axis]
        if {[clear_of_macros $point] eq $point} { return $point }
    }
    step_along $from $to $step 0
}

proc step_along {from to step axis} {
    set other [expr {1 - $axis}]
    set point $from
    set delta [expr {[lindex $to $axis] - [lindex $from $axis]}]
    if {abs($delta) >= $step} {
        lset point $axis [expr {[lindex $from $axis] + ($delta > 0 ? $step : -$step)}]
        return $point
    }
    lset point $axis [lindex $to $axis]
    set left  [expr {$step - abs($delta)}]
    set delta [expr {[lindex $to $other] - [lindex $from $other]}]
    if {abs($delta) <= $left} { return $to }
    lset point $other [expr {[lindex $from $other] + ($delta > 0 ? $left : -$left)}]
    return $point
}

# Splits into 2^levels groups: at the widest gap between sinks along x or
# y, if one is wider than tree_gap, else at the median across the longer
# side.
proc bisect {items levels} {
    global tree_gap
    if {$levels == 0 || [llength $items] < 2} { return [list $items] }
    lassign [spans $items] span_x span_y
    set axis  [expr {$span_x >= $span_y ? 0 : 1}]
    set count [llength $items]
    set cut   [expr {($count + 1) / 2}]
    set widest $tree_gap
    foreach side {0 1} {
        set sorted [lsort -real -index $side $items]
        for {set index 1} {$index < $count} {incr index} {
            set gap [expr {[lindex $sorted $index $side] - [lindex $sorted [expr {$index - 1}] $side]}]
            if {$gap > $widest} {
                set widest $gap
                set axis $side
                set cut $index
            }
        }
    }
    set sorted [lsort -real -index $axis $items]
    concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] [expr {$levels - 1}]] \
        [bisect [lrange $sorted $cut end] [expr {$levels - 1}]]
}

# ------------------------------------------------------------------------------
# Construction
# ------------------------------------------------------------------------------

proc input_cap {cell} {
    global tree_input_caps
    dict get $tree_input_caps $cell
}

# One buffer at point driving the given sinks, sized by the load of a star
# of wires; returns its input as a sink.
proc tree_node {name point items} {
    global tree_cells tree_wire_cap tree_built
    set point [clear_of_macros $point]
    set load 0.0
    foreach item $items {
        set load [expr {$load + $tree_wire_cap * [distance $point $item] + [lindex $item 3]}]
    }
    foreach {limit cell} $tree_cells {
        if {$load <= $limit} break
    }
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $buffer setLocation [tree_dbu [lindex $point 0]] [tree_dbu [lindex $point 1]]
    $buffer setPlacementStatus PLACED
    # A net never shares its driver's name: in the netlist a wire and a cell
    # of one name clash.
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach item $items {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
    }
    lappend tree_built $buffer
    list {*}$point [$buffer findITerm A] [input_cap $cell]
}

# The node of a group of sinks below a buffer that stands at from, or at the
# given point; returns its input. Up to tree_leaf sinks close together
# make a leaf. A group that lies farther off than tree_step is reached by evenly
# spaced repeaters, unless it spans more than tree_wide, in which case it
# branches where it is, into 2^tree_wide_levels groups at most. A branch
# splits into up to 2^most groups, or right above the leaves into as many
# as it needs, up to eight.
proc tree_level {prefix items from most {at {}}} {
    global tree_step tree_wide tree_wide_levels tree_gap tree_leaf
    set count  [llength $items]
    set centre [centroid $items]
    set here   $centre
    if {[llength $at]} {
        set here   $at
        set centre $at
    } elseif {[distance $from $centre] > $tree_step} {
        set far  [distance $from $centre]
        set here [step_towards $from $centre [expr {$far / ceil($far / $tree_step)}]]
    }
    set span [tcl::mathop::+ {*}[spans $items]]
    if {$count <= $tree_leaf && $here eq $centre && ($count == 1 || $span <= 2 * $tree_gap)} {
        return [tree_node $prefix $here $items]
    }

    set wide [expr {$span > $tree_wide}]
    if {$here ne $centre && !$wide} {
        return [tree_node $prefix $here [list [tree_level ${prefix}r $items $here $most]]]
    }

    set leaves [expr {int(ceil($count / double($tree_leaf)))}]
    set levels $most
    if {$leaves <= 8} {
        set levels [expr {max(1, int(ceil(log($leaves) / log(2) - 1e-9)))}]
    }
    if {$wide} { set levels [expr {min($levels, $tree_wide_levels)}] }
    set inputs {}
    set index 0
    foreach group [bisect $items $levels] {
        lappend inputs [tree_level ${prefix}_$index $group $here $most]
        incr index
    }
    tree_node $prefix $here $inputs
}

# Loads of a net other than the given pins, as sinks
proc net_sinks {net {skip {}}} {
    global tree_sink_cap
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || $iterm in $skip} continue
        lappend sinks [list {*}[pin_point $iterm] $iterm $tree_sink_cap]
    }
    return $sinks
}

# A tree for the given sinks whose first branch stands at point; returns
# its input, not yet connected.
proc build_tree {prefix sinks point most} {
    foreach item $sinks { [lindex $item 2] disconnect }
    tree_level $prefix $sinks $point $most $point
}

# ------------------------------------------------------------------------------
# Register group gates
# ------------------------------------------------------------------------------

# Clock gates other than the root gate
proc group_gates {root_gate} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] || $inst eq $root_gate} continue
        lappend gates $inst
    }
    return $gates
}

# Moves a gate to the centre of the flops that it drives.
proc centre_gate {gate} {
    set sinks [net_sinks [output_net $gate]]
    if {![llength $sinks]} { error "cts: gate [$gate getName] drives nothing" }
    lassign [clear_of_macros [centroid $sinks]] x y
    set master [$gate getMaster]
    set status [$gate getPlacementStatus]
    $gate setPlacementStatus PLACED
    $gate setLocation [expr {[tree_dbu $x] - [$master getWidth] / 2}] [expr {[tree_dbu $y] - [$master getHeight] / 2}]
    if {$status eq "FIRM"} { $gate setPlacementStatus FIRM }
}

# Farthest gated flop from its gate, in um
proc gate_reach {gates} {
    set reach 0.0
    foreach gate $gates {
        set from [inst_point $gate]
        foreach item [net_sinks [output_net $gate]] {
            set reach [expr {max($reach, [distance $from $item])}]
        }
    }
    return $reach
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

# Latest arrival at every register and macro clock pin, by plain name
proc sink_arrivals {} {
    set times {}
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set value [get_property $pin arrival_max_rise]
            if {![string is double -strict $value] || abs($value) > 1e6} continue
            set name [string map {\\ {}} [get_full_name $pin]]
            if {![dict exists $times $name] || [dict get $times $name] < $value} {
                dict set times $name $value
            }
        }
    }
    return $times
}

# Earliest and latest sink below each tree cell, in tree_spans
proc subtree_span {inst times} {
    global tree_spans tree_members
    set early 1e9
    set late -1e9
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $tree_members [$load getName]]} {
            lassign [subtree_span $load $times] first last
        } else {
            set key [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"]
            if {![dict exists $times $key]} continue
            set first [dict get $times $key]
            set last  $first
        }
        set early [expr {min($early, $first)}]
        set late  [expr {max($late, $last)}]
    }
    dict set tree_spans [$inst getName] [list $early $late]
    list $early $late
}

# Delays a subtree whose sinks all come before the window by whole pad
# buffers at its input, to the nearest pad and as far as its latest sink
# allows; then its branches. The pad next to the subtree's buffer takes
# tree_pad_delay_16 ahead of a buf_16 and tree_pad_delay otherwise, and
# each further pad tree_pad_delay.
proc pad_subtree {inst low high shift} {
    global tree_spans tree_members tree_pad_cell tree_pad_delay tree_pad_delay_16 tree_padded tree_pad_count
    lassign [dict get $tree_spans [$inst getName]] early late
    set first $tree_pad_delay
    if {[[$inst getMaster] getName] eq "sg13g2_buf_16"} { set first $tree_pad_delay_16 }
    set need  [expr {$low - $early - $shift}]
    set space [expr {$high - $late - $shift}]
    set short [expr {$need < $first / 2.0 ? 0 : 1 + round(($need - $first) / $tree_pad_delay)}]
    set room  [expr {$space < $first ? 0 : 1 + int(floor(($space - $first) / $tree_pad_delay))}]
    set count [expr {max(0, min($short, $room))}]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set count 0 }

    set block [ord::get_db_block]
    set box   [$inst getBBox]
    set kept  [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    for {set index 0} {$index < $count} {incr index} {
        set name "[$inst getName]_pad[incr tree_pad_count]"
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $tree_pad_cell] $name]
        $pad setLocation [$box xMin] [$box yMin]
        $pad setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$pad findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $net
        [$pad findITerm X] connect $net
        lappend tree_padded $pad
    }
    $inst setDoNotTouch $kept

    if {$count > 0} {
        set shift [expr {$shift + $first + ($count - 1) * $tree_pad_delay}]
    }
    foreach iterm [[output_net $inst] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isOutputSignal] && [dict exists $tree_members [$load getName]]} {
            pad_subtree $load $low $high $shift
        }
    }
}

# Pads the trees below the given roots into the window from low to high;
# members are the tree's buffers and gates.
proc balance_trees {roots members low high} {
    global tree_spans tree_members tree_padded tree_pad_count
    if {![info exists tree_pad_count]} { set tree_pad_count 0 }
    set tree_spans {}
    set tree_members {}
    set tree_padded {}
    foreach inst $members { dict set tree_members [$inst getName] 1 }
    set times [sink_arrivals]
    foreach root $roots {
        subtree_span $root $times
        pad_subtree $root $low $high 0.0
    }
    return $tree_padded
}

# Buffers of the core_clk tree whose every sink comes within tree_tail ns of
# the latest take the next larger tree cell. Such subtrees are small groups
# far from the rest, whose repeaters set the top of the window.
proc speed_tail {members} {
    global tree_spans tree_members tree_tail tree_cells
    set block [ord::get_db_block]
    set tree_spans {}
    set tree_members {}
    foreach inst $members { dict set tree_members [$inst getName] 1 }
    set times [sink_arrivals]
    lassign [subtree_span [$block findInst core_trunk] $times] early late
    set sizes [lmap {limit cell} $tree_cells { set cell }]
    set faster 0
    dict for {name span} $tree_spans {
        if {[lindex $span 0] < $late - $tree_tail} continue
        set inst [$block findInst $name]
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$index < 0 || $index == [llength $sizes] - 1} continue
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        incr faster
    }
    return $faster
}

# The core_clk tree into the window that ends at top, the others into the
# same window less tree_side_drop
proc balance_all {members top} {
    global tree_balance tree_side_drop
    set block [ord::get_db_block]
    set core  [list [$block findInst core_trunk]]
    set sides [lmap name {fe_clock_root host_clock_root} { $block findInst $name }]
    set pads  [balance_trees $core $members [expr {$top - $tree_balance}] $top]
    set top   [expr {$top - $tree_side_drop}]
    concat $pads [balance_trees $sides $members [expr {$top - $tree_balance}] $top]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Moves each sink that stands over tree_reach um from its leaf onto the
# nearest leaf of the same tree that has room, since timing repair moves
# registers after the trees are built, some across a macro. A leaf that
# still spans over twice tree_reach gets the strongest cell of the trees.
proc rehook_sinks {buffers gates} {
    global tree_reach tree_cells max_fanout
    set members {}
    foreach inst [concat $buffers $gates] { dict set members [$inst getName] 1 }
    set leaves {}
    foreach inst $buffers {
        foreach iterm [[output_net $inst] getITerms] {
            if {![$iterm isOutputSignal] && ![dict exists $members [[$iterm getInst] getName]]} {
                regexp {^[a-z]+_[a-z]+} [$inst getName] tree
                dict lappend leaves $tree $inst
                break
            }
        }
    }
    set moved 0
    dict for {tree group} $leaves {
        foreach leaf $group {
            set net [output_net $leaf]
            set from [inst_point $leaf]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || [dict exists $members [[$iterm getInst] getName]]} continue
                set point [pin_point $iterm]
                set far [distance $from $point]
                if {$far <= $tree_reach} continue
                set best {}
                foreach other $group {
                    if {[llength [[output_net $other] getITerms]] > $max_fanout} continue
                    set near [distance [inst_point $other] $point]
                    if {$near < $far} {
                        set far $near
                        set best $other
                    }
                }
                if {$best eq {}} continue
                $iterm disconnect
                $iterm connect [output_net $best]
                incr moved
            }
        }
    }
    set strongest [[ord::get_db] findMaster [lindex $tree_cells end]]
    dict for {tree group} $leaves {
        foreach leaf $group {
            set points [lmap iterm [[output_net $leaf] getITerms] { pin_point $iterm }]
            if {[tcl::mathop::+ {*}[spans $points]] <= 2 * $tree_reach} continue
            $leaf setDoNotTouch 0
            $leaf swapMaster $strongest
            $leaf setDoNotTouch 1
        }
    }
    return $moved
}

proc inst_point {inst} {
    set box [$inst getBBox]
    list [tree_um [expr {([$box xMin] + [$box xMax]) / 2}]] [tree_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Legalizes new and resized tree cells, which are fixed again after.
proc legalize_trees {buffers} {
    foreach inst $buffers { $inst setPlacementStatus PLACED }
    legalize "trees"
    foreach inst $buffers { $inst setPlacementStatus FIRM }
}
