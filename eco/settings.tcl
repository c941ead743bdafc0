# ==============================================================================
# settings.tcl: release 2.1 metal-only ECO on release 2.0
# ==============================================================================

# ------------------------------------------------------------------------------
# Base
# ------------------------------------------------------------------------------

# Release 2.0's routed DEF (run 17). The stage stops on any other base.
set eco_base_def    build/finish/bayard_bf.def
set eco_base_sha256 0e727f597e68bb52b488980157aafaa4190136e0e5ec6ac80ed0c603fecfa29d

# ------------------------------------------------------------------------------
# Logic joined
# ------------------------------------------------------------------------------

# Release 2.0's nets that the new logic reads or splits. Synthesis left the
# combinational nets unnamed, so each is given with the cell that drives it,
# which the stage checks. The equivalence proofs of the ECO's netlist against
# the patched RTL confirm each choice.
#   header_write_n  !header_write, the buffered copy that loads the header's
#                   type bit (desc_data[32]); header_write itself drives
#                   eight loads already, the kit's fanout limit
#   host_flush      core_east_flush, the D input of the sequencer's
#                   host_flush_q
#   desc_bit_26     desc_data[26] into the four descriptor entries' load gates
# copy_enable is the GATE net of the geometry copy gate nearest the new flop
# with room for one more load.
set eco_joined {
    header_write_n  _1559_               sg13g2_buf_1
    host_flush      net15906             sg13g2_inv_1
    desc_bit_26     u_output_fifo._0192_ sg13g2_nor2_1
}
set eco_copy_gate  {^u_core\.u_geometry\.u_copy_gate\.u_cell(_\d+)?$}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# The stage picks each group by query, nearest the pins that it joins, and
# stops if the pick differs from the names below, which the scan and
# floorplan checks and the netlist writer read.
set eco_next_group  spare_35
set eco_desc_group  spare_36
set eco_port_group  spare_79

# Every spare that the ECO puts to use. Checks and the netlist writer keep
# these and still stop on any other spare in use.
set eco_cells {
    spare_35_nor2_0 spare_35_inv_0 spare_35_and_or_0 spare_35_mux2_0 spare_35_flop_0
    spare_36_inv_1 spare_36_and_or_0 spare_79_buf_0
}

# The new flop and its scan mux: a scan cell of a core_clk chain, its select
# on scan_en, its A1 input the chain's previous bit.
set eco_scan_cells {
    {mux spare_35_mux2_0 flop spare_35_flop_0}
}

# The RTL register that each new flop implements, for the proofs
set eco_registers {
    spare_35_flop_0 u_core.u_sequencer.tables_applied
}

# ------------------------------------------------------------------------------
# scan_out[15] repeater
# ------------------------------------------------------------------------------

# The port's wire is cut at its Metal2 to Metal3 via next to the pin: the
# port buffer keeps the rest, and the repeater's new wire reaches the pin.
set eco_port      {scan_out[15]}
set eco_port_cut  {Via2_YX 1172160 2105880}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The ECO's routes stay on Metal1 to Metal3 and their vias. The clock stub
# joins its leaf on Metal3, so Metal4 is not needed.
set eco_signal_layers Metal2-Metal3
set eco_clock_layers  Metal2-Metal3
set eco_route_layers  {Metal1 Metal3}
set eco_threads       8

# Held wires within this margin (um) of an ECO net's pins become obstructions.
set eco_window        60.0
