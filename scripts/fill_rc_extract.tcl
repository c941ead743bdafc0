# ==============================================================================
# fill_rc_extract.tcl: sign-off extraction of one DEF
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lefs {
    read_lef $view
}
read_def $::env(FILL_RC_DEF)

set block [ord::get_db_block]
puts "fill_rc_extract: [llength [$block getFills]] fill shapes, [llength [$block getNets]] nets"

# Cut resistances in ohm, as sign-off sets them
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(FILL_RC_SPEF)
