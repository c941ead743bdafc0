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
save_image -width $width {*}$options $build/$stage/$stage.png
