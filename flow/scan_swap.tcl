# ==============================================================================
# scan_swap.tcl: replace flops by scan flops, scan enable wired
# ==============================================================================

# Every flop but the first stage of a synchronizer becomes its scan twin under
# the same name and connections. SCE goes to scan_en, which repair buffers
# later; SCD stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master_name]} continue
    set name [$inst getName]
    if {[regexp $scan_skip [plain_name $inst]]} {
        lappend kept [plain_name $inst]
        continue
    }
    set scan_master [$db findMaster [dict get $scan_swap $master_name]]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr swapped
}

# The register group gates take scan_en at SCE through buffers of synthesis,
# which no timing repair sees, since scan_en is constant in both modes. They
# join the port net instead, and repair buffers it with the flops' SCE pins.
proc from_buffered_port {net port_net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {$net eq $port_net} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SCE]
    set test_net [$test_pin getNet]
    if {$test_net eq $enable_net || ![from_buffered_port $test_net $enable_net]} continue
    $test_pin disconnect
    $test_pin connect $enable_net
    incr gates
}

set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        set removed 1
    }
}

set out [open $build/floorplan/scan_swap.rpt w]
puts $out "swapped_flops   $swapped"
puts $out "kept_flops      [llength $kept]"
puts $out "gates_on_port   $gates"
foreach name [lsort $kept] { puts $out "  $name" }
close $out
if {$swapped == 0} { error "scan_swap: no flop was swapped" }
