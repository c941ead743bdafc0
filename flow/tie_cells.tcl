# ==============================================================================
# tie_cells.tcl: one tie cell for a few nearby tied inputs
# ==============================================================================

# Synthesis leaves a few tie cells, one of them holding the reset pins of
# every register without a reset (about 15,000). Each tie net is split into
# nets of at most tie_loads inputs whose pins lie within tie_reach um
# (Manhattan) of the group's first pin, each with its own tie cell at their
# centre, so that no tie net needs a
# buffer and the route stage's guard has none to strengthen. The split is
# made after the first placement and again after repair, which joins tie
# nets whose loads a neighbour could serve.
source flow/macro_plan.tcl

set tie_loads 8
set tie_reach 25.0

proc make_macro_tie {block master pin level when index group y} {
    set name tie_${level}_${when}_$index
    set cell [odb::dbInst_create $block $master $name]
    set tied [odb::dbNet_create $block ${name}_net]
    [$cell findITerm $pin] connect $tied
    set sx 0
    foreach member $group {
        [lindex $member 2] connect $tied
        incr sx [lindex $member 0]
    }
    $cell setLocation [expr {$sx / [llength $group]}] $y
    $cell setPlacementStatus PLACED

    # Repair would give each macro pin its own tie cell again, in the band.
    $tied setDoNotTouch 1
}

# A tie net that holds a macro pin belongs to a group along a macro edge.
proc holds_macro_pin {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

proc spread_tie_cells {when} {
    global tie_loads tie_reach
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set reach [expr {round($tie_reach * $dbu)}]

    set ties {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName] -> level]} {
            lappend ties [list $inst $level]
        }
    }

    # A buffer or inverter that a tie cell drives gives way to a tie cell of
    # its output's level, repeated down a chain.
    set queue $ties
    set ties {}
    set absorbed 0
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lappend ties $entry
        lassign $entry tie level
        set net [[$tie findITerm [expr {$level eq "hi" ? "L_HI" : "L_LO"}]] getNet]
        if {$net eq "NULL"} continue
        set stages {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [$inst isDoNotTouch]} continue
            if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
                lappend stages [list $inst $kind]
            }
        }
        foreach stage $stages {
            lassign $stage inst kind
            set output NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
            }
            set output_level [expr {$kind eq "buf" ? $level : ($level eq "hi" ? "lo" : "hi")}]
            lassign [$inst getLocation] x y
            odb::dbInst_destroy $inst
            incr absorbed
            if {$output eq "NULL"} continue
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tie$output_level] \
                tie_${output_level}_${when}_stage_$absorbed]
            [$cell findITerm [expr {$output_level eq "hi" ? "L_HI" : "L_LO"}]] connect $output
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            lappend queue [list $cell $output_level]
        }
    }

    # Inputs of every tie net of one level, pooled, by grid square of
    # tie_reach, each with its pin's centre
    set created 0
    set inputs 0
    foreach level {hi lo} {
        set master [[ord::get_db] findMaster sg13g2_tie$level]
        set pin    [expr {$level eq "hi" ? "L_HI" : "L_LO"}]
        set squares {}
        set loads {}
        set macro_pins {}
        foreach entry $ties {
            lassign $entry tie tie_level
            if {$tie_level ne $level} continue
            set net [[$tie findITerm $pin] getNet]
            if {$net ne "NULL"} { $net setDoNotTouch 0 }
            odb::dbInst_destroy $tie
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getInst] getPlacementStatus] eq "NONE"} {
                    error "tie_cells: [[$iterm getInst] getName] is not placed"
                }
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]

                # A macro's pin lies behind its keep-out, so it gets a tie
                # cell of its own, as repair would make it.
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    lappend macro_pins [list $x $y $iterm]
                    continue
                }
                dict lappend squares "[expr {$x / $reach}] [expr {$y / $reach}]" [llength $loads]
                lappend loads [list $x $y $iterm]
            }
            foreach iterm [$net getITerms] {
                $iterm disconnect
            }
            odb::dbNet_destroy $net
        }

        # A macro's tied pins share tie cells along its pin edge, up to
        # tie_loads pins within tie_reach of the group's first, each tie cell
        # at the group's centre on the far side of the keep-out, so that the
        # pin-access band in front of the edge holds no cell.
        set edges {}
        foreach member $macro_pins {
            lassign $member x y iterm
            set inst [$iterm getInst]
            set box  [$inst getBBox]
            set side [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? "south" : "north"}]
            dict lappend edges "[$inst getName] $side" $member
        }
        dict for {key members} $edges {
            lassign $key name side
            set inst [$block findInst $name]
            set box  [$inst getBBox]
            lassign [macro_halos [plain_name $inst] [$inst getOrient]] west south east north
            set y_tie [expr {$side eq "south" ? [$box yMin] - round(($south + 2.0) * $dbu) : [$box yMax] + round(($north + 2.0) * $dbu)}]
            set group {}
            foreach member [lsort -integer -index 0 $members] {
                if {[llength $group] == $tie_loads || ([llength $group] && [lindex $member 0] - [lindex $group 0 0] > $reach)} {
                    make_macro_tie $block $master $pin $level $when [incr created] $group $y_tie
                    incr inputs [llength $group]
                    set group {}
                }
                lappend group $member
            }
            if {[llength $group]} {
                make_macro_tie $block $master $pin $level $when [incr created] $group $y_tie
                incr inputs [llength $group]
            }
        }

        # Groups: from each free pin in order of y and x, its nearest free
        # pins within the reach, up to tie_loads in all.
        set order {}
        set index 0
        foreach load $loads {
            lappend order [list [lindex $load 0] [lindex $load 1] $index]
            incr index
        }
        set taken {}
        foreach seed [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
            lassign $seed x0 y0 first
            if {[dict exists $taken $first]} continue
            set near {}
            set gx [expr {$x0 / $reach}]
            set gy [expr {$y0 / $reach}]
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key "[expr {$gx + $dx}] [expr {$gy + $dy}]"
                    if {![dict exists $squares $key]} continue
                    foreach other [dict get $squares $key] {
                        if {$other == $first || [dict exists $taken $other]} continue
                        lassign [lindex $loads $other] x y
                        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                        if {$distance <= $reach} { lappend near [list $distance $other] }
                    }
                }
            }
            set group [list $first]
            foreach pair [lrange [lsort -integer -index 0 $near] 0 [expr {$tie_loads - 2}]] {
                lappend group [lindex $pair 1]
            }
            set sx 0
            set sy 0
            foreach member $group {
                dict set taken $member 1
                lassign [lindex $loads $member] x y
                incr sx $x
                incr sy $y
            }
            set name tie_${level}_${when}_[incr created]
            set cell [odb::dbInst_create $block $master $name]
            set tied [odb::dbNet_create $block ${name}_net]
            [$cell findITerm $pin] connect $tied
            foreach member $group {
                [lindex $loads $member 2] connect $tied
                incr inputs
            }
            $cell setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            $cell setPlacementStatus PLACED
        }
    }
    puts "tie_cells: $when, [llength $ties] tie cells replaced by $created, holding $inputs inputs; $absorbed buffers or inverters behind tie cells removed"
}

