# ==============================================================================
# eco.tcl: last setup and hold repair on the routed layout
# ==============================================================================

source flow/common.tcl

set ::clock_tree_built 1
load_stage route $hold_corners
set stage_name eco
file mkdir $build/eco
read_modes {read_extraction $build/route/bayard_bf.spef}

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

set places_before [cell_places]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Repair in every mode
# ------------------------------------------------------------------------------

# In the scan modes scan_clk clocks all three trees, so paths that cross
# between clocks in functional mode become hold checks between trees, and
# scan_en's edges reach every test enable. All modes are repaired together,
# so that no buffer made for one breaks another.
# Sign-off's extraction read one window tap's net at 308 fF against its
# flop's 300 fF limit where this extraction read it under, so capacitance and
# slew are repaired with a margin on the routed wires.
repair_design -cap_margin 10 -slew_margin 10

puts "eco: before repair"
report_scene_timing stdout
if {[worst_slack -max] < 0.0} {
    repair_timing -setup -setup_margin 0.0
}
# Hold is mended up to the stage margin, not only where it fails: an SRAM
# data pin came out of routing 0.009 ns above zero, less than the gap seen
# between the flow's extraction and sign-off's.
if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

legalize "repaired"
check_placement -verbose

# Wires of every net on a new, moved or resized cell are taken out, so the
# router draws them again rather than leaving opens at the old pins.
set touched {}
dict for {name place} [cell_places] {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} continue
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

if {[dict size $touched]} {
    lassign $route_layers bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $build/eco/drc.rpt -verbose 1
}
check_antennas -report_file $build/eco/antenna.rpt

save_stage eco

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/eco/bayard_bf.spef
read_extraction $build/eco/bayard_bf.spef

report_stage_timing eco
