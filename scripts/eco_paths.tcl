# ==============================================================================
# eco_paths.tcl: slack of the ECO's new paths and the worst paths
# ==============================================================================

source flow/settings.tcl
source eco/settings.tcl
source scripts/load_layout.tcl

foreach name {DEF CORNER MODE REPORT} {
    if {![info exists env($name)]} {
        puts stderr "eco_paths: $name is not set"
        exit 2
    }
}
set mode_sdc [dict create func $sdc_func shift $sdc_shift capture $sdc_capture]
set corner $env(CORNER)
set mode   $env(MODE)
set check  [expr {$corner eq "slow" ? "max" : "min"}]
set parasitics [load_layout $corner [dict get $mode_sdc $mode]]

lassign [lindex $eco_scan_cells 0] - mux - flop
set group [regsub {_flop_0$} $flop {}]
foreach cell $eco_cells {
    if {[string match *_and_or_0 $cell] && ![string match ${group}_* $cell]} { set desc_gate $cell }
}
set next_gate ${group}_and_or_0
set set_gate  ${group}_nor2_0

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

proc clock_of {path property} {
    set clock [get_property $path $property]
    return [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
}

# name, then the options that pick the path, by mode
set func_paths [list \
    "header_write to descriptor bit 26"  [list -through [get_pins $desc_gate/A2] -through [get_pins $desc_gate/X]] \
    "tables_applied to descriptor bit 26" [list -from [get_pins $flop/CLK] -through [get_pins $desc_gate/A1]] \
    "copy_enable to tables_applied"      [list -through [get_pins $set_gate/A] -to [get_pins $flop/D]] \
    "host_flush to tables_applied"       [list -through [get_pins $set_gate/B] -to [get_pins $flop/D]] \
    "tables_applied to itself"           [list -from [get_pins $flop/CLK] -through [get_pins $next_gate/A1] -to [get_pins $flop/D]]]
set next_bit [get_pins -of_objects [get_nets -of_objects [get_pins $flop/Q]] -filter "direction == input && name == SCD"]
set shift_paths [list \
    "chain bit to tables_applied"        [list -through [get_pins $mux/A1] -to [get_pins $flop/D]] \
    "tables_applied to next chain bit"   [list -from [get_pins $flop/CLK] -to $next_bit]]
set paths [expr {$mode eq "func" ? $func_paths : $shift_paths}]

set report [open $env(REPORT) w]
puts $report "# $env(DEF), corner $corner, mode $mode, [expr {$check eq "max" ? "setup" : "hold"}], $parasitics"
puts $report [format "%-38s %-10s %-10s %9s  %s" path launch capture slack endpoint]
set missing 0
foreach {name options} $paths {
    set found [find_timing_paths -path_delay $check {*}$options -group_path_count 1]
    if {![llength $found]} {
        puts $report [format "%-38s %s" $name "no path"]
        incr missing
        continue
    }
    set path [lindex $found 0]
    puts $report [format "%-38s %-10s %-10s %9.3f  %s" $name [clock_of $path startpoint_clock] \
        [clock_of $path endpoint_clock] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# The worst paths of the mode, one an endpoint
puts $report "\nWorst paths"
puts $report [format "%-9s %-10s %-10s  %s" slack launch capture "start -> end"]
set worst [lrange [lsort -real -index 0 [lmap path [find_timing_paths -path_delay $check -group_path_count 5 \
    -endpoint_path_count 1] {list [get_property $path slack] $path}]] 0 4]
foreach entry $worst {
    set path [lindex $entry 1]
    puts $report [format "%9.3f %-10s %-10s  %s -> %s" [get_property $path slack] \
        [clock_of $path startpoint_clock] [clock_of $path endpoint_clock] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
if {$missing} {
    puts stderr "eco_paths: $missing paths not found"
    exit 1
}
exit 0