# After the last legalization: an input that its tie cell's move left
# farther than tie_reach moves to the nearest tie cell of its level that
# holds fewer than tie_loads inputs and lies within twice tie_reach, so no
# cell moves again. A tie cell left without inputs is removed.
proc reassign_far_ties {when} {
    global tie_loads tie_reach
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set reach [expr {round($tie_reach * $dbu)}]

    set ties {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName] -> level]} {
            lappend ties [list $inst $level]
        }
    }

    # Tie cells by level and grid square, with their free inputs
    set squares {}
    set free {}
    foreach entry $ties {
        lassign $entry tie level
        set net [[$tie findITerm [expr {$level eq "hi" ? "L_HI" : "L_LO"}]] getNet]
        set inputs 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr inputs }
            }
        }
        lassign [$tie getLocation] x y
        dict lappend squares "$level [expr {$x / $reach}] [expr {$y / $reach}]" $tie
        dict set free $tie [expr {$net ne "NULL" && [holds_macro_pin $net] ? 0 : $tie_loads - $inputs}]
    }

    set moved 0
    set kept_far 0
    set far_loads {}
    foreach entry $ties {
        lassign $entry tie level
        set pin [expr {$level eq "hi" ? "L_HI" : "L_LO"}]
        set net [[$tie findITerm $pin] getNet]
        if {$net eq "NULL" || [holds_macro_pin $net]} continue
        lassign [$tie getLocation] tx ty
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($x - $tx) + abs($y - $ty) <= $reach} continue
            set best ""
            set best_distance [expr {min(2 * $reach, abs($x - $tx) + abs($y - $ty))}]
            foreach dx {-2 -1 0 1 2} {
                foreach dy {-2 -1 0 1 2} {
                    set key "$level [expr {$x / $reach + $dx}] [expr {$y / $reach + $dy}]"
                    if {![dict exists $squares $key]} continue
                    foreach other [dict get $squares $key] {
                        if {$other eq $tie || [dict get $free $other] <= 0} continue
                        lassign [$other getLocation] ox oy
                        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
                        if {$distance < $best_distance} {
                            set best $other
                            set best_distance $distance
                        }
                    }
                }
            }
            if {$best eq ""} {
                incr kept_far
                lappend far_loads [list $iterm $level]
                continue
            }
            set target [[$best findITerm $pin] getNet]
            set fixed  [$net isDoNotTouch]
            $net setDoNotTouch 0
            $target setDoNotTouch 0
            $iterm disconnect
            $iterm connect $target
            $net setDoNotTouch $fixed
            $target setDoNotTouch $fixed
            dict incr free $best -1
            dict incr free $tie
            incr moved
        }
    }

    set removed 0
    foreach entry $ties {
        lassign $entry tie level
        set net [[$tie findITerm [expr {$level eq "hi" ? "L_HI" : "L_LO"}]] getNet]
        if {$net ne "NULL" && ![holds_macro_pin $net] && [dict get $free $tie] == $tie_loads} {
            $net setDoNotTouch 0
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr removed
        }
    }
    # An input still farther than tie_reach gets a tie cell of its own at its
    # cell, which the legalization that follows places beside it.
    set created 0
    set ::new_tie_cells {}
    foreach entry $far_loads {
        lassign $entry iterm level
        set pin  [expr {$level eq "hi" ? "L_HI" : "L_LO"}]
        set name tie_${level}_${when}_near_[incr created]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tie$level] $name]
        set tied [odb::dbNet_create $block ${name}_net]
        [$cell findITerm $pin] connect $tied
        set old [$iterm getNet]
        set fixed [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $fixed
        $iterm connect $tied
        $tied setDoNotTouch $fixed
        $cell setLocation {*}[[$iterm getInst] getLocation]
        $cell setPlacementStatus PLACED
        lappend ::new_tie_cells $cell
    }
    puts "tie_cells: $moved inputs moved to a nearer tie cell, $kept_far left where no nearer one had room, $created given a tie cell of their own, $removed tie cells removed"
    return $created
}
