# ==============================================================================
# synth.tcl: gatesyn synthesis of bayard_bf
# ==============================================================================
# Words: output folder, SDC file, then the RTL files in dependency order.

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set pdk   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top   bayard_bf
set srams {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $pdk/sg13g2_sram/lef/$sram.lef
}

# Scan flops come in only by the swap after the floorplan, and hold cells
# only by repair. The clock gate stays where the RTL places it.
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn*
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers pair by name with the RTL, and constant or equal ones stay, so
# that the netlist checks against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are kept only to name the cells by unit; logic is still optimised
# across their borders, and the netlist is written flat.
set_keep_hierarchy -all -across

read_rtl -top $top $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_results > $out_dir/synth_results.rpt
report_estimate > $out_dir/synth_estimate.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_netlist -flat -paths $out_dir/$top.v

# Cells and area by unit, read back from the netlist: the first level of the
# instance path, and the second inside u_core.
set area {}
foreach lib_cell [get_lib_cells *] {
    dict set area [get_name $lib_cell] [get_property $lib_cell area]
}
set count {}
set sums  {}
set netlist [open $out_dir/$top.v r]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)\s+\(} $line -> master name]} continue
    set parts [split $name .]
    if {[llength $parts] == 1} {
        set unit (top)
    } elseif {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
        set unit u_core.[lindex $parts 1]
    } else {
        set unit [lindex $parts 0]
    }
    if {[string match RM_* $master]} {
        set kind macro
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set kind buffer
    } elseif {[regexp {^sg13g2_s?df} $master]} {
        set kind flop
    } else {
        set kind logic
    }
    dict incr count $unit,$kind
    dict incr count $unit,all
    if {![dict exists $sums $unit]} { dict set sums $unit 0.0 }
    if {$kind ne "macro" && [dict exists $area $master]} {
        dict set sums $unit [expr {[dict get $sums $unit] + [dict get $area $master]}]
    }
}
close $netlist

set report [open $out_dir/cells_by_unit.rpt w]
puts $report [format "%-28s %8s %8s %8s %8s %6s %12s" unit cells logic flops buffers macros area_um2]
set total {0 0 0 0 0 0.0}
foreach unit [lsort [dict keys $sums]] {
    set row {}
    foreach kind {all logic flop buffer macro} {
        lappend row [expr {[dict exists $count $unit,$kind] ? [dict get $count $unit,$kind] : 0}]
    }
    lappend row [dict get $sums $unit]
    puts $report [format "%-28s %8d %8d %8d %8d %6d %12.1f" $unit {*}$row]
    set total [lmap a $total b $row { expr {$a + $b} }]
}
puts $report [format "%-28s %8d %8d %8d %8d %6d %12.1f" total {*}$total]
close $report
