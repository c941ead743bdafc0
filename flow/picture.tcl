# ==============================================================================
# picture.tcl: pictures of bayard_bf from its DEF
# ==============================================================================

source flow/settings.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]

read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lefs {
    read_lef $view
}
read_def $build/$stage/bayard_bf.def

# Cells and macros only before routing. The finished layout shows its signal
# and clock wires as well, without the supply grid.
set hidden {"Nets/Power" "Nets/Ground" "Layers/TopMetal1" "Layers/TopMetal2"}
if {$stage ne "finish"} {
    lappend hidden "Nets/Signal" "Nets/Clock" "Layers/Metal5" "Layers/Metal4"
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]

# The core_clk tree alone: its buffers' nets and the register group gates'
# leaves are drawn as clock nets, every other net as a hidden signal net, and
# no cell but the macros.
if {[info exists ::env(PICTURE_TREE)]} {
    foreach net [[ord::get_db_block] getNets] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set core [expr {$driver ne "" && ([regexp {^core_(trunk|gated|free)} [$driver getName]]
            || [string match sg13g2_*lgcp_* [[$driver getMaster] getName]])}]
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            $net setSigType [expr {$core ? "CLOCK" : "SIGNAL"}]
        }
    }
    foreach control {"Nets/Signal" "Instances/StdCells/*" "Instances/Physical/*"} {
        lappend options -display_option [list $control false]
    }
    save_image -width $width {*}$options $build/$stage/core_clk_tree.png
    exit
}

# Routing congestion of the global routes, redrawn from the stage's placement
# with the flow's layer adjustments, over the cells and macros.
if {[info exists ::env(PICTURE_CONGESTION)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer share} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $share
    }
    global_route -allow_congestion
    gui::set_heatmap Routing rebuild
    lappend options -display_option [list "Heat Maps/Routing Congestion" true]
    save_image -width $width {*}$options $build/$stage/congestion.png
    exit
}

save_image -width $width {*}$options $build/$stage/$stage.png
