.. ============================================================================
.. run19_trial.rst: release 2.1's RTL at 100 MHz, failing paths by class
.. ============================================================================

Run 19: trial of release 2.1's RTL at 100 MHz
=============================================

1 Setup
=======

The trial takes release 2.1's function folded into the RTL (commit 8db4395),
synthesized and placed against the functional constraints with the core
period at 10.000 ns and a setup uncertainty of 0.300 ns (commit 97e20bc),
on release 2.0's outline, flow and floorplan. Scan flops, the register group
gates, the 5% derates and the uncertainty are all in. Timing is read at the
slow corner in functional mode, on the placement's own wire estimate with
ideal clocks (``make place``), and then after the clock trees at global
route (``make groute``) and on the routed layout (``make finish``). The
classes group endpoints by start and end unit. Logic counts the cells on the
data path other than buffers and inverters, the launching register
included, and the wire share is the part of the data path delay in wires.

2 Failing paths at placement
============================

At placement only the image bank reads fail. The table below lists every
class within 1.0 ns of failing.

.. table:: Setup classes at placement, slow corner, 10.000 ns

   ============================ ============================ ===== ======= ===== ===== ======
   Start unit                   End unit                     Count Worst   Logic Cells Wire %
   ============================ ============================ ===== ======= ===== ===== ======
   u_core.u_bank_0              u_core.u_bank_0              64    -0.205  0     2     52.1
   u_core.u_bank_3              u_core.u_bank_3              64    -0.121  0     0     100.0
   u_core.u_bank_1              u_core.u_bank_1              64    -0.121  0     0     100.0
   u_core.u_bank_2              u_core.u_bank_2              64    -0.118  0     0     100.0
   u_clock_reset                u_core.u_sequencer           19    +0.118  4     12    6.1
   u_core.g_lane[*]             u_core.g_lane[*]             76    +0.250  49    52    1.0
   u_core.u_sequencer           u_core.u_element_terms       14    +0.368  34    42    2.7
   u_core.u_tx_distance         u_core.u_tx_distance         5     +0.766  48    51    0.4
   u_element_buffer             u_element_buffer             5     +0.813  0     3     20.7
   u_core.u_sequencer           u_core.u_tx_distance         2     +0.830  37    41    0.4
   u_core.g_distance[*]         u_core.g_lane[*]             8     +0.948  42    47    0.6
   u_control_fifo               u_element_buffer             4     +0.988  13    20    10.1
   u_core.u_element_terms       u_core.g_lane[*]             1     +0.998  41    49    0.5
   ============================ ============================ ===== ======= ===== ===== ======

A bank read starts at the macro's clock, whose clock-to-DOUT of 9.0 ns
(9.45 ns derated) is all of its delay, and ends at the capture register
``stored_q`` with no cell between. Its wire share is that of the short DOUT
wire against the pin's delay. No placement, tree or repair shortens the
macro's access, so the class is fixed in the RTL: each bank reads its macro
over two cycles, and the path becomes a multicycle of two for setup.

3 After the clock trees
=======================

The same layout with the flow's port buffers and tie cells of release 3.0
(commit e3e576b) was taken through the tree stage to global route and to
the routed, repaired layout. At global route 457 endpoints failed, down to
-0.908 ns; the deep classes read worse there than on the extraction.

.. table:: Worst setup slack by class, slow corner, 10.000 ns, before the two-cycle read

   ============================ ============================ ====== =========== =========
   Start unit                   End unit                     Logic  Global      Routed
                                                                    route (ns)  (ns)
   ============================ ============================ ====== =========== =========
   u_core.g_lane[*]             u_core.g_lane[*]             49     -0.908      +0.099
   u_core.u_sequencer           u_core.u_element_terms       36     -0.589      met
   u_core.g_distance[*]         u_core.g_lane[*]             38     -0.563      met
   u_core.u_geometry            u_core.u_tx_distance         35     -0.561      met
   u_core.u_tx_distance         u_core.u_tx_distance         48     -0.508      met
   u_core.u_bank_k              u_core.u_bank_k              0      -0.468      -0.422
   ============================ ============================ ====== =========== =========

The worst lane path at global route (``cosine_q`` to ``rotated_q_q``, the
phase rotation's two products and their sum) launches 0.246 ns after its
capture clock less 0.176 ns of common path, so the tree costs it 0.070 ns;
the rest is the wire estimate of global routing. On the routed layout the
repair closed every class but the bank reads, with the lane class at
+0.099 ns. Logic depth is therefore not pipelined further: the reads are the
one class that the layout cannot close.

4 Outcome
=========

The bank read became a two-cycle read (specification, section 2.4), with
its multicycle in functional mode only. With it, the placed layout of the
3.0 netlist reads -0.342 ns at its worst (a lane's interpolation, within the
5% of the period asked before the trees), and global route +0.238 ns.
Run 20 gives release 3.0's routed and signed-off figures.
