# ==============================================================================
# check_floorplan.tcl: floorplan and scan targets of bayard_bf
# ==============================================================================

source flow/settings.tcl
source flow/macro_plan.tcl
source flow/spares.tcl
source scripts/scan_trace.tcl

# A negative case may set other settings, such as die_size
if {[info exists env(SETTINGS_OVERRIDE)] && $env(SETTINGS_OVERRIDE) ne ""} {
    source $env(SETTINGS_OVERRIDE)
}

set chain_count       16
# 22,400 core flops over fourteen chains, with one chain each for fe and host
set chain_max_flops   1650
set clock_pins        {core_clk fe_clk host_clk scan_clk}
set clock_pin_span    50.0
set forbidden_layer   TopMetal2

# Routing tracks of the pin layers: Metal2 across the north edge, Metal3 up
# the west and east edges. A group's centre stays within two tracks of its
# anchor between the macros.
set track_across      0.48
set track_up          0.42
set anchor_tracks     2

# Farthest a logic cell may stand from a spare group's centre, along x plus y
# (integration notes, section 12)
set spare_reach_limit 250.0

# Farthest a port's buffer may stand from its pin, along x plus y from the
# pin's centre to the buffer pin on the port's net, and farthest a tie cell
# from the standard-cell inputs it holds (specification, section 8)
set port_buffer_reach 50.0
set tie_reach_limit   50.0

# Rows that the strip between an output FIFO macro and the outer bank whose
# pins face it must hold, for that bank's capture flops
set strip_min_rows    10

# Synchronizer first stages stay plain flops: the meta_q stages of the data
# synchronizers and the first stage of each reset synchronizer.
set scan_exempt {(meta_q|_reset[./]stage_q)(\[\d+\])*(\$\S*)?$}

set eb_macro   RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_macro RM_IHPSG13_1P_2048x64_c2_bm_bist

set rows {}
proc record {figure value target pass} {
    global rows
    lappend rows [list $figure $value $target [expr {$pass ? "ok" : "MISS"}]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

# Box in um of the one macro whose name matches the pattern
proc macro_box {macros pattern dbu} {
    set found {}
    foreach inst $macros {
        if {[regexp $pattern [plain_name $inst]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "[llength $found] macros match $pattern" }
    box_um [[lindex $found 0] getBBox] $dbu
}

proc box_um {box dbu} {
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# Standard-cell area of a DEF's components in um2, and its die as
# {x0 y0 x1 y1} in dbu, read as text so that a second layout needs no second
# database. Macros and fill cells are not counted.
proc def_cell_area {file db} {
    set in [open $file r]
    set units ""
    set die {}
    set declared -1
    set listed 0
    set area 0.0
    set section ""
    while {[gets $in line] >= 0} {
        if {$section eq ""} {
            if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units]} continue
            if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x0 y0 x1 y1]} {
                set die [list $x0 $y0 $x1 $y1]
                continue
            }
            if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} { set section components }
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} break
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                close $in
                error "$file: component $name of $master_name has no LEF view"
            }
            incr listed
            if {[$master isBlock] || [$master isFiller]} continue
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units) / $units}]
        } elseif {![regexp {^\s*(\+.*)?$} $line]} {
            close $in
            error "$file: unparsed line in COMPONENTS: [string range $line 0 79]"
        }
    }
    close $in
    if {$units eq "" || ![llength $die]} { error "$file: no UNITS or DIEAREA before COMPONENTS" }
    if {$declared < 0} { error "$file: no COMPONENTS section" }
    if {$listed != $declared} { error "$file: $listed of $declared components read" }
    list $area $die $units
}

