# ==============================================================================
# common.tcl: loading, saving and timing reports of the layout stages
# ==============================================================================

source flow/settings.tcl

# One corner, or several for hold repair. The SRAMs' fast view is named by
# its own temperature.
proc read_views {{corners {}}} {
    global kit srams corner
    if {![llength $corners]} {
        read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
        foreach sram $srams {
            read_liberty $kit/sg13g2_sram/lib/${sram}_$corner.lib
        }
        return
    }
    define_corners {*}[dict keys $corners]
    dict for {name views} $corners {
        lassign $views cells memories
        read_liberty -corner $name $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        foreach sram $srams {
            read_liberty -corner $name $kit/sg13g2_sram/lib/${sram}_$memories.lib
        }
    }
}

proc read_layouts {} {
    global tech_lef cell_lef sram_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach view $sram_lefs {
        read_lef $view
    }
}

proc set_wire_values {} {
    global rc_file signal_layers clock_layers
    source $rc_file
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# The kit's extraction rules hold the nominal corner only, and sign-off
# scales their capacitance by 1.12 at the slow corner and 0.88 at the fast
# one. Each corner of the session reads its own scaled copy of the SPEF.
proc read_extraction {spef} {
    global extraction_scale
    foreach rc_corner [sta::corners] {
        set scene [$rc_corner name]
        set name  $scene
        regexp {(?:^|_)(slow|typ|fast)$} $scene -> name
        set scale [expr {[dict exists $extraction_scale $name] ? [dict get $extraction_scale $name] : 1.12}]
        if {![info exists written($name)]} {
            set source [open $spef r]
            set target [open $spef.$name w]
            set scaled 0
            while {[gets $source line] >= 0} {
                if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit unit_name]} {
                    set line "*C_UNIT [expr {$unit * $scale}] $unit_name"
                    set scaled 1
                }
                puts $target $line
            }
            close $source
            close $target
            if {!$scaled} { error "read_extraction: no C unit in $spef" }
            set written($name) 1
        }
        if {[llength [sta::corners]] > 1} {
            read_spef -corner $scene $spef.$name
        } else {
            read_spef $spef.$name
        }
    }
}

# Functional mode and both test modes in one session, each at every corner,
# so that repair keeps all of them. The scan modes' port delays count from
# the mean scan_clk arrival, so their constraints are read once the wires
# have values: the caller's command gives them.
proc read_modes {parasitics} {
    global sdc_func test_modes hold_corners srams
    read_sdc -mode func $sdc_func
    set corners [lmap rc_corner [sta::corners] {$rc_corner name}]
    dict for {mode sdc} $test_modes {
        set_mode $mode
        foreach corner $corners {
            lassign [dict get $hold_corners $corner] cells memories
            set libraries [list sg13g2_stdcell_$cells]
            foreach sram $srams { lappend libraries ${sram}_$memories }
            define_scene ${mode}_$corner -mode $mode -liberty $libraries
        }
    }
    set_mode func
    set_wire_values
    uplevel 1 $parasitics
    dict for {mode sdc} $test_modes {
        read_sdc -mode $mode $sdc
    }
    set_mode func
}

proc load_stage {stage {corners {}}} {
    global build sdc_func dont_use
    read_views $corners
    read_db $build/$stage/bayard_bf.odb
    read_sdc $sdc_func
    set_wire_values
    set_dont_use $dont_use
}

proc save_stage {stage} {
    global build
    file mkdir $build/$stage
    write_db  $build/$stage/bayard_bf.odb
    write_def $build/$stage/bayard_bf.def
}

# Legal placement without padding, and the rows' occupancy with and without
# place_pad sites on each side of every cell, in the log and in the stage's
# legalize.rpt.
proc legalize {{when ""}} {
    global build place_pad stage_name
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    set block [ord::get_db_block]
    set rows 0
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set rows [expr {$rows + [$box xMax] - [$box xMin]}]
    }
    set used 0
    set padded 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] eq "NONE"} continue
        set site   [[$master getSite] getWidth]
        set used   [expr {$used + [$master getWidth]}]
        set padded [expr {$padded + [$master getWidth] + 2 * $place_pad * $site}]
        incr cells
    }
    set line [format "legalize: %-24s %7d cells, rows %.1f%% full, %.1f%% with %d site of padding a side" \
        $when $cells [expr {100.0 * $used / $rows}] [expr {100.0 * $padded / $rows}] $place_pad]
    puts $line
    if {[info exists stage_name]} {
        file mkdir $build/$stage_name
        set out [open $build/$stage_name/legalize.rpt a]
        puts $out $line
        close $out
    }
}

