# ==============================================================================
# clock_skew.tcl: clock skew and insertion of bayard_bf per domain
# ==============================================================================

source flow/settings.tcl
source scripts/load_layout.tcl

set skew_limit 0.6
set insertion_limit {core_clk 3.0 fe_clk 2.7 host_clk 2.7 scan_clk 2.7}
set mode_clocks {func {core_clk fe_clk host_clk} shift {scan_clk} capture {scan_clk}}
set mode_sdc [dict create func $sdc_func shift $sdc_shift capture $sdc_capture]

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
    return $value
}

proc measure {} {
    global env hold_corners skew_limit insertion_limit mode_clocks mode_sdc rows

    # --------------------------------------------------------------------------
    # Inputs
    # --------------------------------------------------------------------------

    foreach name {DEF CORNER MODE} {
        if {![info exists env($name)]} { error "$name is not set" }
    }
    set corner $env(CORNER)
    set mode   $env(MODE)
    if {![dict exists $hold_corners $corner]} { error "no corner $corner in the flow settings" }
    if {![dict exists $mode_clocks $mode]} { error "no mode $mode" }
    if {![file readable $env(DEF)]} { error "cannot read $env(DEF)" }

    set parasitics [load_layout $corner [dict get $mode_sdc $mode]]
    puts "clock_skew: $env(DEF), corner $corner, mode $mode, $parasitics"

    # --------------------------------------------------------------------------
    # Sinks and arrivals
    # --------------------------------------------------------------------------

    set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    foreach clock [dict get $mode_clocks $mode] {
        # A register found on one clock lists every clock pin it has, so a
        # two-port macro brings the other port's pin too: each pin is kept
        # only where this clock arrives.
        set candidates [all_registers -clock $clock -edge_triggered -clock_pins]
        foreach macro $macros {
            foreach pin [get_pins -of_objects $macro] {
                if {[get_property $pin is_clock]} { lappend candidates $pin }
            }
        }
        set sinks {}
        foreach pin $candidates {
            foreach seen [get_property $pin clocks] {
                if {[get_name $seen] eq $clock} { dict set sinks [get_full_name $pin] $pin }
            }
        }
        if {![dict size $sinks]} { error "no sinks of $clock in mode $mode" }

        set times {}
        set missing {}
        dict for {name pin} $sinks {
            set value [arrival $pin]
            if {$value eq ""} {
                lappend missing $name
            } else {
                lappend times [list $value $name]
            }
        }
        if {![llength $times]} { error "no arrival at any sink of $clock" }
        set times [lsort -real -index 0 $times]
        set early [lindex $times 0]
        set late  [lindex $times end]
        set skew  [expr {[lindex $late 0] - [lindex $early 0]}]
        set limit [dict get $insertion_limit $clock]
        set pass  [expr {$skew <= $skew_limit && [lindex $late 0] <= $limit && ![llength $missing]}]
        lappend rows [list $clock $mode $corner [dict size $sinks] [llength $missing] \
            [lindex $early 0] [lindex $late 0] $skew $limit $pass [lindex $early 1] [lindex $late 1]]
    }
}

# ------------------------------------------------------------------------------
# Run and report
# ------------------------------------------------------------------------------

set rows {}
if {[catch measure message]} {
    puts stderr "clock_skew: cannot run: $message"
    exit 2
}

# Open items: a miss whose key (clock_ and clock, mode and corner) stands in
# signoff/pending is reported but does not fail.
set listed {}
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    foreach line [split [read $pending] "\n"] {
        if {[regexp {^(clock_\S+)} $line -> key]} { lappend listed $key }
    }
    close $pending
}

set failed 0
puts ""
puts [format "%-9s %-7s %-6s %7s %8s %8s %8s %8s %10s %s" clock mode corner sinks no_time min_ns max_ns skew_ns insertion result]
puts [string repeat - 90]
foreach row $rows {
    lassign $row clock mode corner sinks missing early late skew limit pass
    set result [expr {$pass ? "ok" : "MISS"}]
    if {!$pass && "clock_${clock}_${mode}_${corner}" in $listed} { set result "MISS, listed" }
    puts [format "%-9s %-7s %-6s %7d %8d %8.3f %8.3f %8.3f %10s %s" $clock $mode $corner $sinks $missing \
        $early $late $skew "<= $limit" $result]
    if {$result eq "MISS"} { incr failed }
}
puts [string repeat - 90]
puts "skew limit $skew_limit ns, arrivals are late (max) rise arrivals at each sink"
foreach row $rows {
    lassign $row clock mode corner sinks missing early late skew limit pass first last
    puts [format "  %-9s earliest %-60s latest %s" $clock $first $last]
}
if {$failed} {
    puts "clock_skew: FAIL, $failed clocks out of bounds"
    exit 1
}
puts "clock_skew: PASS"
exit 0
