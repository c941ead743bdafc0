# ==============================================================================
# handoff.tcl: abstract and timing views of the finished block
# ==============================================================================

source flow/common.tcl

set view $::env(HANDOFF_VIEW)
set out  $build/handoff

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$view eq "lef"} {
    read_db $build/finish/bayard_bf.odb
    write_abstract_lef -bloat_occupied_layers $out/bayard_bf.lef
    exit
}

# ------------------------------------------------------------------------------
# Timing model of one mode at one corner
# ------------------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners
# loaded, the fast model took the slow clock-to-output and hid hold misses.
lassign [split $view -] mode corner
read_views [dict create $corner [dict get $model_corners $corner]]
read_db $build/finish/bayard_bf.odb

# The copy of the mode's constraints has no set_driving_cell, whose drive
# would otherwise be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $out/model_sdc/bayard_bf_$mode.sdc
read_spef $out/bayard_bf.spef

write_timing_model -library_name bayard_bf_${mode}_$corner -cell_name bayard_bf \
    $out/bayard_bf_${mode}_$corner.lib
