.. ============================================================================
.. run22_release32.rst: release 3.2, cut-frame words after a host reset
.. ============================================================================

Run 22: release 3.2, no word of a cut frame after a host reset
==============================================================

1 Fault
=======

A host reset of four host_clk cycles, asserted while the core wrote the
pixels of a transmitter-3 ping, could leave two or four words of the cut
frame in the output FIFO. The host port passed the core's cut trailer with
no frame open and then sent those words as the first pixel beats of the next
frame, whose own last beats were lost and whose trailer carried no cut flag.

The emission unit dropped output-FIFO writes only while the core side's host
flush was high. The sequencer's abandon stops new sums at the end of the
flush's first cycle, but sums already accepted still pass the banks and the
emission register, so the last word of a round reaches the FIFO up to about
eight core cycles after the flush began. A reset of four host_clk cycles
gives a flush of seven to ten core cycles, fewer at 90 MHz. A word that left
the emission register after the flush fell was written at address 0, where
the write pointer had restarted after the hold. Longer host resets, and fe or
core resets at the same offsets, did not show it.

2 Fix and test
==============

The sequencer now gives the emission unit a discard that is the host flush
or, once a host flush has cut a frame, the abandon of that frame's ping,
which lasts until the banks and the emission register have drained
(commit 0fd7d64). A host flush cuts only a frame whose header is written,
so no other frame's words are dropped. Descriptors needed no change: no
header is written while the descriptor FIFO is held, and the core's cut
trailer is written after the flush.

The resets run of the top-level bench ends with a sweep (Bayard-BF top
testbench, section 4.7): the accept case's frames 126 and 127 (W = 1) are sent as a
pair once for every core cycle of the pixel-write window, the first cut by a
host reset of exactly four host_clk cycles, the second held until the reset
has settled and compared bit for bit with the model.

.. table:: Emission sweep, seed 9, before and after the fix

   ========= ====== ================= ======= =============================== ===========
   Period    Lanes  Window (cycles)   Resets  RTL of release 3.1              With the fix
   ========= ====== ================= ======= =============================== ===========
   10.0 ns   4      118 to 373        256     frame 127 pixel beat 0 differs  pass
   10.0 ns   8      55 to 185         131     frame 127 pixel beat 0 differs  pass
   11.111 ns 4      222 to 478        257     frame 127 pixel beat 0 differs  pass
   11.111 ns 8      54 to 183         130     frame 127 pixel beat 0 differs  pass
   ========= ====== ================= ======= =============================== ===========

The failing line reads, at four lanes::

   BENCH FAIL frame 127 pixel beat 0 (cell 0, beam 0) is efddc8e8, expected 60d509b9

The fault ``discard_flush_only`` (the discard from the host flush alone)
joins ``make bench-negative``, which passed with 17 of 17 runs failing as
listed. The resets run now takes 62 s at 10.0 ns and 84 s at 11.111 ns at
four lanes, where it took 5 s, and the sign-off list at four lanes and
10.0 ns takes 112 s. On the netlists the sign-off command's gatesim passed
24 of 24 items in 1,809 s, in a run of its own on this layout.

3 Layout
========

The synthesized netlist keeps 87,722 cells, and the layout was built again with release 3.1's flow, macro plan, fill and
settings, unchanged. The flow's own reports are listed below with run 21's.

.. table:: Flow stages, release 3.1 and release 3.2 (placer seed 1)

   ================================= ================= =================
   Figure                            Run 21            Run 22
   ================================= ================= =================
   placed setup, slow                +0.833 ns         +0.148 ns
   global route over capacity        0 edges           1 edge, 1 track
   routed DRC, antennas              clean             clean
   ================================= ================= =================

The one gcell edge over capacity is on Metal2 at (777.6, 1454.4) um, in the
lane logic between the element buffers and bank 2, one track over its
adjusted capacity with free tracks left; detailed routing ended with no
violation. The congestion map at global route is ``run22_congestion.png``,
and the layout picture of the README is this layout's. The fresh clone's
synthesis netlist and DEF equal those of the working build.

4 Sign-off
==========

A fresh clone of 6d44bfd with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release``. The speed grade passed::

   SIGNOFF PASS bayard_bf_100: 31 passed; not applicable: frozen, rebuilt, levels