# Instance names as written, without the escapes of the flat netlist.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc box_um {box} {
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

proc find_insts {master_pattern name_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $master_pattern [[$inst getMaster] getName]]} continue
        if {![regexp $name_pattern [plain_name $inst]]} continue
        lappend found $inst
    }
    return $found
}

# The unit of an instance or pin name: the first level, and the second
# inside u_core.
proc unit_of {name} {
    regsub {/[^/]*$} [string map {\\ {}} $name] {} name
    set parts [split $name .]
    if {[llength $parts] < 2} { return (top) }
    if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
        return u_core.[regsub {\[\d+\]$} [lindex $parts 1] {[*]}]
    }
    return [lindex $parts 0]
}

# Worst setup and hold slack of each mode and corner, overall and at the
# clock gates' enables, with the count of gate enables that each one times.
proc report_scene_timing {out} {
    set gates [get_pins -hierarchical */GATE]
    puts $out [format "%-14s %10s %10s %11s %11s %6s" scene setup_wns hold_wns gate_setup gate_hold gates]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        set paths [find_timing_paths -path_delay min -scenes $name -to $gates \
            -group_path_count 100000 -endpoint_path_count 1]
        set gate_hold 1e30
        foreach path $paths { set gate_hold [expr {min($gate_hold, [$path slack])}] }
        set gate_setup 1e30
        foreach path [find_timing_paths -path_delay max -scenes $name -to $gates -group_path_count 1 -endpoint_path_count 1] {
            set gate_setup [expr {min($gate_setup, [$path slack])}]
        }
        puts $out [format "%-14s %10.3f %10.3f %11.3f %11.3f %6d" $name \
            [worst_slack -max -scene $name] [worst_slack -min -scene $name] \
            [sta::time_sta_ui $gate_setup] [sta::time_sta_ui $gate_hold] [llength $paths]]
    }
    puts $out ""
}

# Worst slack and total negative slack of setup and hold for each clock, the
# worst paths in full, and the units at both ends of the failing ones.
proc report_stage_timing {stage} {
    global build
    set file $build/$stage/timing.rpt
    set out [open $file w]
    report_scene_timing $out
    puts $out [format "%-10s %10s %12s %10s %8s" clock setup_wns setup_tns hold_wns failing]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set wns 1e30
        set tns 0.0
        set failing 0
        set paths [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        foreach path $paths {
            set slack [$path slack]
            set tns [expr {$tns + $slack}]
            incr failing
        }
        foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
            set wns [expr {min($wns, [$path slack])}]
        }
        set hold 1e30
        foreach path [find_timing_paths -path_delay min -to $clock -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
            set hold [expr {min($hold, [$path slack])}]
        }
        puts $out [format "%-10s %10.3f %12.3f %10.3f %8d" $name [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold] $failing]
        set counts {}
        foreach path [lrange $paths 0 499] {
            set key "[unit_of [get_full_name [$path startpoint]]] -> [unit_of [get_full_name [$path endpoint]]]"
            dict incr counts $key
        }
        dict set units $name $counts
    }
    puts $out "\nFailing setup endpoints by unit (500 worst a clock)"
    dict for {name counts} $units {
        foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 39] {
            puts $out [format "  %-10s %-60s %6d" $name $key $count]
        }
    }
    close $out
    foreach clock [all_clocks] {
        file delete $build/$stage/paths_[get_name $clock].rpt
    }
    foreach clock [all_clocks] {
        report_checks -path_delay max -to $clock -group_path_count 5 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 3 >> $build/$stage/paths_[get_name $clock].rpt
    }
    report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
        > $build/$stage/endpoints.rpt
    file delete $build/$stage/hold.rpt
    foreach scene [get_scenes] {
        set heading [open $build/$stage/hold.rpt a]
        puts $heading "\nScene [get_name $scene]"
        close $heading
        report_checks -path_delay min -scenes [get_name $scene] -group_path_count 20 -endpoint_path_count 1 \
            -format end >> $build/$stage/hold.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$stage/electrical.rpt
    report_design_area > $build/$stage/area.rpt
    report_path_classes $stage
}

