# ==============================================================================
# fill_rc_timing.tcl: worst slacks with scaled wire capacitance
# ==============================================================================

source flow/settings.tcl

foreach name {FILL_RC_DEF FILL_RC_SPEF FILL_RC_CORNER FILL_RC_SCALE FILL_RC_COPY CORE_PERIOD} {
    if {![info exists env($name)] || $env($name) eq ""} { error "fill_rc_timing: $name is not set" }
}
set corner $env(FILL_RC_CORNER)
set scale  $env(FILL_RC_SCALE)
if {![dict exists $hold_corners $corner]} { error "fill_rc_timing: no corner $corner in the flow settings" }
if {![string is double -strict $scale] || $scale < 1.0} { error "fill_rc_timing: bad scale $scale" }
foreach name {FILL_RC_DEF FILL_RC_SPEF} {
    if {![file readable $env($name)]} { error "fill_rc_timing: cannot read $env($name)" }
}

# ------------------------------------------------------------------------------
# Scaled extraction
# ------------------------------------------------------------------------------

# The C unit scales every ground and coupling capacitance of the file at
# once. Sign-off's files carry the corner's own factor there already.
set source [open $env(FILL_RC_SPEF) r]
set target [open $env(FILL_RC_COPY) w]
set unit ""
while {[gets $source line] >= 0} {
    if {$unit eq "" && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit unit_name]} {
        set line "*C_UNIT [format %.6g [expr {$unit * $scale}]] $unit_name"
    }
    puts $target $line
}
close $source
close $target
if {$unit eq ""} { error "fill_rc_timing: no C unit in $env(FILL_RC_SPEF)" }
puts "fill_rc_timing: C unit $unit scaled by $scale"

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The views that sign-off reads: the platform's where it has one, else the
# kit's.
lassign [dict get $hold_corners $corner] cell_views memory_views
proc view {name} {
    global platform kit
    set path $platform/lib/$name.lib
    if {[file exists $path]} { return $path }
    if {[string match RM_* $name]} { return $kit/sg13g2_sram/lib/$name.lib }
    return $kit/sg13g2_stdcell/lib/$name.lib
}
read_liberty [view sg13g2_stdcell_$cell_views]
foreach sram $srams {
    read_liberty [view ${sram}_$memory_views]
}
read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lefs {
    read_lef $view
}
read_def $env(FILL_RC_DEF)

# The constraints place the port delays from the clock arrivals that they
# ask for, so the wires are read before them and again after.
read_spef $env(FILL_RC_COPY)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $env(FILL_RC_COPY)

# ------------------------------------------------------------------------------
# Worst slacks
# ------------------------------------------------------------------------------

with_output_to_variable annotation {report_parasitic_annotation}
puts $annotation
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "fill_rc_timing: corner %s scale %.4f setup_ns %.4f hold_ns %.4f" $corner $scale $setup $hold]
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
