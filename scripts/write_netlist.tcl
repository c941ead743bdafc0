# ==============================================================================
# write_netlist.tcl: logic netlist of a bayard_bf stage
# ==============================================================================

source flow/settings.tcl
source scripts/scan_trace.tcl

foreach name {DESIGN NETLIST} {
    if {![info exists env($name)]} {
        puts stderr "write_netlist: $name is not set"
        exit 2
    }
}
set source_file $env(DESIGN)
set drop_ports  [expr {[info exists env(DROP_PORTS)] ? $env(DROP_PORTS) : ""}]
set drop_cells  [expr {[info exists env(DROP_CELLS)] ? $env(DROP_CELLS) : ""}]
set eco_file    [expr {[info exists env(ECO_SETTINGS)] ? $env(ECO_SETTINGS) : ""}]
if {$eco_file ne "" && [catch {eco_read $eco_file} message]} {
    puts stderr "write_netlist: $message"
    exit 2
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[file extension $source_file] eq ".odb"} {
    read_db $source_file
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach view $sram_lefs {
        read_lef $view
    }
    if {[file extension $source_file] eq ".def"} {
        read_def $source_file
    } else {
        read_verilog $source_file
        link_design $design
    }
}
set block [ord::get_db_block]

# A netlist without spares, such as synthesis writes, is written as it is:
# the ECO's settings hold for layouts alone.
if {$eco_given} {
    set spares 0
    foreach inst [$block getInsts] {
        if {[regexp $spare_pattern [plain_name $inst]]} { incr spares }
    }
    if {!$spares} {
        puts "write_netlist: no spare cells in $source_file, so the ECO's settings do not apply"
        set eco_given 0
    }
}

# ------------------------------------------------------------------------------
# Physical-only cells
# ------------------------------------------------------------------------------

# Fill, decap, tap and antenna cells carry no logic and are left out.
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_ANTENNACELL CORE_WELLTAP ENDCAP}
        || [regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "write_netlist: physical-only cells removed $removed"

# ------------------------------------------------------------------------------
# Dropped cells
# ------------------------------------------------------------------------------

# A cell whose plain name matches DROP_CELLS is left out only while unused,
# with its outputs open and every input on a net that tie cells alone drive.
# A tie cell is left out while its output reaches only inputs of such cells.
# Any other match stops the run, since leaving out a spare that a metal
# change put to use would take that change out of the proof. The spares that
# the ECO's settings list stay in, with any tie cell that still holds one of
# their inputs.
proc holds_listed {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal] && [eco_listed [plain_name [$other getInst]]]} { return 1 }
        }
    }
    return 0
}

set dropped_cells 0
set kept_cells 0
if {$drop_cells ne ""} {
    set matches {}
    set used {}
    foreach inst [$block getInsts] {
        if {![regexp $drop_cells [plain_name $inst]]} continue
        if {[eco_listed [plain_name $inst]] || ([tie_cell $inst] && [holds_listed $inst])} {
            incr kept_cells
            continue
        }
        lappend matches $inst
        set use [cell_use $inst $drop_cells]
        if {$use ne ""} { lappend used "[plain_name $inst]: $use" }
    }
    if {[llength $used]} {
        foreach line $used {
            puts stderr "write_netlist: spare in use, $line"
        }
        puts stderr "write_netlist: [llength $used] cells matching DROP_CELLS are in use and cannot be left out"
        exit 1
    }

    set nets {}
    foreach inst $matches {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr dropped_cells
    }
    foreach net [dict values $nets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
}
puts "write_netlist: cells dropped $dropped_cells"

# ------------------------------------------------------------------------------
# ECO scan cells and registers
# ------------------------------------------------------------------------------

# The scan cells must pass their role check before the netlist goes to a
# proof. Each new flop then takes the name that synthesis of the patched RTL
# gives its register, read from REGISTER_NETLIST (else the ECO's synthesized
# netlist), so that a register-by-register proof pairs the two.
if {$eco_given} {
    puts "write_netlist: ECO cells kept $kept_cells"
    eco_scan_check $block
    set chain_flops {}
    dict for {clock bits} $scan_chains {
        foreach bit $bits {
            lappend chain_flops {*}[lindex [trace_chain $block $bit] 3]
        }
    }
    eco_unchained $chain_flops
    if {[llength $eco_misses]} {
        foreach miss $eco_misses {
            puts stderr "write_netlist: $miss"
        }
        puts stderr "write_netlist: [llength $eco_misses] scan cell checks failed"
        exit 1
    }

    set register_file [expr {[info exists env(REGISTER_NETLIST)] ? $env(REGISTER_NETLIST) : "$build/eco_synth/bayard_bf.v"}]
    if {[llength $eco_settings::eco_registers]} {
        if {![file readable $register_file]} {
            puts stderr "write_netlist: cannot read $register_file for the register names"
            exit 2
        }
        set file [open $register_file r]
        set text [read $file]
        close $file
    }
    foreach {flop register} $eco_settings::eco_registers {
        set inst [$block findInst $flop]
        if {$inst eq "NULL" || ![eco_listed $flop]} {
            puts stderr "write_netlist: register flop $flop is not a listed cell of the layout"
            exit 1
        }
        set quoted [regsub -all {[][\\.$^*+?(){}|]} $register {\\&}]
        set names [lsort -unique [regexp -all -inline "\\\\$quoted\\\$_\\w+_(?=\\s)" $text]]
        if {[llength $names] != 1} {
            puts stderr "write_netlist: [llength $names] instances of register $register in $register_file"
            exit 1
        }
        set name [string range [lindex $names 0] 1 end]
        if {[$block findInst $name] ne "NULL"} {
            puts stderr "write_netlist: $name is already taken"
            exit 1
        }
        $inst rename $name
        puts "write_netlist: $flop renamed $name"
    }
}

# ------------------------------------------------------------------------------
# Dropped ports
# ------------------------------------------------------------------------------

# Ports named in DROP_PORTS go with every bit of their bus. The nets stay, so
# their drivers still appear in the netlist with no load.
set dropped 0
foreach bterm [$block getBTerms] {
    set base [regsub {\[\d+\]$} [$bterm getName] {}]
    if {$base ni $drop_ports} continue
    set net [$bterm getNet]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
    odb::dbBTerm_destroy $bterm
    incr dropped
}
puts "write_netlist: port bits dropped $dropped"

file mkdir [file dirname $env(NETLIST)]
write_verilog $env(NETLIST)
exit 0