proc check_main {} {
    global env tech_lef cell_lef sram_lefs die_size aspect_ratio \
        fifo_pattern pin_channel bank_gap eb_w eb_h bank_w bank_h site_w row_h eb_macro bank_macro \
        signal_layers scan_chains chain_count chain_max_flops clock_pins clock_pin_span forbidden_layer \
        scan_exempt spare_pattern spare_reach_limit strip_min_rows port_buffer_reach tie_reach_limit synth_area core_margin margin_y \
        track_across track_up anchor_tracks eco_misses

    # --------------------------------------------------------------------------
    # Inputs
    # --------------------------------------------------------------------------

    foreach name {DEF NETLIST} {
        if {![info exists env($name)]} { error "$name is not set" }
        if {![file readable $env($name)]} { error "cannot read $name $env($name)" }
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach view $sram_lefs {
        read_lef $view
    }
    read_def $env(DEF)
    if {[info exists env(ECO_SETTINGS)] && $env(ECO_SETTINGS) ne ""} {
        eco_read $env(ECO_SETTINGS)
    }

    set db    [ord::get_db]
    set tech  [$db getTech]
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]

    # The core is the database's own, the extent of the rows.
    set die  [box_um [$block getDieArea] $dbu]
    set core [box_um [$block getCoreArea] $dbu]
    lassign $die  die_x0 die_y0 die_x1 die_y1
    lassign $core core_x0 core_y0 core_x1 core_y1
    set die_w  [expr {$die_x1 - $die_x0}]
    set die_h  [expr {$die_y1 - $die_y0}]
    set core_w [expr {$core_x1 - $core_x0}]
    set core_h [expr {$core_y1 - $core_y0}]
    if {$die_w <= 0 || $core_w <= 0} { error "no die or core area in $env(DEF)" }

    # --------------------------------------------------------------------------
    # Outline
    # --------------------------------------------------------------------------

    set die_box [$block getDieArea]
    lassign $die_size want_w want_h
    record die_um [format "%.2f x %.2f" $die_w $die_h] [format "%.2f x %.2f" $want_w $want_h] \
        [expr {[$die_box dx] == round($want_w * $dbu) && [$die_box dy] == round($want_h * $dbu)}]
    record core_um [format "%.2f x %.2f" $core_w $core_h] "" 1
    set aspect [expr {$die_w / $die_h}]
    record aspect_ratio [format "%.3f" $aspect] [format "<= %.2f" $aspect_ratio] \
        [expr {$aspect <= $aspect_ratio + 1e-9}]

    # --------------------------------------------------------------------------
    # Macros and keep-outs
    # --------------------------------------------------------------------------

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }

    # The plan is taken for its patterns and orientations, at the DEF's core.
    foreach {variable master_name} [list eb $eb_macro bank $bank_macro] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "no LEF view of $master_name" }
        set ${variable}_w [expr {[$master getWidth] / double($dbu)}]
        set ${variable}_h [expr {[$master getHeight] / double($dbu)}]
    }
    set site   [[lindex [$block getRows] 0] getSite]
    set site_w [expr {[$site getWidth] / double($dbu)}]
    set row_h  [expr {[$site getHeight] / double($dbu)}]
    set plan   [macro_plan $core_x0 $core_y0 $core_x1 $core_y1]
    record macros [llength $macros] [expr {[llength $plan] / 6}] [expr {[llength $macros] == [llength $plan] / 6}]

    # Each found macro as {label orient box keep-out}
    set placed {}
    foreach {pattern x y orient w h} $plan {
        set found {}
        foreach inst $macros {
            if {[regexp $pattern [plain_name $inst]]} { lappend found $inst }
        }
        set label [regsub -all {\[\./\]} [string trimright $pattern {$}] .]
        if {[llength $found] != 1} {
            record "$label" "[llength $found] found" "one" 0
            continue
        }
        set inst [lindex $found 0]
        set box [box_um [$inst getBBox] $dbu]
        lassign $box x0 y0 x1 y1
        set overhang [expr {max(0.0, $core_x0 - $x0, $core_y0 - $y0, $x1 - $core_x1, $y1 - $core_y1)}]
        if {$overhang < 0.001} { set overhang 0.0 }
        set located [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
        set actual [$inst getOrient]
        set where [expr {$overhang > 0.0 ? [format "%.2f um outside core" $overhang] : "inside core"}]
        record "$label" "$actual, $where" "$orient, inside core" \
            [expr {$located && $overhang == 0.0 && $actual eq $orient}]
        if {[catch {macro_keepout [plain_name $inst] $actual $box} keepout]} {
            record "keep-out $label" $keepout "" 0
            continue
        }
        lappend placed [list $label $actual $box $keepout]
    }

    # Standard cells in any keep-out, counted once a macro
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
        set box [box_um [$inst getBBox] $dbu]
        foreach macro $placed {
            if {[overlap $box [lindex $macro 3]] > 0.0} {
                dict incr intruders [lindex $macro 0]
            }
        }
    }
    foreach macro $placed {
        set label [lindex $macro 0]
        if {[dict exists $intruders $label]} {
            record "keep-out $label" "[dict get $intruders $label] cells" "0 cells" 0
        }
    }
    set count [expr {[dict size $intruders] ? [::tcl::mathop::+ {*}[dict values $intruders]] : 0}]
    record keepout_cells $count "0 in keep-outs" [expr {$count == 0}]

    # --------------------------------------------------------------------------
    # Strips between the output FIFO and the banks
    # --------------------------------------------------------------------------

    # Each FIFO macro's pinless edge, the one with the smaller keep-out, faces
    # the pin edge of the nearest macro across it, an outer bank in the plan.
    # R0 has the pins to the south and MX to the north. A strip's row counts
    # where the row lies wholly between the two keep-outs and covers the
    # FIFO's x span within the core.
    set row_spans {}
    foreach row [$block getRows] {
        dict lappend row_spans [[$row getBBox] yMin] [list [[$row getBBox] xMin] [[$row getBBox] xMax]]
    }
    set row_dbu [$site getHeight]
    set planned_fifos 0
    foreach {pattern x y orient w h} $plan {
        if {[regexp $fifo_pattern [regsub -all {\[\./\]} [string trimright $pattern {$}] .]]} { incr planned_fifos }
    }
    set fifos 0
    foreach fifo $placed {
        lassign $fifo label orient box keepout
        if {![regexp $fifo_pattern $label]} continue
        incr fifos
        lassign $box fx0 fy0 fx1 fy1
        lassign [macro_halos $label $orient] west south east north
        set side [expr {$north < $south ? "north" : "south"}]
        set facing {}
        set gap 1e9
        foreach other $placed {
            lassign $other other_label other_orient other_box
            lassign $other_box ox0 oy0 ox1 oy1
            if {$other_label eq $label || $ox1 <= $fx0 || $ox0 >= $fx1} continue
            set distance [expr {$side eq "north" ? $oy0 - $fy1 : $fy0 - $oy1}]
            if {$distance >= 0 && $distance < $gap} {
                set gap $distance
                set facing $other
            }
        }
        if {![llength $facing]} {
            record "strip_rows $label" "no macro to the $side" ">= $strip_min_rows" 0
            continue
        }
        lassign $facing bank_label bank_orient bank_box bank_keepout
        set pins [expr {$bank_orient eq "R0" ? "south" : $bank_orient eq "MX" ? "north" : "none"}]
        if {$pins ne [expr {$side eq "north" ? "south" : "north"}]} {
            record "strip_rows $label" "$bank_label in $bank_orient, pins not facing" ">= $strip_min_rows" 0
            continue
        }
        if {$side eq "north"} {
            set strip_y0 [lindex $keepout 3]
            set strip_y1 [lindex $bank_keepout 1]
        } else {
            set strip_y0 [lindex $bank_keepout 3]
            set strip_y1 [lindex $keepout 1]
        }
        set x0 [expr {round(max($fx0, $core_x0) * $dbu)}]
        set x1 [expr {round(min($fx1, $core_x1) * $dbu)}]
        set count 0
        dict for {y spans} $row_spans {
            if {$y < round($strip_y0 * $dbu) || $y + $row_dbu > round($strip_y1 * $dbu)} continue
            set reach $x0
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span sx0 sx1
                if {$sx0 <= $reach} { set reach [expr {max($reach, $sx1)}] }
            }
            if {$reach >= $x1} { incr count }
        }
        record "strip_rows $label" [format "%d in y %.2f to %.2f" $count $strip_y0 $strip_y1] \
            ">= $strip_min_rows" [expr {$count >= $strip_min_rows}]
        record "  facing macro" "$bank_label, $bank_orient" "" 1
    }
    record fifo_strips $fifos $planned_fifos [expr {$planned_fifos > 0 && $fifos == $planned_fifos}]

    # --------------------------------------------------------------------------
    # Starting utilization
    # --------------------------------------------------------------------------

    # Standard-cell area of the synthesized netlist, counted from its instance
    # lines, over the core less the macros and their keep-outs clipped to it.
    set counts {}
    set file [open $env(NETLIST) r]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(} $line -> master]} {
            dict incr counts $master
        }
    }
    close $file
    if {![dict size $counts]} { error "no cell instances read from $env(NETLIST)" }
    set cell_area 0.0
    set synth_cells 0
    dict for {name count} $counts {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "netlist cell $name has no LEF view" }
        if {[$master isBlock]} continue
        set cell_area [expr {$cell_area + $count * [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        incr synth_cells $count
    }

    set clipped {}
    foreach macro $placed {
        lassign $macro label orient box
        lappend clipped [macro_keepout $label $orient $box $core]
    }
    set blocked   [boxes_area $clipped]
    set free_area [expr {$core_w * $core_h - $blocked}]
    set start_util [expr {$cell_area / $free_area}]
    record synth_cells $synth_cells "" 1
    record synth_cell_area_um2 [format "%.0f" $cell_area] "" 1
    record keepout_area_um2 [format "%.0f" $blocked] "" 1
    record free_core_area_um2 [format "%.0f" $free_area] "" 1
    record start_utilization_pct [format "%.2f" [expr {100.0 * $start_util}]] "recorded" 1

    # Recorded only: the place stage's cells, with the split gates, scan flops,
    # spares and port buffers, and the cells of the DEF given, over the same
    # free core.
    if {[info exists env(PLACE_DEF)] && $env(PLACE_DEF) ne ""} {
        set place_def $env(PLACE_DEF)
    } else {
        set place_def [file join [file dirname [file dirname $env(DEF)]] place bayard_bf.def]
    }
    if {![file readable $place_def]} { error "cannot read the place stage's DEF $place_def" }
    lassign [def_cell_area $place_def $db] place_area place_die place_units
    set scale [expr {double($dbu) / $place_units}]
    set place_die [lmap value $place_die {expr {round($value * $scale)}}]
    set own_die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
    if {$place_die ne $own_die} {
        record place_def_die "differs" "equal to the DEF's" 0
    }
    record place_start_utilization_pct [format "%.2f" [expr {100.0 * $place_area / $free_area}]] "recorded" 1

    set layout_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set layout_area [expr {$layout_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    record layout_fill_pct [format "%.2f" [expr {100.0 * $layout_area / $free_area}]] "recorded" 1

    # --------------------------------------------------------------------------
    # Pins
    # --------------------------------------------------------------------------

    lassign [split $signal_layers -] bottom_name top_name
    set top_layer [$tech findLayer $top_name]
    if {$top_layer eq "NULL"} { error "no layer $top_name in the technology" }
    set top_level [$top_layer getRoutingLevel]

    set misplaced {}
    set high_pins {}
    set clock_x {}
    set north_x {}
    set group_along {}
    set edge_count {west 0 east 0 north 0 south 0}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $forbidden_layer} { lappend high_pins "$name on $forbidden_layer" }
                }
            }
            continue
        }
        switch -regexp $name {
            {^(core|fe|host|scan)_clk$} -
            {_rst_n$} -
            {^core_(clk_on|busy)$} -
            {^scan_}  { set wanted north }
            {^fe_}    { set wanted west }
            {^host_}  { set wanted east }
            default   { set wanted "no edge" }
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend misplaced "$name (no pin)"
            continue
        }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] > $top_level || [$layer getName] eq $forbidden_layer} {
                    lappend high_pins "$name on [$layer getName]"
                }
            }
            lassign [box_um [$pin getBBox] $dbu] x0 y0 x1 y1
            set edge inside
            if {$x0 <= $die_x0 + 1e-6} { set edge west }
            if {$x1 >= $die_x1 - 1e-6} { set edge east }
            if {$y1 >= $die_y1 - 1e-6} { set edge north }
            if {$y0 <= $die_y0 + 1e-6} { set edge south }
            if {$edge ne "inside"} { dict incr edge_count $edge }
            if {$edge ne $wanted} { lappend misplaced "$name ($edge)" }
            if {$name in $clock_pins} { lappend clock_x [expr {($x0 + $x1) / 2}] }
            if {$edge eq "north"} { lappend north_x $x0 $x1 }
            if {$wanted eq "west"} {
                dict lappend group_along fe [expr {($y0 + $y1) / 2}]
            } elseif {$wanted eq "east"} {
                dict lappend group_along host [expr {($y0 + $y1) / 2}]
            } elseif {$wanted eq "north" && ![regexp {^scan_(in|out)\[} $name]} {
                dict lappend group_along north [expr {($x0 + $x1) / 2}]
            }
        }
    }
    record pins_west [dict get $edge_count west] "fe_*" 1
    record pins_east [dict get $edge_count east] "host_*" 1
    record pins_north [dict get $edge_count north] "clocks, resets, status, scan" 1
    record pins_misplaced [llength $misplaced] 0 [expr {![llength $misplaced]}]
    foreach item [lrange $misplaced 0 9] {
        record "  pin" $item "" 0
    }
    record pins_above_$top_name [llength $high_pins] 0 [expr {![llength $high_pins]}]

    # The four clock pins stand together
    if {[llength $clock_x] != [llength $clock_pins]} {
        record clock_pins "[llength $clock_x] of [llength $clock_pins]" "all north" 0
    } else {
        set span [expr {[::tcl::mathfunc::max {*}$clock_x] - [::tcl::mathfunc::min {*}$clock_x]}]
        record clock_pin_span_um [format "%.1f" $span] "<= $clock_pin_span" [expr {$span <= $clock_pin_span}]
    }

    # Each group centred where its logic meets the edge, from the macros in
    # the DEF: fe between the west element buffer pairs, host on the output
    # FIFO channel, and the clock, reset and test group in the centre column
    # between u_mem_3 and u_bank_2, which holds the whole north side.
    set mem_1   [macro_box $macros {u_element_buffer[./]u_mem_1[./]u_macro$} $dbu]
    set mem_2   [macro_box $macros {u_element_buffer[./]u_mem_2[./]u_macro$} $dbu]
    set mem_3   [macro_box $macros {u_element_buffer[./]u_mem_3[./]u_macro$} $dbu]
    set bank_2  [macro_box $macros {u_core[./]u_bank_2[./]u_mem[./]u_macro$} $dbu]
    set fifo_lo [macro_box $macros {u_output_fifo[./]u_mem_lo[./]u_macro$} $dbu]
    set fifo_hi [macro_box $macros {u_output_fifo[./]u_mem_hi[./]u_macro$} $dbu]
    set column  [list [lindex $mem_3 2] [lindex $bank_2 0]]
    foreach {group along anchor track} [list \
        fe    y [expr {([lindex $mem_1 3] + [lindex $mem_2 1]) / 2}]     $track_up \
        host  y [expr {([lindex $fifo_lo 3] + [lindex $fifo_hi 1]) / 2}] $track_up \
        north x [expr {([lindex $column 0] + [lindex $column 1]) / 2}]   $track_across] {
        set limit [expr {$anchor_tracks * $track}]
        if {![dict exists $group_along $group]} {
            record ${group}_pin_centre_um "no pins" [format "%s %.2f +- %.2f" $along $anchor $limit] 0
            continue
        }
        set centres [dict get $group_along $group]
        set centre [expr {([::tcl::mathfunc::min {*}$centres] + [::tcl::mathfunc::max {*}$centres]) / 2}]
        record ${group}_pin_centre_um [format "%s %.2f, %d pins" $along $centre [llength $centres]] \
            [format "%s %.2f +- %.2f" $along $anchor $limit] [expr {abs($centre - $anchor) <= $limit + 1e-6}]
    }
    if {![llength $north_x]} {
        record north_pins_in_column "no pins" "" 0
    } else {
        set west_end [::tcl::mathfunc::min {*}$north_x]
        set east_end [::tcl::mathfunc::max {*}$north_x]
        record north_pins_in_column [format "x %.2f to %.2f" $west_end $east_end] \
            [format "x %.2f to %.2f" {*}$column] \
            [expr {$west_end >= [lindex $column 0] - 1e-6 && $east_end <= [lindex $column 1] + 1e-6}]
    }

    # --------------------------------------------------------------------------
    # Port buffers and tie cells
    # --------------------------------------------------------------------------

    # Every signal port but the three functional clocks, which enter their
    # clock multiplexers, has one buffer as its only cell.
    set unbuffered {}
    set far {}
    set farthest 0.0
    set buffered 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net  [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        if {$name in {core_clk fe_clk host_clk}} continue
        if {[llength $iterms] != 1 || ![string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            lappend unbuffered $name
            continue
        }
        lassign [box_um [[lindex [$bterm getBPins] 0] getBBox] $dbu] px0 py0 px1 py1
        lassign [box_um [[lindex $iterms 0] getBBox] $dbu] bx0 by0 bx1 by1
        set distance [expr {abs(($px0 + $px1 - $bx0 - $bx1) / 2.0) + abs(($py0 + $py1 - $by0 - $by1) / 2.0)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $port_buffer_reach} { lappend far [format "%s %.1f um" $name $distance] }
        incr buffered
    }
    record port_buffers $buffered "one a signal port" [expr {![llength $unbuffered]}]
    foreach item [lrange $unbuffered 0 9] {
        record "  port without buffer" $item "" 0
    }
    record port_buffer_farthest_um [format "%.1f" $farthest] "<= $port_buffer_reach" [expr {![llength $far]}]
    foreach item [lrange [lsort -real -decreasing -index 1 $far] 0 9] {
        record "  port buffer" $item "" 0
    }

    # Tie cells outside the spare groups: loads, reach to standard-cell
    # inputs, and no buffer or inverter behind one.
    set ties 0
    set tie_inputs 0
    set tie_farthest 0.0
    set tie_far {}
    set tie_buffers {}
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} continue
        if {[regexp $spare_pattern [$inst getName]]} continue
        incr ties
        lassign [box_um [$inst getBBox] $dbu] tx0 ty0 tx1 ty1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                incr tie_inputs
                set load [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
                    lappend tie_buffers [$load getName]
                }
                if {[[$load getMaster] isBlock]} continue
                lassign [box_um [$iterm getBBox] $dbu] lx0 ly0 lx1 ly1
                set distance [expr {abs(($tx0 + $tx1 - $lx0 - $lx1) / 2.0) + abs(($ty0 + $ty1 - $ly0 - $ly1) / 2.0)}]
                set tie_farthest [expr {max($tie_farthest, $distance)}]
                if {$distance > $tie_reach_limit} { lappend tie_far [format "%s %.1f um" [$inst getName] $distance] }
            }
        }
    }
    record tie_cells [format "%d holding %d inputs" $ties $tie_inputs] "recorded" 1
    record tie_farthest_um [format "%.1f" $tie_farthest] "<= $tie_reach_limit" [expr {![llength $tie_far]}]
    foreach item [lrange $tie_far 0 9] {
        record "  tie cell" $item "" 0
    }
    record tie_buffers [llength $tie_buffers] 0 [expr {![llength $tie_buffers]}]
    foreach item [lrange $tie_buffers 0 9] {
        record "  buffer behind a tie cell" $item "" 0
    }

    # --------------------------------------------------------------------------
    # Routing layers
    # --------------------------------------------------------------------------

    set routed_nets 0
    set high_nets {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed_nets
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set layer ""
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set layer [$decoder getLayer]
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getTechVia] getTopLayer]
            } elseif {$op == $odb::dbWireDecoder_VIA} {
                set layer [[$decoder getVia] getTopLayer]
            }
            if {$layer ne "" && ([$layer getRoutingLevel] > $top_level || [$layer getName] eq $forbidden_layer)} {
                lappend high_nets "[$net getName] on [$layer getName]"
                break
            }
        }
    }
    record routed_signal_nets $routed_nets "" 1
    record signal_nets_above_$top_name [llength $high_nets] 0 [expr {![llength $high_nets]}]
    foreach item [lrange $high_nets 0 4] {
        record "  net" $item "" 0
    }

    set forbidden_shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layer [$via getTopLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                if {[$layer getName] eq $forbidden_layer} { incr forbidden_shapes }
            }
        }
    }
    record supply_shapes_on_$forbidden_layer $forbidden_shapes 0 [expr {$forbidden_shapes == 0}]

    # --------------------------------------------------------------------------
    # Scan flops
    # --------------------------------------------------------------------------

    # The flop of an ECO scan cell that passes its role check is a chain flop.
    eco_scan_check $block
    set eco_flops [eco_scan_flops]
    set scan_flops {}
    set plain_flops {}
    set exempt_flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            dict set scan_flops $inst 1
        } elseif {$inst in $eco_flops} {
            continue
        } elseif {[regexp {^sg13g2_(df|dl[lh])} $master]} {
            if {[regexp $scan_exempt [plain_name $inst]]} {
                incr exempt_flops
            } elseif {[spare_flop $inst $spare_pattern]} {
                incr spare_flops
            } else {
                lappend plain_flops [plain_name $inst]
            }
        }
    }
    record scan_flops [dict size $scan_flops] "" 1
    if {$::eco_given} {
        set listed [llength $::eco_settings::eco_scan_cells]
        record eco_scan_flops [llength $eco_flops] "$listed listed" [expr {[llength $eco_flops] == $listed}]
    }
    record synchronizer_first_stages $exempt_flops "" 1
    record spare_flops $spare_flops "fixed, clock tied" 1
    record other_plain_flops [llength $plain_flops] 0 [expr {![llength $plain_flops]}]
    foreach name [lrange $plain_flops 0 4] {
        record "  flop" $name "" 0
    }

    # --------------------------------------------------------------------------
    # Spare groups
    # --------------------------------------------------------------------------

    set centres [spare_groups]
    record spare_groups [dict size $centres] "one or more" [expr {[dict size $centres] > 0}]
    if {[dict size $centres]} {
        lassign [spare_reach $centres] reach farthest cells
        record spare_reach_um [format "%.1f" $reach] "<= $spare_reach_limit, $cells cells" \
            [expr {$reach <= $spare_reach_limit}]
        record "  farthest cell" $farthest "" [expr {$reach <= $spare_reach_limit}]
    }

    # With the ECO's settings every spare in use must be listed, and every
    # listed one in use.
    if {$::eco_given} {
        set listed_used 0
        set unused {}
        set unlisted {}
        foreach inst [$block getInsts] {
            set name [plain_name $inst]
            if {![regexp $spare_pattern $name]} continue
            set use [cell_use $inst $spare_pattern]
            if {[eco_listed $name]} {
                if {$use ne ""} { incr listed_used } else { lappend unused $name }
            } elseif {$use ne ""} {
                lappend unlisted "$name: $use"
            }
        }
        set listed [llength $::eco_settings::eco_cells]
        record eco_spares_in_use $listed_used "$listed listed" [expr {$listed_used == $listed}]
        foreach name [lrange $unused 0 4] {
            record "  spare" "$name listed, not in use" "" 0
        }
        record spares_in_use_unlisted [llength $unlisted] 0 [expr {![llength $unlisted]}]
        foreach item [lrange $unlisted 0 4] {
            record "  spare" $item "" 0
        }
    }

    # --------------------------------------------------------------------------
    # Scan chains
    # --------------------------------------------------------------------------

    set stitched [llength $eco_flops]
    dict for {inst _} $scan_flops {
        if {[[$inst findITerm SCD] getNet] ne "NULL"} { incr stitched }
    }
    if {$stitched == 0} {
        record scan_chains "not stitched" $chain_count 1
    } else {
        set expected_bits {}
        dict for {clock bits} $scan_chains {
            foreach bit $bits { dict set expected_bits $bit $clock }
        }
        record chains_planned [dict size $expected_bits] $chain_count [expr {[dict size $expected_bits] == $chain_count}]
        set chained 0
        set chain_flops {}
        foreach bit [lsort -integer [dict keys $expected_bits]] {
            lassign [trace_chain $block $bit] length clocks end flops
            set chained [expr {$chained + $length}]
            lappend chain_flops {*}$flops
            set wanted [dict get $expected_bits $bit]
            set pass [expr {$end eq "scan_out\[$bit\]" && $length <= $chain_max_flops && $clocks eq [list $wanted]}]
            record "chain $bit" "$length flops, [join $clocks +], to $end" "<= $chain_max_flops, $wanted" $pass
        }
        set expected [expr {[dict size $scan_flops] + [llength $eco_flops]}]
        record chained_flops $chained $expected [expr {$chained == $expected}]
        eco_unchained $chain_flops
    }

    # Misses of the ECO's scan cells, from the role check and the trace
    foreach miss $eco_misses {
        record "  eco" $miss "" 0
    }
}

