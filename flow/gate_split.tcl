# ==============================================================================
# gate_split.tcl: register group gates split into leaf copies
# ==============================================================================

# The RTL has one gate per enable. The kit's gates come in drive 1 only, so
# each register group gate of u_core is copied until no copy drives more than
# gate_leaf_flops flops. Each register word is split evenly between copies of
# its own, in bit order, so that a copy drives bits of one word, which the
# placement keeps together.

set block [ord::get_db_block]

proc register_word {inst} {
    set name [regsub {\$_.*$} [plain_name $inst] {}]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> word bit]} {
        return [list $word $bit]
    }
    return [list $name 0]
}

set split_gates 0
set copies      0
foreach gate [find_insts sg13g2_slgcp_* {^u_core[.]}] {
    set clock_net [[$gate findITerm GCLK] getNet]
    if {$clock_net eq "NULL"} continue

    set words {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {![[$sink getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
            error "gate_split: [plain_name $gate] drives [plain_name $sink]/[[$iterm getMTerm] getName], not a flop clock"
        }
        lassign [register_word $sink] word bit
        dict lappend words $word [list $bit $iterm]
    }
    set sinks [llength [$clock_net getITerms]]
    if {$sinks - 1 <= $gate_leaf_flops} continue

    set groups {}
    foreach word [lsort -dictionary [dict keys $words]] {
        set bits  [lsort -integer -index 0 [dict get $words $word]]
        set width [llength $bits]
        set parts [expr {($width + $gate_leaf_flops - 1) / $gate_leaf_flops}]
        for {set part 0} {$part < $parts} {incr part} {
            set low  [expr {$part * $width / $parts}]
            set high [expr {($part + 1) * $width / $parts - 1}]
            lappend groups [lmap entry [lrange $bits $low $high] { lindex $entry 1 }]
        }
    }

    # The first group stays on the gate itself.
    set master [$gate getMaster]
    set inputs {}
    foreach pin {CLK GATE SCE} {
        dict set inputs $pin [[$gate findITerm $pin] getNet]
    }
    for {set index 1} {$index < [llength $groups]} {incr index} {
        set copy [odb::dbInst_create $block $master "[$gate getName]_$index"]
        dict for {pin net} $inputs {
            [$copy findITerm $pin] connect $net
        }
        set leaf [odb::dbNet_create $block "[$clock_net getName]_$index"]
        [$copy findITerm GCLK] connect $leaf
        foreach iterm [lindex $groups $index] {
            $iterm disconnect
            $iterm connect $leaf
        }
        incr copies
    }
    incr split_gates
}
puts "gate_split: $split_gates gates split into $copies more copies"
