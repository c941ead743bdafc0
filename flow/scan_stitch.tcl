# ==============================================================================
# scan_stitch.tcl: scan chains of bayard_bf, stitched by location
# ==============================================================================

# Runs after a first global placement. The scan flops of each clock domain
# are cut into upright strips of equal count, one chain a strip. Each strip
# is cut again into an even number of columns about 150 um wide, walked down
# and up in turn, so a chain starts and ends near the north edge, where its
# scan_in and scan_out pins stand.

set block [ord::get_db_block]
set db    [ord::get_db]

# The clock port behind a clock pin, through buffers, inverters, the clock
# muxes (input A0) and the clock gate (input CLK).
proc clock_port_of {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_mux2_*  { set iterm [$inst findITerm A0] }
            sg13g2_slgcp_* -
            sg13g2_lgcp_*  { set iterm [$inst findITerm CLK] }
            sg13g2_buf_*   -
            sg13g2_inv_*   { set iterm [$inst findITerm A] }
            default        { return "" }
        }
    }
    return ""
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set port [clock_port_of $clock_pin]
    if {$port eq ""} { error "scan_stitch: no clock port found behind [plain_name $inst]" }
    set loc [$inst getLocation]
    dict lappend flops $port [list [lindex $loc 0] [lindex $loc 1] $inst]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set dbu [$block getDefUnits]
set report [open $build/place/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s %12s" chain clock flops length_um]
set stitched 0

dict for {clock bits} $scan_chains {
    if {![dict exists $flops $clock]} { error "scan_stitch: no scan flops on $clock" }
    set members [lsort -integer -index 0 [dict get $flops $clock]]
    set count   [llength $members]
    set chains  [llength $bits]
    for {set index 0} {$index < $chains} {incr index} {
        set bit   [lindex $bits $index]
        set first [expr {($count * $index) / $chains}]
        set last  [expr {($count * ($index + 1)) / $chains - 1}]
        set strip [lrange $members $first $last]
        set width [expr {([lindex $strip end 0] - [lindex $strip 0 0]) / double($dbu)}]
        set columns [expr {max(2, 2 * int(round($width / 300.0)))}]
        set size  [llength $strip]
        set order {}
        for {set column 0} {$column < $columns} {incr column} {
            set part [lrange $strip [expr {($size * $column) / $columns}] [expr {($size * ($column + 1)) / $columns - 1}]]
            if {$column % 2 == 0} {
                lappend order {*}[lsort -integer -decreasing -index 1 $part]
            } else {
                lappend order {*}[lsort -integer -increasing -index 1 $part]
            }
        }

        # Each scan input reaches its chain through a buffer of its own, as
        # every other input port has one, fixed beside its pin like theirs.
        set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] "scan_in_buffer_$bit"]
        set previous [odb::dbNet_create $block "scan_in_buffered_$bit"]
        set in_net [port_net $block "scan_in\[$bit\]"]
        [$buffer findITerm A] connect $in_net
        [$buffer findITerm X] connect $previous
        fix_port_buffer [lindex [$in_net getBTerms] 0] $buffer

        set length 0.0
        set last_xy {}
        foreach member $order {
            lassign $member x y inst
            [$inst findITerm SCD] connect $previous
            set previous [output_net $block [$inst findITerm Q]]
            if {[llength $last_xy]} {
                set length [expr {$length + (abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])) / double($dbu)}]
            }
            set last_xy [list $x $y]
            incr stitched
        }

        # The RTL ties scan_out low: the port's buffer, fixed beside its pin,
        # takes the last flop of the chain instead.
        set out_net [port_net $block "scan_out\[$bit\]"]
        set buffer {}
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
        }
        if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            error "scan_stitch: scan_out\[$bit\] has no port buffer"
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $previous

        puts $report [format "%-6d %-9s %6d %12.0f" $bit $clock [llength $order] $length]
    }
}

# Tie cells and buffers that drove the scan outputs and now drive nothing.
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(tielo|tiehi|buf_\d+|inv_\d+)$} [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}

puts $report "stitched_flops $stitched"
close $report
