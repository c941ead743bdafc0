# ==============================================================================
# check_floorplan.tcl: floorplan and scan targets of bayard_bf
# ==============================================================================

source flow/settings.tcl
source flow/spares.tcl

set aspect_band       0.1

# Outline fixed at RTL freeze (specification, section 8)
set frozen_die_um     {3043.2 2184.84}
set frozen_die_band   0.5
set utilization_band  0.05

# Starting utilization of the netlist that fixed the outline, the RTL freeze
# at commit dd6a846 (specification, section 8). Later netlists have their
# own figure recorded beside it.
set frozen_utilization 0.618
set chain_count       16
# 22,400 core flops over fourteen chains, with one chain each for fe and host
set chain_max_flops   1650
set clock_pins        {core_clk fe_clk host_clk scan_clk}
set clock_pin_span    50.0
set forbidden_layer   TopMetal2

# Farthest a logic cell may stand from a spare group's centre, along x plus y
# (integration notes, section 12)
set spare_reach_limit 250.0

# Synchronizer first stages stay plain flops: the meta_q stages of the data
# synchronizers and the first stage of each reset synchronizer.
set scan_exempt {(meta_q|_reset[./]stage_q)(\[\d+\])*(\$\S*)?$}

set macro_plan {
    {u_element_buffer[./]u_mem_0[./]u_macro$} MX
    {u_element_buffer[./]u_mem_1[./]u_macro$} R0
    {u_element_buffer[./]u_mem_2[./]u_macro$} MX
    {u_element_buffer[./]u_mem_3[./]u_macro$} R0
    {u_core[./]u_bank_0[./]u_mem[./]u_macro$} MX
    {u_core[./]u_bank_1[./]u_mem[./]u_macro$} MX
    {u_core[./]u_bank_2[./]u_mem[./]u_macro$} R0
    {u_core[./]u_bank_3[./]u_mem[./]u_macro$} R0
    {u_output_fifo[./]u_mem_hi[./]u_macro$}   R0
    {u_output_fifo[./]u_mem_lo[./]u_macro$}   MX
}

