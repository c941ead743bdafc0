.. ============================================================================
.. run08_trees_and_grid.rst: aligned trees, Metal5 straps and shift hold
.. ============================================================================

=====================================
Run 08: trees, grid and shift hold
=====================================

Run 08 changes five things against run 07, each found by run 07 or its
sign-off run. It was made on the RTL as it stood at the time of the run,
which synthesizes to 165,598 cells.

.. table:: Changes of run 08

   ============================ ==================================================
   Area                         Change
   ============================ ==================================================
   clock trees                  fe_clk and host_clk trees delayed at their mux
                                outputs to the core_clk tree (``flow/cts.tcl``)
   power grid                   Metal5 straps over the cell rows
                                (``flow/pdn.tcl``)
   shift-mode hold              repaired in the ECO stage (``flow/eco.tcl``)
   scan inputs                  one buffer for each scan_in port
                                (``flow/scan_stitch.tcl``)
   stream ports                 timed against the edge at the clock pin
                                (``constraints/bayard_bf_func.sdc``)
   ============================ ==================================================

1 Clock trees
=============

In shift mode scan_clk drives all three trees through the clock muxes, so
its skew is the spread over all three. The tree builder balances each clock
on its own, and the fe_clk and host_clk trees, with about 420 registers
each, came out 0.6 ns shorter than the core_clk tree. After the trees are
built, ``flow/cts.tcl`` now inserts sg13g2_buf_4 cells one at a time at the
output of the fe and host muxes, until the centre of each clock's register
window lies within half a stage of the core_clk centre. Two-port SRAMs list
the clock pins of both ports under each clock, so only the pins that the
clock reaches are counted.

The table below gives the own check ``make clock-skew`` on the final layout
with its extracted wires (``SPEF=``), against run 07.

.. table:: Clock arrivals at the registers, run 07 and run 08 (ns)

   ========= ====== ======= ============= ============= ============ ========
   Clock     Mode   Corner  Run 07        Run 08        Skew, 08     Limit
   ========= ====== ======= ============= ============= ============ ========
   core_clk  func   slow    1.995-2.468   2.388-2.807   0.419        3.0
   fe_clk    func   slow    1.392-1.724   2.405-2.754   0.349        2.7
   host_clk  func   slow    1.377-1.740   2.501-2.832   0.331        2.7
   scan_clk  shift  slow    1.416-2.509   2.433-2.877   0.444        2.7
   core_clk  func   fast    0.892-1.069   1.046-1.208   0.162        3.0
   fe_clk    func   fast    0.626-0.755   1.057-1.210   0.153        2.7
   host_clk  func   fast    0.616-0.774   1.105-1.249   0.145        2.7
   scan_clk  shift  fast    0.632-1.084   1.064-1.267   0.202        2.7
   ========= ====== ======= ============= ============= ============ ========

Skew now holds in every clock at both corners, scan_clk included (1.09 ns
before, 0.44 ns now). Insertion misses at the slow corner by 0.05 to
0.18 ns on fe_clk, host_clk and scan_clk, because the core_clk tree of this
placement is 0.34 ns longer than that of run 07. The same scripts on the run
07 placement gave the builder's core_clk latency of 2.05 to 2.43 ns and the
other trees 2.12 to 2.48 ns, inside every limit. The latest core_clk sinks
are the few ungated registers of ``u_clock_reset``, which the builder pads
with a chain of eight buffers to meet the gated tree. Other buffer lists, a
smaller cluster span, wider clock wires and a longer buffer distance did not
shorten the tree.

2 Power grid
============

The grid builder stopped with PDN-0179 because, with Metal5 in the rails'
grid, it lands each rail's stacked via on a Metal5 strap of the rail's net,
and found none for most rails:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (20.1600, 287.0600) - (1722.2400, 310.1800) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The cell-area Metal5 straps are now a grid of their own (``core_m5``), 2.2 um
wide at a pitch of 30.24 um, joined to the TopMetal1 straps only. Straps
placed over rails of their own net gave 25,064 router violations, all cut
shorts on TopVia1 where the strap's via array overlapped the rail's stack.
Placed halfway between two rails, they routed clean. The rails keep all
12,553 stacks, and 3,450 vias join the new straps to TopMetal1.

