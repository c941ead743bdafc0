.. ============================================================================
.. run20_release30.rst: release 3.0, the 100 MHz speed grade
.. ============================================================================

Run 20: release 3.0 at 100 MHz and 90 MHz
=========================================

1 Run
=====

Run 20 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 8bc810d's
layout (the RTL, constraints and flow of commit 5c63e89; the later commits
change the hand-off view writer and its check, documents and pictures, not
the layout). It built every stage to GDS, signed the layout off in both
configurations, one after the other, and ran the own checks, the three
proofs, the hand-off views, the abstract check against release 2.1 and the
power breakdown of both configurations, in 61 min 51 s on 15 cores.

.. code-block:: text

   SIGNOFF PASS bayard_bf_100: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS bayard_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: period_ns=10 setup_slack_ns=0.56873 hold_slack_ns=0.086709 ... multicycles=3
   power: workload power 90.12 mW at 390370 range cells/s: 230.9 nJ per range cell
   power: workload power 81.51 mW at 351338 range cells/s: 232.0 nJ per range cell, bound 90.0 mW: ok

The view check failed in that run on the functional view's constraints,
which still held the core period variable and its expressions rather than
plain SDC. The view writer now writes the values out for the views' period
(``scripts/resolve_period.tcl``), and the view check reads the signed-off
constraints through the same script at the sign-off run's period; on run
20's layout ``check-handoff`` then passed against the 100 MHz run, and
``check-abstract`` against release 2.1's views (commit d7a458d). The 90 MHz
configuration lists no planted fault, since both faults are bench faults
that the speed grade's run catches at its own period.

2 Figures
=========

The figures of both configurations are listed below beside release 2.1's
(run 18, which gives release 2.0's run 17 to the digits shown). Slack is at
the worst corner of each check.

.. table:: Release 3.0 against release 2.1

   ================================ ================= ================= =================
   Figure                           3.0, 100 MHz      3.0, 90 MHz       2.1, 90 MHz
   ================================ ================= ================= =================
   setup, func, slow                +0.569 ns         +0.569 ns         +0.645 ns
   setup, func, typical / fast      +2.023 / +2.785   same              +2.132 / +2.802
   hold, func, fast                 +0.087 ns         +0.087 ns         +0.060 ns
   setup, shift and capture, slow   +7.361 ns         +7.361 ns         +8.275 ns
   hold, shift and capture, fast    +0.087 ns         +0.087 ns         +0.060 ns
   recovery, func, slow             +5.339 ns         +6.450 ns         +4.638 ns
   removal, func, fast              +0.403 ns         +0.403 ns         +0.545 ns
   scan_en setup and hold (own)     +9.059, +0.144    same layout       +7.162, +0.049
   core_clk arrival, slow (mean)    2.029 ns          2.029 ns          2.051 ns
   latest sink, slow (own)          2.337 ns core_clk same layout       2.362 ns core_clk
                                    2.451 ns scan_clk                   2.476 ns scan_clk
   skew, slow (own)                 0.453 core_clk,   same layout       0.450 core_clk,
                                    0.482 scan_clk                      0.476 scan_clk
   clock-pin slew, typical          93.9 ps           93.9 ps           94.5 ps
   IR drop                          0.245%            0.220%            0.239%
   DRC, LVS, antennas, routing      clean             clean             clean
   power, workload                  90.12 mW          81.51 mW          82.86 mW
   energy per range cell            230.9 nJ          232.0 nJ          235.8 nJ
   throughput                       390,370 cells/s   351,338 cells/s   351,341 cells/s
   acceptance run                   49,435 cycles     45,845 cycles     46,014 cycles
   cells, synthesized               87,722            87,722            87,636 (2.0)
   cells, placed                    112,327           112,327           111,068 (2.0)
   cell area                        2,174,235 um2     same layout       2,201,203 um2
   starting utilization             62.19%            same layout       62.00%
   tie cells (not spares)           5,520, no buffer  same layout       2,667 with buffer
                                                                        trees
   guard, drivers resized           208, no tie net   same layout       3,689, tie trees
                                                                        most of them
   port buffer to pin, farthest     37.4 um           same layout       2.3 mm (scan_out[15]
                                                                        before its repeater)
   global route over capacity       15 edges, 19      same layout       8 edges, 1 track
                                    tracks                              each
   ================================ ================= ================= =================

The sign-off's worst setup path is the same in both configurations, a host
port path, since host_clk and its budgets are unchanged. The five worst
functional setup paths at the slow corner are listed below; release 2.1's
were its bank 0 reads (+0.645 to +0.697 ns), now two-cycle paths.

.. table:: Five worst functional setup paths, slow corner (100 MHz run)

   ======= ========= ================================= =============================== ====================
   Slack   Clock     Start                             End                             Class
   ======= ========= ================================= =============================== ====================
   +0.569  host_clk  host_tready                       u_host_port.out_last_q          port to host port
   +0.864  host_clk  u_host_port.out_data_q[31]        host_tdata[31]                  host port to port
   +0.879  host_clk  u_host_port.out_data_q[1]         host_tdata[1]                   host port to port
   +0.891  host_clk  u_host_port.out_data_q[27]        host_tdata[27]                  host port to port
   +0.897  host_clk  u_host_port.out_data_q[24]        host_tdata[24]                  host port to port
   ======= ========= ================================= =============================== ====================

The worst core_clk path is an element buffer read into
``u_element_buffer.read_data_q`` (+1.319 ns at 100 MHz). The host paths
read 0.05 to 0.36 ns worse than release 2.1's, since the port buffers now
stand at the pins and the wire from the pin to the host port's registers
lies inside, behind them.

3 Port buffers and tie cells
============================

Every signal port's buffer is fixed beside its pin before the first
placement (95 buffers, farthest 37.4 um from the pin; bound 50 um), so a
port's capacitance in the timing models is a buf_4 pin: fe_tdata[12] falls
from 0.138 to 0.008 pF and scan_out[1] from 0.197 to 0.003 pF at the slow
corner (``make check-abstract``). The tie nets are split into 5,520 tie
cells holding 21,246 inputs (40,075 um2), macro pins one a cell, with no
buffer on any tie net, where release 2.0 had 2,667 tie cells at the heads of
530 to 950 um buffer trees. The route stage's guard resizes 208 drivers of
reset nets and none of a tie net, against 3,689 in release 2.0, and the cell
area is 26,968 um2 below release 2.0's. The crosstalk estimate (``make
noise``) lists no tie net: a net that a tie cell drives is constant at its
driver, and none now runs through a buffer. Its worst clock and reset
figures are 0.212 and 0.198 of the supply (0.168 and 0.230 in run 17).

