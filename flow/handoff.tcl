# ==============================================================================
# handoff.tcl: abstract, wires and timing views of the finished block
# ==============================================================================

source flow/common.tcl

set view $::env(HANDOFF_VIEW)
set out  $build/handoff
set db   $build/finish/bayard_bf.odb

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the block uses, Metal1 to TopMetal1, is blocked over the
# whole die, so the SoC reaches the block only at its pins and from TopMetal2.
if {$view eq "lef"} {
    read_db $db
    write_abstract_lef -bloat_occupied_layers $out/bayard_bf.lef
    exit
}

# ------------------------------------------------------------------------------
# Extracted wires, one file a corner
# ------------------------------------------------------------------------------

# The kit's extraction rules hold the nominal corner only. The slow and fast
# files carry the same wires with the capacitance scaled by 1.12 and 0.88 in
# their C unit, the spread that the sign-off timing takes for max and min RC.
set wire_scale {slow 1.12 typ 1.0 fast 0.88}

if {$view eq "spef"} {
    read_db $db
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out/bayard_bf_typ.spef

    dict for {corner scale} $wire_scale {
        if {$corner eq "typ"} continue
        set source [open $out/bayard_bf_typ.spef r]
        set target [open $out/bayard_bf_$corner.spef w]
        set scaled 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit name]} {
                puts $target "*C_UNIT [expr {$unit * $scale}] $name"
                set scaled 1
                break
            }
            puts $target $line
        }
        fcopy $source $target
        close $source
        close $target
        if {!$scaled} { error "handoff: no C unit in $out/bayard_bf_typ.spef" }
    }
    exit
}

# ------------------------------------------------------------------------------
# Timing model of one mode at one corner
# ------------------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners
# loaded, the fast model took the slow clock-to-output and hid hold misses.
lassign [split $view -] mode corner
if {![dict exists $model_corners $corner] || $mode ni {func shift}} {
    error "handoff: no view $view"
}
read_views [dict create $corner [dict get $model_corners $corner]]
read_db $db

# Wires before constraints, as in sign-off, so that the shift mode's port
# budgets count from the extracted clock arrival. The copy of the mode's
# constraints has no set_driving_cell, whose drive would otherwise be counted
# into every arc of the model.
read_spef $out/bayard_bf_$corner.spef
set ::clock_tree_built 1
read_sdc $out/model_sdc/bayard_bf_$mode.sdc

write_timing_model -corner $corner -library_name bayard_bf_${mode}_$corner -cell_name bayard_bf \
    $out/bayard_bf_${mode}_$corner.lib
