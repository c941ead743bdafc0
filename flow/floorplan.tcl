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

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set w [expr {[$master getWidth] / double($dbu)}]
    set h [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ($w + 2 * $macro_halo) * ($h + 2 * $macro_halo)}]
    } else {
        set cell_area [expr {$cell_area + $w * $h}]
    }
}
set core_needed [expr {$macro_area + $cell_area * $scan_growth / $utilization}]

set eb_master   [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_2048x64_c2_bm_bist]
set eb_w   [expr {[$eb_master getWidth] / double($dbu)}]
set eb_h   [expr {[$eb_master getHeight] / double($dbu)}]
set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h [expr {[$bank_master getHeight] / double($dbu)}]

# Least core: a logic column of 400 um between the element buffers and the
# banks, and the output FIFO pair with its halos between the bank rows.
set pair_h     [expr {2 * $eb_h + $pin_channel}]
set least_w    [expr {$eb_w + 400.0 + 2 * $bank_w + $bank_gap + 2 * $macro_halo}]
set least_h    [expr {max(2 * $bank_h + $pair_h + 2 * $macro_halo, 2 * $pair_h + 300.0)}]
set core_w     [expr {max(sqrt($core_needed * $aspect_ratio), $least_w)}]
set core_h     [expr {max($core_w / $aspect_ratio, $least_h)}]

set row_h      3.78
set site_w     0.48
set core_w     [expr {ceil($core_w / $site_w) * $site_w}]
set core_h     [expr {ceil($core_h / $row_h) * $row_h}]
set margin_y   [expr {5 * $row_h}]
set die_w      [expr {$core_w + 2 * $core_margin}]
set die_h      [expr {$core_h + 2 * $margin_y}]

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
# the host pins at the mouth of its channel. R0 has the pins to the south.
set bank_x_inner [expr {$x1 - 2 * $bank_w - $bank_gap}]
set bank_x_outer [expr {$x1 - $bank_w}]
set macro_plan [list \
    {u_element_buffer[./]u_mem_3[./]u_macro$} $x0 [expr {$y1 - $eb_h}]                         R0 \
    {u_element_buffer[./]u_mem_2[./]u_macro$} $x0 [expr {$y1 - 2 * $eb_h - $pin_channel}]      MX \
    {u_element_buffer[./]u_mem_1[./]u_macro$} $x0 [expr {$y0 + $eb_h + $pin_channel}]          R0 \
    {u_element_buffer[./]u_mem_0[./]u_macro$} $x0 $y0                                          MX \
    {u_core[./]u_bank_2[./]u_mem[./]u_macro$} $bank_x_inner [expr {$y1 - $bank_h}]             R0 \
    {u_core[./]u_bank_3[./]u_mem[./]u_macro$} $bank_x_outer [expr {$y1 - $bank_h}]             R0 \
    {u_core[./]u_bank_0[./]u_mem[./]u_macro$} $bank_x_inner $y0                                MX \
    {u_core[./]u_bank_1[./]u_mem[./]u_macro$} $bank_x_outer $y0                                MX \
    {u_output_fifo[./]u_mem_hi[./]u_macro$}   [expr {$x1 - $eb_w}] [expr {$ym + $pin_channel / 2}]          R0 \
    {u_output_fifo[./]u_mem_lo[./]u_macro$}   [expr {$x1 - $eb_w}] [expr {$ym - $pin_channel / 2 - $eb_h}]  MX \
]

set placed {}
foreach {pattern x y orient} $macro_plan {
    set found [find_insts RM_IHPSG13_* $pattern]
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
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

# The north pins stand in the free span between the west element buffers and
# the inner banks, with the clocks at its middle.
set span_x0 [expr {$x0 + $eb_w + $macro_halo + 20.0}]
set span_x1 [expr {$bank_x_inner - $macro_halo - 20.0}]
set span_xm [expr {($span_x0 + $span_x1) / 2}]
set reach   [expr {min(260.0, ($span_x1 - $span_x0) / 2)}]
proc span {from to} { format "%.2f-%.2f" $from $to }

set north_mid [list core_clk fe_clk host_clk scan_clk core_rst_n fe_rst_n host_rst_n scan_mode scan_en]
set_io_pin_constraint -group -order -pin_names $north_mid \
    -region top:[span [expr {$span_xm - 45.0}] [expr {$span_xm + 45.0}]]
set_io_pin_constraint -group -order -pin_names [lmap bit [lsort -integer -decreasing {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}] { set _ "scan_in\[$bit\]" }] \
    -region top:[span [expr {$span_xm - $reach}] [expr {$span_xm - 50.0}]]
set_io_pin_constraint -group -order -pin_names [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { set _ "scan_out\[$bit\]" }] \
    -region top:[span [expr {$span_xm + 50.0}] [expr {$span_xm + $reach}]]

# West: the front-end stream between the element buffer pairs.
set fe_pins [concat [lmap bit {15 14 13 12 11 10 9 8 7 6 5 4 3 2 1 0} { set _ "fe_tdata\[$bit\]" }] fe_tvalid fe_tlast fe_tready]
set_io_pin_constraint -group -order -pin_names $fe_pins -region left:[span [expr {$ym - 60.0}] [expr {$ym + 60.0}]]

# East: the host stream at the mouth of the output FIFO channel.
set host_pins [concat [lmap bit {31 30 29 28 27 26 25 24 23 22 21 20 19 18 17 16 15 14 13 12 11 10 9 8 7 6 5 4 3 2 1 0} { set _ "host_tdata\[$bit\]" }] host_tvalid host_tlast host_tuser host_tready]
set_io_pin_constraint -group -order -pin_names $host_pins -region right:[span [expr {$ym - 50.0}] [expr {$ym + 50.0}]]

place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -min_distance 2 -min_distance_in_tracks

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
puts $out [format "macro_halo_um2  %.0f" $macro_area]
puts $out [format "utilization     %.3f of the core less macros and halos, before scan" [expr {$cell_area / ($core_w * $core_h - $macro_area)}]]
close $out
