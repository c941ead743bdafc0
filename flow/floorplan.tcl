# ==============================================================================
# floorplan.tcl: outline, macros, pins and rows of bayard_bf
# ==============================================================================

source flow/common.tcl

read_layouts
read_views
read_verilog $build/synth/bayard_bf.v
link_design bayard_bf
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

proc cell_area {block} {
    set dbu  [$block getDefUnits]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        }
    }
    return $area
}

# Starting utilization counts the synthesized netlist, before the gate split
# adds its copies.
set synth_area [cell_area $block]
source flow/gate_split.tcl
set cell_area  [cell_area $block]

set eb_master   [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_2048x64_c2_bm_bist]
set eb_w   [expr {[$eb_master getWidth] / double($dbu)}]
set eb_h   [expr {[$eb_master getHeight] / double($dbu)}]
set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h [expr {[$bank_master getHeight] / double($dbu)}]

set row_h  3.78
set site_w 0.48

source flow/macro_plan.tcl

# The core keeps a ring of core_margin um on the sides and five rows at the
# top and bottom.
set margin_y [expr {5 * $row_h}]

# Release 3.0 keeps release 2.0's outline, so the die is the setting and the
# netlist's starting utilization on it is only reported.
lassign $die_size die_w die_h
set core_w     [expr {$die_w - 2 * $core_margin}]
set core_h     [expr {$die_h - 2 * $margin_y}]
set start_util [start_utilization $core_w $core_h]
puts [format "floorplan: the netlist starts at %.2f%% on the %.2f x %.2f um outline" \
    [expr {100 * $start_util}] $die_w $die_h]

# Least core: a logic column of 400 um between the element buffers and the
# banks, and the output FIFO pair with its halos between the bank rows.
set pair_h     [expr {2 * $eb_h + $pin_channel}]
set least_w    [expr {$eb_w + 400.0 + 2 * $bank_w + $bank_gap + 2 * $macro_halo}]
set least_h    [expr {max(2 * $bank_h + $pair_h + 2 * $macro_halo, 2 * $pair_h + 300.0)}]
if {$core_w < $least_w || $core_h < $least_h} {
    error [format "floorplan: core %.0f x %.0f um is below the macro plan's %.0f x %.0f um" $core_w $core_h $least_w $least_h]
}
if {abs($core_w / $site_w - round($core_w / $site_w)) > 1e-6 || abs($core_h / $row_h - round($core_h / $row_h)) > 1e-6} {
    error [format "floorplan: core %.2f x %.2f um is off the site and row grid" $core_w $core_h]
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $margin_y [expr {$core_margin + $core_w}] [expr {$margin_y + $core_h}]]

# The platform's tracks miss the cells' grid: 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
set_wire_values

set x0 $core_margin
set y0 $margin_y
set x1 [expr {$core_margin + $core_w}]
set y1 [expr {$margin_y + $core_h}]
set ym [expr {($y0 + $y1) / 2}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Element buffers: two facing pairs in the west corners, each pair around a
# channel for its read and write logic. Banks: two rows in the east half,
# facing the middle band. Output FIFO: a facing pair at the east edge, with
# the host pins at the mouth of its channel.
set plan [macro_plan $x0 $y0 $x1 $y1]
set placed {}
foreach {pattern x y orient w h} $plan {
    set found [find_insts RM_IHPSG13_* $pattern]
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    set inst [lindex $found 0]

    # place_macro snaps the origin to the routing grid and can push an east
    # or north macro a fraction of a site past the rows, so such a macro is
    # stepped back by a site or a row until it lies inside.
    for {set step 0} {$step < 4} {incr step} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set box [$inst getBBox]
        set over_x [expr {[$box xMax] > round($x1 * $dbu)}]
        set over_y [expr {[$box yMax] > round($y1 * $dbu)}]
        if {!$over_x && !$over_y} break
        if {$over_x} { set x [expr {$x - $site_w}] }
        if {$over_y} { set y [expr {$y - $row_h}] }
    }
    if {$over_x || $over_y} {
        error "floorplan: [plain_name $inst] does not fit inside the core at its planned place"
    }
    $inst setPlacementStatus FIRM
    lappend placed $inst
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed} {
        error "floorplan: macro [plain_name $inst] has no place in the plan"
    }
}
foreach inst $placed {
    $inst setPlacementStatus FIRM
}

