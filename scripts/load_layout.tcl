# ==============================================================================
# load_layout.tcl: one corner of a finished layout for timing
# ==============================================================================

# Reads the views of one corner, the DEF, one mode's constraints and the
# wires: SPEF_DIR names a folder of one extraction a corner, named after the
# corner's cell views as the sign-off run writes them, SPEF one file, and
# otherwise the placement is estimated. Options for the SPEF reader may
# follow. Returns what gave the wires.
proc load_layout {corner sdc args} {
    global env tech_lef cell_lef sram_lefs kit srams hold_corners rc_file signal_layers clock_layers

    if {![dict exists $hold_corners $corner]} { error "no corner $corner in the flow settings" }
    if {![file readable $env(DEF)]} { error "cannot read $env(DEF)" }
    lassign [dict get $hold_corners $corner] cell_views memory_views
    read_lef $tech_lef
    read_lef $cell_lef
    foreach view $sram_lefs {
        read_lef $view
    }
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_views.lib
    foreach sram $srams {
        read_liberty $kit/sg13g2_sram/lib/${sram}_$memory_views.lib
    }
    read_def $env(DEF)

    # The constraints set propagated clocks once the tree is marked built.
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    if {[info exists env(SPEF_DIR)] && $env(SPEF_DIR) ne ""} {
        set spef $env(SPEF_DIR)/$cell_views.spef
        if {![file readable $spef]} { error "cannot read $spef" }
        read_spef {*}$args $spef
        return "SPEF $spef"
    }
    if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
        read_spef {*}$args $env(SPEF)
        return "SPEF $env(SPEF)"
    }
    source $rc_file
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    return "placement estimate"
}
