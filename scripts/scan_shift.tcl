# ==============================================================================
# scan_shift.tcl: netlist of a stitched bayard_bf layout
# ==============================================================================

source flow/settings.tcl

foreach name {DEF NETLIST} {
    if {![info exists env($name)]} {
        puts stderr "scan_shift: $name is not set"
        exit 2
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lefs {
    read_lef $view
}
read_def $env(DEF)

file mkdir [file dirname $env(NETLIST)]
write_verilog $env(NETLIST)
exit 0