# Rows are cut at each macro's keep-out. cut_rows takes one halo for every
# macro, and the output FIFO's edge that faces a bank keeps a smaller one.
set keepouts {}
foreach inst $placed {
    lappend keepouts [macro_keepout [plain_name $inst] [$inst getOrient] [box_um [$inst getBBox]]]
}
set least_row [expr {round($min_row_width * $dbu)}]
foreach row [$block getRows] {
    set box   [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1
        if {$ky1 <= [$box yMin] || $ky0 >= [$box yMax]} continue
        set cut {}
        foreach span $spans {
            lassign $span sx0 sx1
            if {$kx1 <= $sx0 || $kx0 >= $sx1} { lappend cut $span; continue }
            if {$kx0 > $sx0} { lappend cut [list $sx0 $kx0] }
            if {$kx1 < $sx1} { lappend cut [list $kx1 $sx1] }
        }
        set spans $cut
    }
    if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$box xMin] [$box xMax]]} continue

    set site    [$row getSite]
    set pitch   [$site getWidth]
    set name    [$row getName]
    set orient  [$row getOrient]
    set y       [$box yMin]
    set x_start [$box xMin]
    odb::dbRow_destroy $row
    set part 0
    foreach span $spans {
        lassign $span sx0 sx1
        set sx0 [expr {$x_start + (($sx0 - $x_start + $pitch - 1) / $pitch) * $pitch}]
        set count [expr {($sx1 - $sx0) / $pitch}]
        if {$count * $pitch < $least_row} continue
        odb::dbRow_create $block ${name}_[incr part] $site $sx0 $y $orient HORIZONTAL $count $pitch
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Pin groups are placed from the macros just placed, with release 1.3's
# sides, order and gaps.
source flow/pins.tcl

# ------------------------------------------------------------------------------
# Clock muxes
# ------------------------------------------------------------------------------

# Each clock mux stands fixed a few rows below its clock pin, one row each,
# so the clock enters the die on the shortest wire.
proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
    }
    error "floorplan: no row at $y"
}

set depth 3
foreach {clock pattern} {core_clk {u_core_mux[./]u_cell$} fe_clk {u_fe_mux[./]u_cell$} host_clk {u_host_mux[./]u_cell$}} {
    set mux [find_insts sg13g2_mux2_* "u_clock_reset\[./\]$pattern"]
    if {[llength $mux] != 1} { error "floorplan: [llength $mux] clock muxes for $clock" }
    set mux [lindex $mux 0]
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set site_dbu [expr {round($site_w * $dbu)}]
    set x [expr {([$pin_box xMin] / $site_dbu) * $site_dbu}]
    set row [row_at [expr {round(($y1 - [incr depth] * $row_h) * $dbu)}]]
    $mux setOrient [$row getOrient]
    $mux setLocation $x [[$row getBBox] yMin]
    $mux setPlacementStatus LOCKED
}

source flow/scan_swap.tcl
set scan_area [cell_area $block]

save_stage floorplan

set blocked [blocked_area $x0 $y0 $x1 $y1]
set free    [expr {$core_w * $core_h - $blocked}]
set out [open $build/floorplan/floorplan.rpt w]
puts $out [format "die_um              %.2f x %.2f, aspect %.3f" $die_w $die_h [expr {$die_w / $die_h}]]
puts $out [format "core_um             %.2f x %.2f" $core_w $core_h]
puts $out [format "synth_area_um2      %.0f" $synth_area]
puts $out [format "split_area_um2      %.0f" $cell_area]
puts $out [format "keepout_area_um2    %.0f" $blocked]
puts $out [format "free_core_um2       %.0f" $free]
puts $out [format "scan_area_um2       %.0f" $scan_area]
puts $out [format "start_utilization   %.2f%% synthesized, %.2f%% after the gate split, %.2f%% with the scan flops" \
    [expr {100 * $synth_area / $free}] [expr {100 * $cell_area / $free}] [expr {100 * $scan_area / $free}]]
close $out