# ------------------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------------------

# A spare flop has a spare cell's name, is fixed, and has its clock pin on a
# net that only a tie cell drives. A flop of that name on a clock stays a
# plain flop.
proc spare_flop {inst pattern} {
    if {![regexp $pattern [plain_name $inst]]} { return 0 }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { return 0 }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {![regexp {^sg13g2_tie(lo|hi)$} [[[$iterm getInst] getMaster] getName]]} { return 0 }
        incr drivers
    }
    expr {$drivers == 1}
}

# ------------------------------------------------------------------------------
# Run and report
# ------------------------------------------------------------------------------

if {[catch check_main message]} {
    puts stderr "check_floorplan: cannot run: $message"
    exit 2
}

# Open items: a miss whose key (floorplan_ and the figure, spaces as
# underscores) stands in signoff/pending is reported but does not fail.
set listed {}
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    foreach line [split [read $pending] "\n"] {
        if {[regexp {^(floorplan_\S+)} $line -> key]} { lappend listed $key }
    }
    close $pending
}

set failed 0
puts ""
puts [format "%-42s %-44s %-26s %s" figure value target result]
puts [string repeat - 120]
foreach row $rows {
    lassign $row figure value target result
    set key floorplan_[string map {" " _} $figure]
    if {$result ne "ok" && $key in $listed} { set result "MISS, listed" }
    puts [format "%-42s %-44s %-26s %s" $figure $value $target $result]
    if {$result eq "MISS"} { incr failed }
}
puts [string repeat - 120]
if {$failed} {
    puts "check_floorplan: FAIL, $failed misses in $::env(DEF)"
    exit 1
}
puts "check_floorplan: PASS, $::env(DEF)"
exit 0
