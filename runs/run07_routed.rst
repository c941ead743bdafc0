.. ============================================================================
.. run07_routed.rst: first detailed route, GDS and whole sign-off
.. ============================================================================

=====================================
Run 07: first routed layout
=====================================

Run 07 takes the global routes of run 06 through the new stages
``route``, ``eco`` and ``finish`` to a GDS. The router draws Metal1 to
Metal5 and repairs antennas with bridges and diodes. The ECO stage repairs
hold on the extracted wires and routes the changed nets again. The finish
stage adds plain fill cells and writes the DEF, netlist and GDS for sign-off.
The whole flow from synthesis to GDS took about four minutes on eight
threads, of which detailed routing took 20 seconds.

1 Routing
=========

Before detailed routing, 186 hold buffers were added on global-route wires.
The router closed in five rounds and left no violation. Antenna repair added
5 diodes and 298 bridges, and check_antennas then found none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 46356.     (round 0)
   [INFO DRT-0199]   Number of violations = 0.         (round 5)
   [INFO GRT-0302] Inserted 296 jumpers for 279 nets.
   [INFO ANT-0002] Found 0 net violations.

2 Timing
========

The table below gives the worst slack of each clock at the slow corner in
functional mode, and the worst hold slack over the slow and fast corners,
on extracted wires.

.. table:: Slack after routing and after the ECO (ns)

   ========= ======= ======== ========= ==========
   Clock     Setup   TNS      Hold      Hold, ECO
   ========= ======= ======== ========= ==========
   core_clk  1.101   0.000    0.029     0.096
   fe_clk    5.897   0.000    -0.056    0.097
   host_clk  2.706   0.000    0.069     0.082
   ========= ======= ======== ========= ==========

The ECO added 161 hold buffers on 7 failing endpoints, routed 385 nets again
and left no router violation and no antenna.

3 Clock trees
=============

The own check ``make clock-skew`` with the extracted wires of the final
layout gave the figures below. Every functional clock meets its limits, but
scan_clk, which drives all three trees in shift mode, spreads over 1.09 ns
at the slow corner, because the fe_clk and host_clk trees arrive 0.6 ns
before the core_clk tree.

.. table:: Clock arrivals at the registers (ns)

   ========= ====== ======= ======= ====== ===============
   Clock     Mode   Corner  Early   Late   Skew
   ========= ====== ======= ======= ====== ===============
   core_clk  func   slow    1.995   2.468  0.473
   fe_clk    func   slow    1.392   1.724  0.332
   host_clk  func   slow    1.377   1.740  0.363
   scan_clk  shift  slow    1.416   2.509  1.092 (miss)
   core_clk  func   fast    0.892   1.069  0.177
   fe_clk    func   fast    0.626   0.755  0.130
   host_clk  func   fast    0.616   0.774  0.158
   scan_clk  shift  fast    0.632   1.084  0.453
   ========= ====== ======= ======= ====== ===============

The same check on placement estimates, as in earlier runs, reads the core
tree 0.8 ns later (up to 3.28 ns), since it prices clock wires well above
their extracted values.

4 Sign-off
==========

A whole sign-off run was started on this layout with
``[decks] extra_rules = false`` and ``patience = 3``. Its first groups
brought three faults that the layout stages had not seen:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 15 ports meet logic with no buffer
                      or pad between: scan_in[0], scan_in[10], ...
   FAIL  slack        fail hold/shift/slow_1p08V_125C: -0.52773 ns,
                      u_clock_reset.u_host_east_bridge.ack_q$_DFF_PP0_/Q to
                      u_clock_reset.u_core_east_bridge.u_ack_sync.meta_q$_DFF_PP0_/D
   FAIL  sdc          fail input_delay/func: fe_tdata[0], ...: [1.7, 10.7] ns
                      against the pin edge at slow_1p08V_125C

The scan inputs are joined to their chains after the port buffers are
placed, so they had none. Hold in shift mode was never repaired, and the
tree offset above made every path between the trees a hold miss there. The
stream ports are judged against the clock pin, while the constraints counted
them from the registers' mean arrival, which the tree moves by its latency.
Run 08 mends all three. The crossings group also failed, on crossings between
the clock domains that no ``[[crossing]]`` entry lists.

The ir check passed at 0.17% on VDD and 0.16% on VSS. The kit's KLayout deck
(main rules, front and back end, wells) finished with no marker. The run did
not end: about 27 minutes in, the kernel's out-of-memory killer stopped the
sign-off process (15 GB) while four timing sessions of the own clock check
and a layout run were loaded beside it. Its routing check had by then
reported Metal1 and Metal2 spacing and width markers in three tiles, on
nets that the router counts as clean; they were not judged before the
run stopped. LVS and the verdict were not reached.

The cell area in ``runs.csv`` from this run on is the design area less the
ten macros (2,870,435 um2), so it counts diodes, tie cells and clock
buffers, and is not comparable with the rows before it.