The ir check of the run 07 sign-off, without these straps, read 0.17% on VDD
and 0.16% on VSS, with the SoC's TopMetal2 straps taken as sources at a
pitch of 100 um per net (``[power]`` in ``signoff/bayard_bf.toml``).

3 Hold in shift mode, scan inputs and stream ports
==================================================

The ECO stage now times shift mode after the functional repair and repairs
its hold misses. Before the trees were aligned, shift hold missed by
0.56 ns; after, by 0.157 ns on 74 endpoints, which 372 hold buffers mended.
The scan_in ports get a buffer each beside the first flop of their chain.
The stream ports' delays now count from the clock edge at the pin, as the
port limits ask, so the tree's insertion is taken from the block's share of
the period: the fe_clk setup slack fell from 5.9 to 0.72 ns, host_clk from
2.7 to 0.45 ns.

4 Results
=========

.. table:: Run 08 at the final layout (slow corner setup, hold over both)

   ============================ ==================
   Figure                       Run 08
   ============================ ==================
   core_clk setup, hold (ns)    1.096, 0.093
   fe_clk setup, hold (ns)      0.721, 0.132
   host_clk setup, hold (ns)    0.454, 0.091
   scan_clk setup, hold (ns)    6.420, 0.091
   router violations            0
   antenna violations           0
   cells, without fill          184,473
   standard-cell area (um2)     2,913,489
   ============================ ==================

Standard-cell area is the design area less the ten macros (2,870,435 um2),
so it counts the diodes, tie cells and clock buffers. Global routing after
the pre-route hold repair left four gcell edges one track over, which
detailed routing closed.

5 Sign-off
==========

The whole sign-off run on this layout passed 28 checks, among them drc (the
kit's main rules), lvs, routing, antenna, grid, ir, slack, electrical, sdc,
crossings and equiv, and failed two:

.. code-block:: text

   FAIL  rtl     fail registers: 149 of 22562 registers' next states differ from
                 the RTL: u_core.next_tx_dist[0][0], ... and 144 more
   ERROR record  error run: runs/signoff.csv has no row for bayard_bf
   SIGNOFF FAIL bayard_bf (not signed off): 28 passed; failed: rtl, record

The registers that differ are next_tx_dist of u_core, tx_outstanding of the
sequencer and the control bits of the transmit distance's square root, all
in logic that the RTL of this run changed. The equiv check, which compares
the whole netlist with the RTL, passed. The record check needs a run with
``--record``. Neither is a layout fault.

The table below gives the sign-off figures of the layout.

.. table:: Sign-off figures of run 08

   ============================ ==========================================
   Figure                       Value
   ============================ ==========================================
   setup slack, func (ns)       0.322 slow, 1.766 typ, 2.562 fast
   setup slack, shift (ns)      6.369 slow, 11.175 typ, 13.850 fast
   hold slack, func (ns)        0.238 slow, 0.151 typ, 0.079 fast
   hold slack, shift (ns)       0.238 slow, 0.151 typ, 0.079 fast
   worst setup path             u_host_port.out_data_q[15] to host_tdata[15]
   router violations, DRC       0, 0 (extra rules not run)
   IR drop                      0.19% VDD, 0.16% VSS (TopMetal2 at 100 um)
   power                        155.2 mW, of which clock 32.5 mW
   wire length, vias            8,872,346 um, 1,313,244
   placed cells, cell area      184,473, 2,913,489 um2
   ============================ ==========================================

Without the cell-area Metal5 straps (run 07) the drop on VDD was 0.17% at
154.1 mW, and with them 0.19% at 155.2 mW. At this source pitch the rails and
their stacks set the drop, and the straps neither lower nor limit it. Density
rules and the kit's extra rules were not run.
