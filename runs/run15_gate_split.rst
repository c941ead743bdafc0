.. ============================================================================
.. run15_gate_split.rst: one gate per enable, split in layout, release 1.2
.. ============================================================================

===========================================================
Run 15: one gate per enable, split in layout, release 1.2
===========================================================

Release 1.1 (run 14) held a clock gate in the RTL for every four gated
flops, 3,060 in all. The locked bench ran about 30 times slower in
Verilator than on release 1.0, and CI took 3,327 s against its 30-minute
aim. Run 15 moves the split into the layout: the RTL holds one gate for each
enable, 258 in all, and the floorplan stage copies each gate until no copy
drives more than four flops, which gives the same 3,060 leaves of the same
flops. The function, outline, pins and port budgets stay those of release
1.0.

1 Cause
=======

Verilator evaluates every gate latch and every gated clock's trigger at each
event of the bench, whatever clock moved. perf on the accept run of release
1.1 put 65% of the time in the active region, 52% of it in the latches of
``gated_register``, and 23% in the trigger tests; the design's own logic took
under 8%. The accept run took 21.1 s against 0.69 s for release 1.0's RTL
under the same bench, and the time grew with the number of gates: 6.2 s with
one gate for each ``gated_register`` (1,234 triggers), 1.3 s with one for
each enable (269 triggers).

.. table:: Bench and mutant times, sign-off command

   ============================== ============ ============
   Figure                         Release 1.1  Run 15
   ============================== ============ ============
   twelve bench runs, in all      726 s        49 s
   bench check                    313 s        60 s
   coverage check                 424 s        64 s
   mutant check                   2,841 s      404 s
   accept run alone               21.1 s       1.3 s
   ============================== ============ ============

2 Layout
========

``flow/gate_split.tcl`` runs in the floorplan stage, before the outline
figures. Each u_core group gate that drives more than four flops gets copies
with the same clock, enable and test enable, and each register word is split
evenly between copies of its own in bit order, as ``gated_register`` split it
before. The placed design has the same 3,016 leaves of four flops and 44 of
three as release 1.1.

The first layout put the latest scan_clk sink at 2.736 ns on the sign-off
extraction, over the 2.7 ns limit, at an fe_clk sink padded to the end of
the core window, and the latest core_clk sink at 2.518 ns, over the goal of
2.50. The tree stage now pads fe_clk and host_clk into a window 0.13 ns
lower, gives the buffers of a subtree whose sinks all come late one size
more, and counts each pad at its measured delay (0.19 ns ahead of a buf_16,
0.14 ns otherwise). The first signed-off layout (run 15a) counted every pad
at 0.20 ns and passed sign-off with scan_clk skew 0.508 ns, and the review
of the change found the count wrong (design review, S2). The second layout
with counted pads broke the antenna rule on the scan_in[15] port net, whose
buffer stood 1,800 um from its pin beside the first flop of its chain
(ratio 1,057 on Metal5, at most 200). Each scan input buffer now stands at
its pin (W19).

.. table:: Clock figures on the sign-off extraction, slow corner

   ======================== ============ ============ ============ ==========
   Figure                   Release 1.1  Run 15a      Run 15       Limit
   ======================== ============ ============ ============ ==========
   core_clk latest sink     2.415 ns     2.402 ns     2.449 ns     2.50 goal
   scan_clk latest sink     2.576 ns     2.570 ns     2.624 ns     2.7 ns
   scan_clk skew            0.461 ns     0.508 ns     0.429 ns     0.6 ns
   fe_clk latest sink       2.349 ns     2.105 ns     2.257 ns     2.7 ns
   host_clk latest sink     2.329 ns     2.242 ns     2.205 ns     2.7 ns
   tree pads                396          690          798
   ======================== ============ ============ ============ ==========

