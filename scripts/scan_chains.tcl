# ==============================================================================
# scan_chains.tcl: chain report traced from a bayard_bf layout
# ==============================================================================

source flow/settings.tcl
source scripts/scan_trace.tcl

foreach name {DEF REPORT} {
    if {![info exists env($name)]} {
        puts stderr "scan_chains: $name is not set"
        exit 2
    }
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

if {[file extension $env(DEF)] eq ".odb"} {
    read_db $env(DEF)
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach view $sram_lefs {
        read_lef $view
    }
    read_def $env(DEF)
}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
if {[info exists env(ECO_SETTINGS)] && $env(ECO_SETTINGS) ne ""} {
    eco_read $env(ECO_SETTINGS)
}
eco_scan_check $block

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Each chain is traced from its scan_in bit and must end at the same scan_out
# bit on its planned clock. The length runs along x plus y from flop to flop,
# between the cells' origins as the stitching measured it, here on the cells'
# present places.
set lines [list [format "%-6s %-9s %6s %12s" chain clock flops length_um]]
set problems {}
set chained 0
set chain_flops {}
dict for {clock bits} $scan_chains {
    foreach bit $bits {
        lassign [trace_chain $block $bit] length clocks end flops
        if {$end ne "scan_out\[$bit\]"} { lappend problems "chain $bit ends at $end" }
        if {$clocks ne [list $clock]} { lappend problems "chain $bit is on [join $clocks +], not on $clock" }
        set distance 0
        set last {}
        foreach inst $flops {
            set location [$inst getLocation]
            if {[llength $last]} {
                incr distance [expr {abs([lindex $location 0] - [lindex $last 0]) + abs([lindex $location 1] - [lindex $last 1])}]
            }
            set last $location
        }
        lappend lines [format "%-6d %-9s %6d %12.0f" $bit $clock $length [expr {$distance / double($dbu)}]]
        incr chained $length
        lappend chain_flops {*}$flops
    }
}
eco_unchained $chain_flops
lappend lines "stitched_flops $chained"

foreach miss $eco_misses {
    lappend problems $miss
}
if {[llength $problems]} {
    foreach problem $problems {
        puts stderr "scan_chains: $problem"
    }
    puts stderr "scan_chains: no report written"
    exit 1
}

file mkdir [file dirname $env(REPORT)]
set out [open $env(REPORT) w]
puts $out [join $lines "\n"]
close $out
puts "scan_chains: $chained flops in [expr {[llength $lines] - 2}] chains, $env(REPORT)"
exit 0
