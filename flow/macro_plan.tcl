# ==============================================================================
# macro_plan.tcl: outline, macro places and keep-outs of bayard_bf
# ==============================================================================

# Macro origins on the site and row grid, so that every macro lies inside the
# rows, from the core corners x0 y0 x1 y1. R0 has the pins to the south.
proc snap {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

proc snap_up {value step origin} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}

# Each output FIFO macro is snapped toward the channel between them, so that
# the strips between them and the outer banks keep whole rows. The pair
# stands fifo_cut um west of the core's east edge and the element buffers
# eb_cut um east of its west edge, for the nets that pass them.
# Element buffers 2 and 1 turn their pins toward the core band, so each
# channel between a pair holds the pins of one macro only.
proc macro_plan {x0 y0 x1 y1} {
    global eb_w eb_h bank_w bank_h pin_channel bank_gap site_w row_h fifo_cut eb_cut
    set ym           [expr {($y0 + $y1) / 2}]
    set bank_x_outer [snap [expr {$x1 - $bank_w}] $site_w $x0]
    set bank_x_inner [snap [expr {$bank_x_outer - $bank_gap - $bank_w}] $site_w $x0]
    set bank_y_north [snap [expr {$y1 - $bank_h}] $row_h $y0]
    set eb_y_3       [snap [expr {$y1 - $eb_h}] $row_h $y0]
    set eb_y_2       [snap [expr {$eb_y_3 - $pin_channel - $eb_h}] $row_h $y0]
    set eb_y_1       [snap [expr {$y0 + $eb_h + $pin_channel}] $row_h $y0]
    set eb_x         [snap [expr {$x0 + $eb_cut}] $site_w $x0]
    set fifo_x       [snap [expr {$x1 - $fifo_cut - $eb_w}] $site_w $x0]
    set fifo_y_hi    [snap [expr {$ym + $pin_channel / 2}] $row_h $y0]
    set fifo_y_lo    [snap_up [expr {$ym - $pin_channel / 2 - $eb_h}] $row_h $y0]
    list \
        {u_element_buffer[./]u_mem_3[./]u_macro$} $eb_x         $eb_y_3       R0 $eb_w   $eb_h \
        {u_element_buffer[./]u_mem_2[./]u_macro$} $eb_x         $eb_y_2       R0 $eb_w   $eb_h \
        {u_element_buffer[./]u_mem_1[./]u_macro$} $eb_x         $eb_y_1       MX $eb_w   $eb_h \
        {u_element_buffer[./]u_mem_0[./]u_macro$} $eb_x         $y0           MX $eb_w   $eb_h \
        {u_core[./]u_bank_2[./]u_mem[./]u_macro$} $bank_x_inner $bank_y_north R0 $bank_w $bank_h \
        {u_core[./]u_bank_3[./]u_mem[./]u_macro$} $bank_x_outer $bank_y_north R0 $bank_w $bank_h \
        {u_core[./]u_bank_0[./]u_mem[./]u_macro$} $bank_x_inner $y0           MX $bank_w $bank_h \
        {u_core[./]u_bank_1[./]u_mem[./]u_macro$} $bank_x_outer $y0           MX $bank_w $bank_h \
        {u_output_fifo[./]u_mem_hi[./]u_macro$}   $fifo_x       $fifo_y_hi    R0 $eb_w   $eb_h \
        {u_output_fifo[./]u_mem_lo[./]u_macro$}   $fifo_x       $fifo_y_lo    MX $eb_w   $eb_h
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Halo of each edge as {west south east north}. The output FIFO's pinless
# edge faces the pins of the outer bank across a strip that holds that bank's
# capture flops, so it keeps only fifo_bank_halo: with the full halo on both
# sides the strip would have two to four rows.
proc macro_halos {name orient} {
    global macro_halo fifo_bank_halo fifo_pattern
    set halos [list $macro_halo $macro_halo $macro_halo $macro_halo]
    if {[regexp $fifo_pattern $name]} {
        switch -- $orient {
            R0      { lset halos 3 $fifo_bank_halo }
            MX      { lset halos 1 $fifo_bank_halo }
            default { error "macro_halos: $name in $orient has no planned pinless edge" }
        }
    }
    return $halos
}

# Keep-out box of a macro at x0 y0 x1 y1, clipped to the core, or the
# unclipped box without the core.
proc macro_keepout {name orient box {core {}}} {
    lassign $box x0 y0 x1 y1
    lassign [macro_halos $name $orient] west south east north
    set keepout [list [expr {$x0 - $west}] [expr {$y0 - $south}] [expr {$x1 + $east}] [expr {$y1 + $north}]]
    if {![llength $core]} { return $keepout }
    lassign $keepout kx0 ky0 kx1 ky1
    lassign $core cx0 cy0 cx1 cy1
    list [expr {max($kx0, $cx0)}] [expr {max($ky0, $cy0)}] [expr {min($kx1, $cx1)}] [expr {min($ky1, $cy1)}]
}

# Area of the union of boxes that overlap in pairs at most
proc boxes_area {boxes} {
    set area 0.0
    for {set i 0} {$i < [llength $boxes]} {incr i} {
        lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
        set area [expr {$area + max(0.0, $ax1 - $ax0) * max(0.0, $ay1 - $ay0)}]
        for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
            lassign [lindex $boxes $j] bx0 by0 bx1 by1
            set area [expr {$area - max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
        }
    }
    return $area
}

# Area that the planned macros and their keep-outs take from a core
proc blocked_area {x0 y0 x1 y1} {
    set boxes {}
    foreach {pattern x y orient w h} [macro_plan $x0 $y0 $x1 $y1] {
        set name [string trimright [regsub -all {\[\./\]} $pattern .] {$}]
        lappend boxes [macro_keepout $name $orient [list $x $y [expr {$x + $w}] [expr {$y + $h}]] \
            [list $x0 $y0 $x1 $y1]]
    }
    boxes_area $boxes
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Synthesized cell area over a core at the margins, less the planned keep-outs
proc start_utilization {core_w core_h} {
    global synth_area core_margin margin_y
    set x0 $core_margin
    set y0 $margin_y
    expr {$synth_area / ($core_w * $core_h - [blocked_area $x0 $y0 [expr {$x0 + $core_w}] [expr {$y0 + $core_h}]])}
}
