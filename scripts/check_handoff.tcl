# ==============================================================================
# check_handoff.tcl: port timing of one hand-off timing model
# ==============================================================================

proc fail {message} {
    puts stderr "check_handoff: cannot run: $message"
    exit 2
}

foreach name {MODEL CELL_LIBERTY SDC MODE CORNER OUT} {
    if {![info exists env($name)] || $env($name) eq ""} { fail "$name is not set" }
}
foreach name {MODEL CELL_LIBERTY SDC} {
    if {![file readable $env($name)]} { fail "cannot read $env($name)" }
}

# ------------------------------------------------------------------------------
# Top level around the model
# ------------------------------------------------------------------------------

# The model is the only cell of a top level whose ports meet its pins
# directly, so that its port slacks compare with those of the flat layout.

read_liberty $env(CELL_LIBERTY)
if {[catch {read_liberty $env(MODEL)} message]} { fail "$env(MODEL): $message" }
set cells [get_lib_cells */bayard_bf]
if {[llength $cells] != 1} { fail "$env(MODEL) holds [llength $cells] cells named bayard_bf" }
set cell [lindex $cells 0]

set declarations {}
set connections {}
set names {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set name [get_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} { fail "port $name is $direction" }
    set range ""
    if {[$port is_bus]} {
        if {![regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> from to]} { fail "bus [$port bus_name] has no range" }
        set range "\[$from:$to\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
    lappend names $name
}
$ports finish

file mkdir [file dirname $env(OUT)]
set top_file [file rootname $env(OUT)]_top.v
set out [open $top_file w]
puts $out "module handoff_top ([join $names {, }]);"
puts $out [join $declarations "\n"]
puts $out "  bayard_bf u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out

read_verilog $top_file
link_design handoff_top

# ------------------------------------------------------------------------------
# Constraints as signed off
# ------------------------------------------------------------------------------

# The constraints are read whole, derates and drivers included. The model's
# setup arcs hold the block's derated paths already, and its clock-to-output
# arcs take the derate here, as they will at the SoC.
set ::clock_tree_built 1
if {[catch {read_sdc $env(SDC)} message]} { fail "$env(SDC): $message" }

# ------------------------------------------------------------------------------
# Port slacks and clock insertion
# ------------------------------------------------------------------------------

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} { return "" }
    set path [lindex $paths 0]
    set clock [$path target_clk]
    list [sta::time_sta_ui [$path slack]] [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
}

set out [open $env(OUT) w]
puts $out "# model $env(MODEL) mode $env(MODE) corner $env(CORNER)"
foreach port [get_ports -quiet {fe_t* host_t*}] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set found [worst max -from $port]
        set kind setup
    } else {
        set found [worst max -to $port]
        set kind output
    }
    if {$found eq ""} {
        puts $out "$kind\t$name\t-\t-"
    } else {
        puts $out "$kind\t$name\t[lindex $found 1]\t[format %.4f [lindex $found 0]]"
    }
}

# Insertion from the clock port to the block's sinks, the model's clock tree
# arcs included, as the rising edge's earliest and latest.
foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable report [list report_clock_latency -clock $clock -include_internal_latency -digits 4]
    set found ""
    set rising 0
    foreach line [split $report "\n"] {
        if {[string match "rise -> rise*" [string trim $line]]} { set rising 1 }
        if {$rising && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} {
            set found [list $early $late]
            break
        }
    }
    if {$found eq ""} { fail "no rising latency of $name in report_clock_latency" }
    lassign $found early late
    puts $out "insertion\t$name\t$early\t$late"
}
close $out
puts "check_handoff: wrote $env(OUT)"
exit 0
