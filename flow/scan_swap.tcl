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

set out [open $build/floorplan/scan_swap.rpt w]
puts $out "swapped_flops   $swapped"
puts $out "kept_flops      [llength $kept]"
foreach name [lsort $kept] { puts $out "  $name" }
close $out
if {$swapped == 0} { error "scan_swap: no flop was swapped" }