4 Global routing
================

Global routing of run 20 ends with 15 gcell edges over the adjusted
capacity by 19 tracks in all, all with free tracks, and the router ends with
no violation. The edges lie at the corners of the west element buffers and
in the 20 um die margin beside them and beside the output FIFO. There about
190 nets cross element buffer 2, whose view blocks Metal3 and leaves no free
Metal4 track over its 220 um height, against some 50 tracks in the margin
and 105 in the keep-out. The trials, each judged at global route over
three placer seeds, are listed below.

.. table:: Trials against the overflow (edges over capacity, seeds 1 / 2 / 3)

   ================================================================= ===============
   Change                                                            Edges
   ================================================================= ===============
   none (trial base without the bank multicycle)                     6 / 5 / 3
   30 um cell-free strip east of element buffer 2                    2 / 4 / 10
   50% density limit over the element buffer channel                 6
   60 um strips beside element buffers 1 and 2                       9 / 4 / 23
   60 um strips and die margin closed, element buffers and FIFO      1 / 8 / 0
   90 um strips and die margin closed, element buffers and FIFO      0 / 0 / 3
   layer adjustments set before placement                            16
   global-route region adjustments in the margin                     77 to 109
   90 um strips and margin closed, on release 3.0's netlist          1
   ================================================================= ===============

The best of them, the die margin closed and 90 um strips kept free of cells
beside the four edge macros, left one edge on release 3.0's netlist and made
global-route hold 0.19 ns worse, so it was taken out again (commit d923f55),
and the overflow stays open.

5 Not run or not checked
========================

Density was not run. The kit's extra DRC rules were not run on this layout.
check-abstract-negative ran in another build folder of commit 0c9a509, not
in run 20; check-handoff-negative passed on run 20's layout after commit
d7a458d. The
release run from a fresh checkout is recorded in the README.

6 Release run
=============

A fresh clone of c5f1329 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` in 4,143 s on 15 cores, beside a CI run. Its DEF
equals run 20's (sha256 decd842a...).

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bayard_bf_100: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS bayard_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_handoff: PASS, build/handoff against build/finish/bayard_bf.def and build/signoff-100
   expected constraint changes  48 listed   48 found   exactly as listed
   compare_abstract: PASS
   compare_liberty: PASS
   power: workload power 81.51 mW at 351338 range cells/s: 232.0 nJ per range cell, bound 90.0 mW: ok
