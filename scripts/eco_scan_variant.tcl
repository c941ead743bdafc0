# ==============================================================================
# eco_scan_variant.tcl: ECO layout copy with its scan mux miswired
# ==============================================================================

source flow/settings.tcl

foreach name {DEF CHANGE MUX COPY_DEF COPY_NETLIST} {
    if {![info exists env($name)]} {
        puts stderr "eco_scan_variant: $name is not set"
        exit 2
    }
}
if {$env(CHANGE) ni {select swap}} {
    puts stderr "eco_scan_variant: CHANGE is select or swap, not $env(CHANGE)"
    exit 2
}

read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lefs {
    read_lef $view
}
read_def $env(DEF)
set block [ord::get_db_block]

set mux [$block findInst $env(MUX)]
if {$mux eq "NULL"} {
    puts stderr "eco_scan_variant: no cell $env(MUX)"
    exit 2
}
foreach pin {A0 A1 S} {
    set iterm($pin) [$mux findITerm $pin]
    if {$iterm($pin) eq "NULL" || [$iterm($pin) getNet] eq "NULL"} {
        puts stderr "eco_scan_variant: $pin of $env(MUX) is open"
        exit 2
    }
    set net($pin) [$iterm($pin) getNet]
}
$mux setDoNotTouch 0

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

# select: S leaves the scan_en tree for the scan_mode port net (SELECT_NET=
# names another), which is also high through shift, so only the structure
# shows the fault. swap: the chain's bit and the next state trade inputs.
if {$env(CHANGE) eq "select"} {
    set name [expr {[info exists env(SELECT_NET)] && $env(SELECT_NET) ne "" ? $env(SELECT_NET) : "scan_mode"}]
    set other [$block findNet $name]
    if {$other eq "NULL"} {
        puts stderr "eco_scan_variant: no net $name"
        exit 2
    }
    $iterm(S) disconnect
    $iterm(S) connect $other
    puts "eco_scan_variant: S of $env(MUX) moved from [$net(S) getName] to [$other getName]"
} else {
    $iterm(A0) disconnect
    $iterm(A1) disconnect
    $iterm(A0) connect $net(A1)
    $iterm(A1) connect $net(A0)
    puts "eco_scan_variant: A0 of $env(MUX) on [$net(A1) getName], A1 on [$net(A0) getName]"
}

file mkdir [file dirname $env(COPY_DEF)] [file dirname $env(COPY_NETLIST)]
write_def $env(COPY_DEF)
write_verilog $env(COPY_NETLIST)
exit 0