The 90 MHz configuration passed every check but one item of the record::

   FAIL  record       17 of 18 items passed, 0 s
   wire_length_um: 5.5691e+06, recorded as 5.6907e+06 (within 1.14e+05)

The recorded wire length was release 3.0's; release 3.1's (5.600e6 um) had
stayed within 2% of it. It was written with ``--only routing --record``
(commit db80389), and the configuration was run again with ``--release`` at
that commit on the same build (2,236 s)::

   SIGNOFF PASS bayard_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. table:: Sign-off figures, release 3.1 and release 3.2 (100 MHz unless marked)

   ============================== ================= =================
   Figure                         Release 3.1       Release 3.2
   ============================== ================= =================
   setup, worst mode and corner   +0.952 ns         +0.894 ns
   hold, worst mode and corner    +0.076 ns         +0.054 ns
   recovery, removal (func)       +3.384, +0.627    +3.150, +0.522
   scan_en setup, hold            +6.920, +0.197    +9.199, +0.056
   clock skew, core_clk, slow     0.420 ns          0.411 ns
   insertion, core_clk, slow      2.318 ns          2.410 ns
   insertion, scan_clk, slow      2.431 ns          2.524 ns
   clock-pin slew, typical        95.2 ps           96.9 ps
   IR drop, 100 / 90 MHz          0.277 / 0.249%    0.284 / 0.255%
   power, 100 / 90 MHz            91.26 / 82.54 mW  90.51 / 81.86 mW
   energy per range cell          233.8 / 234.9 nJ  231.8 / 233.0 nJ
   placed cells                   113,070           111,633
   cell area                      2,181,159 um2     2,164,117 um2
   wire length                    5,600,493 um      5,569,118 um
   mutants, all / control         28/30, 19/20      28/30, 19/20
   view check (check-handoff)     599 of 605        605 of 605
   ============================== ================= =================

Coverage reached 99.54% of the lines and 99.65% of the branches, and the
twelve runs took 114 s of simulation in the speed grade's run (107 s at
90 MHz), where the sign-off command asks for under 40 s; its gate-level
check ended 2,305 s into the speed grade's run, the last check to finish. The five worst func setup paths at the slow corner are host_tdata outputs
(+0.894 to +0.922 ns), as in release 3.1. The worst hold path is bank 1's
read stage into its macro's enable at the fast corner (+0.054 ns). The own
clock check, scan_en, scan shift and capture, reset from X, floorplan and
fill checks passed, and so did the three equivalence proofs. ``make
check-abstract`` failed on the same two items as release 3.1 (the north pin
group 19.68 um east of release 3.0's and one VSS strap). The view check
passed: fe_tready's output arc, which failed on release 3.1, lies 0.085 ns
from the sign-off run at the slow corner (tolerance 0.148 ns). The hand-off
SPEF of the slow corner holds 8.8% more capacitance than the sign-off
extraction's, as on release 3.1.

The fill configuration (``make drc-extra``, 4,050 s beside the own checks)
gave SIGNOFF PARTIAL bayard_bf_fill, open: drc, with the kit's main and
extra rules clean and the density rules failing on the three rows listed in
tb/pending: M2.j (Metal2 33.50% against 35%), M2Fil.h (six windows at 21.40
to 24.33% against 25%) and TM2.c (TopMetal2, the SoC's). The whole release
make took 8,777 s, with the stages to GDS built in the same clone by a first
attempt, which stopped at the sign-off command because ``--release`` and
``--record`` do not combine, and ended with exit 1 on the record item above
and on ``make check-abstract``.

CI, ``.ci/run`` from a fresh clone of 6d44bfd with an empty build folder and
no home directory, passed in 1,810 s.

5 Not run or not checked
========================

``make fill-rc``, ``make ir-margin``, ``make noise`` and ``make density``
were not run on release 3.2's layout; their figures in the documents are
release 3.1's, whose fill and grid the new layout follows. Global routing
was run at placer seed 1 only. The bench's emission sweep covers seed 9 of
the resets run; the gate-level runs of the sign-off command repeat it on
both netlists from four start states.