# Setup endpoints of the functional mode at the slow corner within
# class_slack ns of failing, grouped by start and end unit, with their count,
# worst slack, logic depth (cells other than buffers and inverters), cells
# and the share of wire delay in the data path.
set class_slack 0.5

proc path_unit {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} { return port }
    set parts [split [regsub {/[^/]*$} $name {}] .]
    if {[llength $parts] == 1} { return (top) }
    if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
        return [regsub {\[\d+\]} u_core.[lindex $parts 1] {[*]}]
    }
    return [lindex $parts 0]
}

proc report_path_classes {stage} {
    global build class_slack
    set limit  $class_slack
    set scenes {}
    foreach scene [get_scenes] {
        if {[get_name $scene] eq "slow"} { set scenes [list -scenes slow] }
    }
    set classes {}
    set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
        -slack_max $limit -sort_by_slack {*}$scenes]
    foreach path $paths {
        set points [get_property $path points]
        set start  [get_property [lindex $points 0] pin]
        set end    [get_property [lindex $points end] pin]

        # Cells and wires along the data path: an arc into an output pin is a
        # cell, an arc into an input pin a wire.
        set cells 0
        set logic 0
        set wire  0.0
        set total 0.0
        set previous [get_property [lindex $points 0] arrival]
        foreach point [lrange $points 1 end] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            set step    [expr {$arrival - $previous}]
            set previous $arrival
            set total [expr {$total + $step}]
            if {[get_property $pin direction] eq "output"} {
                incr cells
                set master [get_property [get_cells -of_objects $pin] ref_name]
                if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { incr logic }
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set key "[get_name [get_property $path endpoint_clock]] [path_unit $start] -> [path_unit $end]"
        if {![dict exists $classes $key]} {
            dict set classes $key [list 0 1e30 0 0 0.0 0.0 [get_full_name $start] [get_full_name $end]]
        }
        lassign [dict get $classes $key] count worst depth most_cells wires sums first_start first_end
        set slack [get_property $path slack]
        if {$slack < $worst} {
            set worst $slack
            set first_start [get_full_name $start]
            set first_end   [get_full_name $end]
        }
        dict set classes $key [list [incr count] $worst [expr {max($depth, $logic)}] [expr {max($most_cells, $cells)}] \
            [expr {$wires + $wire}] [expr {$sums + $total}] $first_start $first_end]
    }

    set out [open $build/$stage/classes.rpt w]
    puts $out "stage $stage, slow corner, functional mode, core period [get_property [get_clocks core_clk] period] ns"
    puts $out "endpoints with setup slack below $limit ns: [llength $paths]"
    puts $out [format "%-9s %-34s %-34s %6s %8s %6s %6s %6s" clock start_unit end_unit count worst_ns logic cells wire%]
    set rows {}
    dict for {key value} $classes {
        lappend rows [concat $key $value]
    }
    foreach row [lsort -real -index 5 $rows] {
        lassign $row clock start arrow end count worst depth cells wires sums first_start first_end
        set share [expr {$sums > 0 ? 100.0 * $wires / $sums : 0.0}]
        puts $out [format "%-9s %-34s %-34s %6d %8.3f %6d %6d %6.1f" $clock $start $end $count $worst $depth $cells $share]
        puts $out "          worst: $first_start -> $first_end"
    }
    close $out
}

# Clock latency of each clock at each corner, with the derates: the earliest
# and latest register or macro clock pin.
proc report_clock_arrivals {stage} {
    global build
    set file $build/$stage/clock_latency.rpt
    file delete $file
    global test_modes
    foreach corner [sta::corners] {
        if {[regexp {^(.+)_(slow|typ|fast)$} [$corner name] -> mode] && $mode in [dict keys $test_modes]} continue
        foreach clock [all_clocks] {
            report_clock_latency -clock $clock -corner [$corner name] >> $file
        }
    }
}
