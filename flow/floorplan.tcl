# ==============================================================================
# floorplan.tcl: outline, macros, pins and rows of bayard_bf
# ==============================================================================

source flow/common.tcl

read_layouts
read_views
read_verilog $build/synth/bayard_bf.v
link_design bayard_bf
read_sdc $sdc_func

source flow/gate_split.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}

set eb_master   [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_2048x64_c2_bm_bist]
set eb_w   [expr {[$eb_master getWidth] / double($dbu)}]
set eb_h   [expr {[$eb_master getHeight] / double($dbu)}]
set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h [expr {[$bank_master getHeight] / double($dbu)}]

set row_h  3.78
set site_w 0.48

# Macro origins on the site and row grid, so that every macro lies inside the
# rows, from the core corners x0 y0 x1 y1. R0 has the pins to the south.
proc snap {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

proc macro_plan {x0 y0 x1 y1} {
    global eb_w eb_h bank_w bank_h pin_channel bank_gap site_w row_h
    set ym           [expr {($y0 + $y1) / 2}]
    set bank_x_outer [snap [expr {$x1 - $bank_w}] $site_w $x0]
    set bank_x_inner [snap [expr {$bank_x_outer - $bank_gap - $bank_w}] $site_w $x0]
    set bank_y_north [snap [expr {$y1 - $bank_h}] $row_h $y0]
    set eb_y_3       [snap [expr {$y1 - $eb_h}] $row_h $y0]
    set eb_y_2       [snap [expr {$eb_y_3 - $pin_channel - $eb_h}] $row_h $y0]
    set eb_y_1       [snap [expr {$y0 + $eb_h + $pin_channel}] $row_h $y0]
    set fifo_x       [snap [expr {$x1 - $eb_w}] $site_w $x0]
    set fifo_y_hi    [snap [expr {$ym + $pin_channel / 2}] $row_h $y0]
    set fifo_y_lo    [snap [expr {$ym - $pin_channel / 2 - $eb_h}] $row_h $y0]
    list \
        {u_element_buffer[./]u_mem_3[./]u_macro$} $x0           $eb_y_3       R0 $eb_w   $eb_h \
        {u_element_buffer[./]u_mem_2[./]u_macro$} $x0           $eb_y_2       MX $eb_w   $eb_h \
        {u_element_buffer[./]u_mem_1[./]u_macro$} $x0           $eb_y_1       R0 $eb_w   $eb_h \
        {u_element_buffer[./]u_mem_0[./]u_macro$} $x0           $y0           MX $eb_w   $eb_h \
        {u_core[./]u_bank_2[./]u_mem[./]u_macro$} $bank_x_inner $bank_y_north R0 $bank_w $bank_h \
        {u_core[./]u_bank_3[./]u_mem[./]u_macro$} $bank_x_outer $bank_y_north R0 $bank_w $bank_h \
        {u_core[./]u_bank_0[./]u_mem[./]u_macro$} $bank_x_inner $y0           MX $bank_w $bank_h \
        {u_core[./]u_bank_1[./]u_mem[./]u_macro$} $bank_x_outer $y0           MX $bank_w $bank_h \
        {u_output_fifo[./]u_mem_hi[./]u_macro$}   $fifo_x       $fifo_y_hi    R0 $eb_w   $eb_h \
        {u_output_fifo[./]u_mem_lo[./]u_macro$}   $fifo_x       $fifo_y_lo    MX $eb_w   $eb_h
}

# Area that the macros and their halos, clipped to the core, take from it.
# Halos overlap in pairs at most.
proc blocked_area {x0 y0 x1 y1} {
    global macro_halo
    set boxes {}
    foreach {pattern x y orient w h} [macro_plan $x0 $y0 $x1 $y1] {
        lappend boxes [list [expr {max($x - $macro_halo, $x0)}] [expr {max($y - $macro_halo, $y0)}] \
            [expr {min($x + $w + $macro_halo, $x1)}] [expr {min($y + $h + $macro_halo, $y1)}]]
    }
    set area 0.0
    for {set i 0} {$i < [llength $boxes]} {incr i} {
        lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
        set area [expr {$area + ($ax1 - $ax0) * ($ay1 - $ay0)}]
        for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
            lassign [lindex $boxes $j] bx0 by0 bx1 by1
            set area [expr {$area - max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
        }
    }
    return $area
}

# Outline as frozen. The core keeps the margins of the frozen floorplan: a
# ring of 20.16 um on the sides and five rows at the top and bottom.
lassign $die_size die_w die_h
set margin_y [expr {5 * $row_h}]
set core_w   [expr {$die_w - 2 * $core_margin}]
set core_h   [expr {$die_h - 2 * $margin_y}]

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

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The SoC has placed and wired the block with release 1.0's pins, so every
# signal pin stands where that release put it. There the north pins stood in
# the free span between the west element buffers and the inner banks with
# the clocks at its middle, the front-end stream on the west edge between the
# element buffer pairs, and the host stream on the east edge at the mouth of
# the output FIFO channel.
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

save_stage floorplan

set out [open $build/floorplan/floorplan.rpt w]
puts $out [format "die_um          %.2f x %.2f" $die_w $die_h]
puts $out [format "core_um         %.2f x %.2f" $core_w $core_h]
puts $out [format "cell_area_um2   %.0f" $cell_area]
set blocked [blocked_area $x0 $y0 $x1 $y1]
puts $out [format "macro_halo_um2  %.0f" $blocked]
puts $out [format "utilization     %.3f of the core less macros and halos, before scan" [expr {$cell_area / ($core_w * $core_h - $blocked)}]]
close $out
