# ==============================================================================
# handoff.tcl: abstract, wires, constraints and timing views of the block
# ==============================================================================

source flow/common.tcl

# The views come from the finished layout. Another stage's views are
# written into a folder of their own.
set view  $::env(HANDOFF_VIEW)
set stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "finish"}]
set out   [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]
set db    $build/$stage/bayard_bf.odb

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
# Constraints of one mode in plain SDC
# ------------------------------------------------------------------------------

# Some port budgets of the committed constraints count from the register
# that the sign-off helper finds nearest the mean clock arrival, and the SoC's
# timer has no such helper. Each call is evaluated here on the finished tree
# with every corner's wires loaded, so that one register serves all corners,
# and is written out as that register's clock pin.
if {[regexp {^sdc-(func|shift|capture)$} $view -> mode]} {
    read_views $model_corners
    read_db $db
    foreach corner [dict keys $model_corners] {
        read_spef -corner $corner $out/bayard_bf_$corner.spef
    }
    set ::clock_tree_built 1
    set source_sdc [set sdc_$mode]
    read_sdc $source_sdc

    set input [open $source_sdc r]
    set lines [split [read -nonewline $input] "\n"]
    close $input

    # The core period is a variable of the committed constraints, and the
    # bounds that follow it are computed. The view holds their values for
    # the period that the views were written for, as plain SDC.
    source scripts/resolve_period.tcl
    if {[lsearch -regexp $lines {CORE_PERIOD}] >= 0} {
        set lines [resolve_core_period $lines [get_property [get_clocks core_clk] period]]
    }

    set written {}
    set references {}
    set after_source 0
    foreach line $lines {
        if {$after_source && [string trim $line] eq ""} {
            set after_source 0
            continue
        }
        set after_source 0
        if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
            set after_source 1
            continue
        }

        if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
            set words [at_mean_arrival $clock]
            if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
                error "handoff: no reference register of $clock on the finished tree"
            }
            set pin [get_full_name [lindex $words 3]]
            if {[regexp {[{}\\\s]} $pin]} { error "handoff: $pin cannot be written in braces" }
            dict set references $name "-clock $clock -reference_pin \[get_pins {$pin}\]"
            set means {}
            foreach corner [dict keys $model_corners] {
                lappend means "[format %.3f [mean_clock_arrival $clock $corner]] ns ($corner)"
            }
            lappend written "$indent# $clock register nearest its mean arrival of [join $means {, }]"
            continue
        }

        dict for {name words} $references {
            set line [string map [list "{*}\$$name" $words] $line]
        }
        if {![string match "#*" [string trim $line]] && [regexp {^\s*source\M|at_mean_arrival|mean_clock_arrival} $line]} {
            error "handoff: $source_sdc line not written out: $line"
        }
        lappend written $line
    }

    set full  [open $out/bayard_bf_$mode.sdc w]
    set model [open $out/model_sdc/bayard_bf_$mode.sdc w]
    foreach line $written {
        puts $full $line
        if {![regexp {^\s*set_driving_cell\M} $line]} { puts $model $line }
    }
    close $full
    close $model
    exit
}

# ------------------------------------------------------------------------------
# Timing model of one mode at one corner
# ------------------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners
# loaded, the fast model took the slow clock-to-output and hid hold misses.
lassign [split $view -] mode corner
if {![dict exists $model_corners $corner] || $mode ni {func shift capture}} {
    error "handoff: no view $view"
}
read_views [dict create $corner [dict get $model_corners $corner]]
read_db $db

# Wires before constraints, as in sign-off, so that the scan modes' port
# budgets count from the extracted clock arrival. The copy of the mode's
# constraints has no set_driving_cell, whose drive would otherwise be counted
# into every arc of the model.
read_spef $out/bayard_bf_$corner.spef
set ::clock_tree_built 1
read_sdc $out/model_sdc/bayard_bf_$mode.sdc

write_timing_model -corner $corner -library_name bayard_bf_${mode}_$corner -cell_name bayard_bf \
    $out/bayard_bf_${mode}_$corner.lib
