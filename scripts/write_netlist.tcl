# ==============================================================================
# write_netlist.tcl: logic netlist of a bayard_bf stage
# ==============================================================================

source flow/settings.tcl

foreach name {DESIGN NETLIST} {
    if {![info exists env($name)]} {
        puts stderr "write_netlist: $name is not set"
        exit 2
    }
}
set source_file $env(DESIGN)
set drop_ports  [expr {[info exists env(DROP_PORTS)] ? $env(DROP_PORTS) : ""}]
set drop_cells  [expr {[info exists env(DROP_CELLS)] ? $env(DROP_CELLS) : ""}]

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
# change put to use would take that change out of the proof.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc tie_cell {inst} {
    regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]
}

# The first use found of a matching cell, or nothing
proc cell_use {inst pattern} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { return "output $pin drives a port on net [$net getName]" }
            foreach other [$net getITerms] {
                if {[$other getId] == [$iterm getId]} continue
                set load [$other getInst]
                set name [plain_name $load]
                if {![tie_cell $inst]} { return "output $pin reaches $name on net [$net getName]" }
                if {![$other isInputSignal] || ![regexp $pattern $name] || [tie_cell $load]} {
                    return "output $pin reaches $name, not a spare input, on net [$net getName]"
                }
            }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL"} { return "input $pin is open" }
            if {[llength [$net getBTerms]]} { return "input $pin is on port net [$net getName]" }
            set ties 0
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                if {![tie_cell [$other getInst]]} {
                    return "input $pin is on net [$net getName], driven by [plain_name [$other getInst]]"
                }
                incr ties
            }
            if {!$ties} { return "input $pin is on net [$net getName], which no tie cell drives" }
        }
    }
    return ""
}

set dropped_cells 0
if {$drop_cells ne ""} {
    set matches {}
    set used {}
    foreach inst [$block getInsts] {
        if {![regexp $drop_cells [plain_name $inst]]} continue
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