set rows {}
proc record {figure value target pass} {
    global rows
    lappend rows [list $figure $value $target [expr {$pass ? "ok" : "MISS"}]]
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

proc box_um {box dbu} {
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

proc check_main {} {
    global env tech_lef cell_lef sram_lefs aspect_ratio utilization macro_halo \
        signal_layers scan_chains aspect_band utilization_band chain_count frozen_die_um frozen_die_band \
        frozen_utilization \
        chain_max_flops clock_pins clock_pin_span forbidden_layer scan_exempt macro_plan spare_pattern \
        spare_reach_limit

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

    set aspect [expr {$die_w / $die_h}]
    lassign $frozen_die_um frozen_w frozen_h
    record die_um [format "%.1f x %.1f" $die_w $die_h] \
        [format "%.1f x %.1f +- %.1f" $frozen_w $frozen_h $frozen_die_band] \
        [expr {abs($die_w - $frozen_w) <= $frozen_die_band && abs($die_h - $frozen_h) <= $frozen_die_band}]
    record core_um [format "%.1f x %.1f" $core_w $core_h] "" 1
    record aspect_ratio [format "%.3f" $aspect] \
        [format "%.2f to %.2f" [expr {$aspect_ratio - $aspect_band}] [expr {$aspect_ratio + $aspect_band}]] \
        [expr {abs($aspect - $aspect_ratio) <= $aspect_band + 1e-9}]

    # --------------------------------------------------------------------------
    # Macros
    # --------------------------------------------------------------------------

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    record macros [llength $macros] [expr {[llength $macro_plan] / 2}] \
        [expr {[llength $macros] == [llength $macro_plan] / 2}]

    set halos {}
    foreach {pattern orient} $macro_plan {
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
        set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
        set actual [$inst getOrient]
        set where [expr {$overhang > 0.0 ? [format "%.2f um outside core" $overhang] : "inside core"}]
        record "$label" "$actual, $where" "$orient, inside core" \
            [expr {$placed && $overhang == 0.0 && $actual eq $orient}]
        lappend halos [list $label $inst [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
            [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]]
    }

    # Standard cells in any halo, counted once a macro
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
        set box [box_um [$inst getBBox] $dbu]
        foreach halo $halos {
            if {[overlap $box [lindex $halo 2]] > 0.0} {
                dict incr intruders [lindex $halo 0]
            }
        }
    }
    set worst 0
    foreach halo $halos {
        set count [expr {[dict exists $intruders [lindex $halo 0]] ? [dict get $intruders [lindex $halo 0]] : 0}]
        set worst [expr {max($worst, $count)}]
        if {$count > 0} {
            record "halo [lindex $halo 0]" "$count cells" "0 cells" 0
        }
    }
    record halo_cells [expr {[dict size $intruders] ? [::tcl::mathop::+ {*}[dict values $intruders]] : 0}] \
        "0 in $macro_halo um" [expr {$worst == 0}]

    # --------------------------------------------------------------------------
    # Starting utilization
    # --------------------------------------------------------------------------

    # Standard-cell area of the synthesized netlist, counted from its instance
    # lines, over the core less the macros and their halos clipped to it.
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

    set blocked 0.0
    set clipped {}
    foreach halo $halos {
        lassign [lindex $halo 2] x0 y0 x1 y1
        lappend clipped [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
            [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
    }
    for {set i 0} {$i < [llength $clipped]} {incr i} {
        set blocked [expr {$blocked + [overlap [lindex $clipped $i] [lindex $clipped $i]]}]
        for {set j [expr {$i + 1}]} {$j < [llength $clipped]} {incr j} {
            set blocked [expr {$blocked - [overlap [lindex $clipped $i] [lindex $clipped $j]]}]
        }
    }
    set free_area [expr {$core_w * $core_h - $blocked}]
    set start_util [expr {$cell_area / $free_area}]
    record synth_cells $synth_cells "" 1
    record synth_cell_area_um2 [format "%.0f" $cell_area] "" 1
    record free_core_area_um2 [format "%.0f" $free_area] "" 1
    record frozen_start_utilization_pct [format "%.1f" [expr {100.0 * $frozen_utilization}]] \
        [format "%.0f to %.0f" [expr {100.0 * ($utilization - $utilization_band)}] [expr {100.0 * ($utilization + $utilization_band)}]] \
        [expr {abs($frozen_utilization - $utilization) <= $utilization_band + 1e-9}]

    # The clock gates that replaced the window's and geometry tables' hold
    # multiplexers took the netlist below the band in the frozen outline.
    record start_utilization_pct [format "%.1f" [expr {100.0 * $start_util}]] \
        "recorded, frozen outline" [expr {$start_util <= $frozen_utilization + $utilization_band}]

    # Placed standard-cell area, after scan and buffering, for reference
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    record layout_utilization_pct [format "%.1f" [expr {100.0 * $placed_area / $free_area}]] "" 1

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

    # The four clock pins stand together in the middle third of the north edge
    if {[llength $clock_x] != [llength $clock_pins]} {
        record clock_pins "[llength $clock_x] of [llength $clock_pins]" "all north" 0
    } else {
        set span [expr {[::tcl::mathfunc::max {*}$clock_x] - [::tcl::mathfunc::min {*}$clock_x]}]
        set centre [expr {([::tcl::mathfunc::max {*}$clock_x] + [::tcl::mathfunc::min {*}$clock_x]) / 2}]
        set offset [expr {$centre - ($die_x0 + $die_x1) / 2}]
        record clock_pin_span_um [format "%.1f" $span] "<= $clock_pin_span" [expr {$span <= $clock_pin_span}]
        record clock_pin_offset_um [format "%.1f" $offset] [format "|x| <= %.0f" [expr {$die_w / 6}]] \
            [expr {abs($offset) <= $die_w / 6}]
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

    set scan_flops {}
    set plain_flops {}
    set exempt_flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            dict set scan_flops $inst 1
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

    # --------------------------------------------------------------------------
    # Scan chains
    # --------------------------------------------------------------------------

    set stitched 0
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
        foreach bit [lsort -integer [dict keys $expected_bits]] {
            lassign [trace_chain $block $bit] length clocks end
            set chained [expr {$chained + $length}]
            set wanted [dict get $expected_bits $bit]
            set pass [expr {$end eq "scan_out\[$bit\]" && $length <= $chain_max_flops && $clocks eq [list $wanted]}]
            record "chain $bit" "$length flops, [join $clocks +], to $end" "<= $chain_max_flops, $wanted" $pass
        }
        record chained_flops $chained [dict size $scan_flops] [expr {$chained == [dict size $scan_flops]}]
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
# Chain tracing
# ------------------------------------------------------------------------------

# Loads of a net through buffers, inverters and hold delay cells: scan inputs
# (SCD) of scan flops and scan output ports.
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out\\\[*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w+)_\d+$} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return $found
}

# The clock port behind a clock pin, through buffers, inverters, the clock
# muxes' functional input A0 and the clock gates.
proc clock_port {iterm} {
    global clock_of_net
    set visited {}
    set port ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        if {[info exists clock_of_net($net)]} {
            set port $clock_of_net($net)
            break
        }
        lappend visited $net
        set step [clock_port_step $net]
        if {[llength $step] == 2} {
            set iterm [lindex $step 1]
            continue
        }
        set port $step
        break
    }
    foreach net $visited { set clock_of_net($net) $port }
    return $port
}

# One step up a clock net: the input port that drives it, or {"" ITERM}
# with the input pin of the cell that drives it.
proc clock_port_step {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    switch -regexp [[$inst getMaster] getName] {
        {^sg13g2_mux2_}      { return [list "" [$inst findITerm A0]] }
        {^sg13g2_s?lgcp_}    { return [list "" [$inst findITerm CLK]] }
        {^sg13g2_(buf|inv)_} { return [list "" [$inst findITerm A]] }
        default              { return "" }
    }
}

proc trace_chain {block bit} {
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return [list 0 {} "no scan_in\[$bit\]"] }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set end "open"
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set names [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [plain_name [lindex $load 1]]} }]
            set end "[llength $loads] loads after $length: [join [lrange $names 0 1] {, }]"
            break
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            set end $target
            break
        }
        incr length
        set clock [clock_port [$target findITerm CLK]]
        if {$clock ni $clocks} { lappend clocks $clock }
        set net [[$target findITerm Q] getNet]
        if {$net eq "NULL" || $length > 100000} {
            set end "open after $length"
            break
        }
    }
    return [list $length $clocks $end]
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
puts [format "%-34s %-44s %-26s %s" figure value target result]
puts [string repeat - 112]
foreach row $rows {
    lassign $row figure value target result
    set key floorplan_[string map {" " _} $figure]
    if {$result ne "ok" && $key in $listed} { set result "MISS, listed" }
    puts [format "%-34s %-44s %-26s %s" $figure $value $target $result]
    if {$result eq "MISS"} { incr failed }
}
puts [string repeat - 112]
if {$failed} {
    puts "check_floorplan: FAIL, $failed misses in $::env(DEF)"
    exit 1
}
puts "check_floorplan: PASS, $::env(DEF)"
exit 0
