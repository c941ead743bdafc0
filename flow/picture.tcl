# ==============================================================================
# picture.tcl: pictures of the placed bayard_bf from its DEF
# ==============================================================================

source flow/settings.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]

read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lefs {
    read_lef $view
}
read_def $build/$stage/bayard_bf.def

# Cells and macros only: nets and the upper metals are left out.
set hidden {
    "Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock"
    "Layers/TopMetal1" "Layers/TopMetal2" "Layers/Metal5" "Layers/Metal4"
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 1200 {*}$options $build/$stage/$stage.png
