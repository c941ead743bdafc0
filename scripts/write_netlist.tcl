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

# Cells whose plain names match DROP_CELLS go with the nets that they alone
# held.
set dropped_cells 0
if {$drop_cells ne ""} {
    set nets {}
    foreach inst [$block getInsts] {
        if {![regexp $drop_cells [string map {\\ {}} [$inst getName]]]} continue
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