3 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` at commit 625ac9c ended with:

::

   SIGNOFF PASS bayard_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record was written to runs/signoff.csv by that run. The own checks
passed in the same run: the floorplan check (frozen utilization 61.8% in its
band, this netlist's 54.0% before the split recorded), the clock check at
both corners in both modes, the scan shift through 18,985 flops in 16
chains, the four-state reset simulation, the three equivalence proofs, the
view check and the abstract against release 1.0's.

.. table:: Sign-off figures against releases 1.1 and 1.0

   ============================= ============ ============ ============ ============
   Figure                        Release 1.0  Release 1.1  Run 15       Limit or
                                                                        target
   ============================= ============ ============ ============ ============
   power, workload, typical      131.5 mW     81.95 mW     83.07 mW     90 mW
   synthesized cells             115,391      91,263       87,636       fewer than
                                                                        1.0
   placed cells                  134,583      110,104      110,606      120,000
   setup slack, worst            +0.826 ns    +0.686 ns    +0.756 ns    0
   hold slack, worst             +0.045 ns    +0.085 ns    +0.075 ns    0
   skew, worst domain            0.403 ns     0.461 ns     0.429 ns     0.6 ns
   clock-pin slew, typical       76 ps        92 ps        93 ps        150 ps
   IR drop, worst rail           0.26%        0.21%        0.24%        3%
   DRC, LVS, antennas, routing   clean        clean        clean        clean
   mutants, sign-off draw        29/30, 20/20 29/30, 18/20 29/30, 19/20 26/30, 14/20
   coverage, lines and branches  99.6%, 99.7% 99.5%, 99.7% 99.5%, 99.7% 90%
   ============================= ============ ============ ============ ============

4 Mutants and equivalence
=========================

The draws on the RTL with one gate for each enable, against release 1.1's,
are listed below.

.. table:: Mutants caught, release 1.1 and run 15

   ================= ================= =================
   Draw              Release 1.1       Run 15
   ================= ================= =================
   sign-off, all     29 of 30          29 of 30
   sign-off, control 18 of 20          19 of 20
   seed 2, all       28 of 30          28 of 30
   seed 2, control   16 of 20          16 of 20
   seed 3, all       29 of 30          29 of 30
   seed 3, control   19 of 20          19 of 20
   ================= ================= =================

The sign-off draw leaves 8, the east bridge acknowledgement of W4 (9 before),
and 110, the S_HEADER term listed as 109 before. The east bridge hold of
release 1.1's 110 is no longer drawn and stays listed in tb/pending as a
weakness. Seed 2 leaves 1, 29, 99, 100, 102 and 104, and seed 3 leaves 11 and
90, as before. The seed draws took 783 and 615 s, against 50 to 70 minutes
on release 1.1's RTL.

The placed netlist, with its gate copies, ended undecided against the RTL
(exit 2 after 1,475 s, and again within 600 s with cloned gates allowed).
CI and ``make signoff`` now prove the synthesized netlist against the RTL
(47 s), the placed netlist against the synthesized one register by register
with cloned gates allowed (2 s), and the finished netlist against the placed
one (tools/README.rst). ``make -k equiv-release`` proves every changed unit
equal to release 1.0's RTL in 773 s, the lanes, beam_core and the top in two
parts.

5 Release 1.2
=============

A fresh clone of commit b9a8238 with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--release`` and ended with exit status 0 after 2,391 s.
Its DEF equals run 15's byte for byte. The verdict line was:

::

   SIGNOFF PASS bayard_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with runs/signoff.csv (17 of
17), and the own checks passed in the same run, the abstract against release
1.0's among them, rebuilt from 9e38e85 by that commit's own flow, so release
1.0 stays buildable.

CI, run as ``.ci/run`` from a fresh clone of b9a8238 with an empty build
folder and no home directory, passed in 829 s, within its 30-minute aim (the
mutant check 337 s). It ran alone, before the release run.

The kit's extra DRC rules (``make drc-extra``) passed on a GDS of run 15's
layout, merged from the same DEF, in 5,148 s, and on release 1.1's layout in
5,164 s. ``make ir-margin`` gave 0.17% (VDD) and 0.21% (VSS) on release
1.1's layout at a 200 um strap pitch. ``make density`` fails on both, since
the block has no fill (Activ 31.9%, Metal1 to Metal5 15.6% to 31.4%,
TopMetal1 19.4% on run 15).

6 Not checked
=============

Capture mode has no constraints (only func and shift are required). The IR
drop at a 200 um SoC strap pitch was not run on run 15's layout. The bench
at eight lanes ran in CI on the RTL; no layout was made at eight lanes.
