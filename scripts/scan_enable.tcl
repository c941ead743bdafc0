# ==============================================================================
# scan_enable.tcl: timing of scan_en at the test enables
# ==============================================================================

source flow/settings.tcl
source scripts/load_layout.tcl

set sdc [expr {[info exists env(SCAN_ENABLE_SDC)] ? $env(SCAN_ENABLE_SDC) : "constraints/bayard_bf_scan_enable.sdc"}]

proc measure {} {
    global env sdc
    foreach name {DEF CORNER} {
        if {![info exists env($name)]} { error "$name is not set" }
    }
    set parasitics [load_layout $env(CORNER) $sdc]
    puts "scan_enable: $env(DEF), corner $env(CORNER), $sdc, $parasitics"

    set enables [get_pins -hierarchical -filter "lib_pin_name == SCE"]
    if {![llength $enables]} { error "no test enable pins" }
    set result {}
    foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -from [get_ports scan_en] -to $enables \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} { error "no $kind path from scan_en" }
        set worst [lindex $paths 0]
        dict set result $kind [list [llength $paths] [sta::time_sta_ui [$worst slack]] \
            [get_full_name [$worst pin]]]
    }
    set latest 0.0
    foreach pin $enables {
        set value [get_property $pin arrival_max_rise]
        if {[string is double -strict $value] && abs($value) < 1e6} { set latest [expr {max($latest, $value)}] }
    }
    set start 1e30
    foreach pin [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] {
        set start [expr {min($start, [get_property $pin arrival_max_rise])}]
    }
    dict set result pins [llength $enables]
    dict set result latest [expr {$latest - $start}]
    return $result
}

if {[catch measure result]} {
    puts stderr "scan_enable: cannot run: $result"
    exit 2
}

set failed 0
puts [format "%-6s %-6s %8s %10s %s" check corner paths slack_ns endpoint]
foreach kind {setup hold} {
    lassign [dict get $result $kind] count slack endpoint
    puts [format "%-6s %-6s %8d %10.3f %s" $kind $env(CORNER) $count $slack $endpoint]
    if {$slack < 0.0} { incr failed }
}
puts [format "test enable pins %d, scan_en pin to latest test enable %.3f ns" [dict get $result pins] [dict get $result latest]]
if {$failed} {
    puts "scan_enable: FAIL"
    exit 1
}
puts "scan_enable: PASS"
exit 0
