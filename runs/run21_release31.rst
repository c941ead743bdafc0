.. ============================================================================
.. run21_release31.rst: release 3.1, macro plan, fill and density
.. ============================================================================

Run 21: release 3.1, filled and on a sized macro plan
=====================================================

1 Runs
======

Release 3.1 is release 3.0's netlist and constraints on a new macro plan,
with fill in the block. The layout was judged at global route over three
placer seeds, then built to GDS and signed off from a fresh clone with
``make signoff SIGNOFF_FLAGS=--release``. A first release run at commit
2491104 stopped on one item: the sign-off record still held release 3.0's
setup slack (0.569 ns against 0.952 ns, more than 2% of the period). Every
other check of the speed grade passed in that run (30 of 31). The figures of
both configurations were then recorded with ``--record`` on the same layout
(commit 87066ac), and the release run was made again; section 6 gives its
result. The figures below come from the recording runs and the first
release run, whose signal layout equals the release's.

2 Macro plan
============

Run 20 ended global routing with 15 gcell edges over capacity, at element
buffer 1's north-east corner and in the die margin beside it. The congestion
report named window tap and lane nets. Element buffers 2 and 1 faced 3 and 0
across their channels, the placer filled those channels with window and
lane logic (1,385 window and 1,013 lane cells in the north channel, 3,458
lane cells in the south one), and their nets reached the core band only
through the 20 um die margin or around the macros' east corners. Each trial
below was judged at global route at placer seeds 1, 2 and 3.

.. table:: Trials of the macro plan (gcell edges over capacity at seeds 1 / 2 / 3)

   =================================================================== ===============
   Plan                                                                Edges
   =================================================================== ===============
   release 3.0 (run 20)                                                15 at seed 1
   element buffers 2 and 1 turned to the core band, macro tie cells
   shared along the edge, FIFO pair 40 um west (plan A)                10 / 12 / 7
   plan A, outer element buffer channels held to 25% density           242 / 268 / 157
   plan A, element buffers 20 um east                                  5 / 0 / 0
   as above, Metal2 share raised in the die margin and side keep-outs  85 / 17 / 10
   as above, element buffers' east keep-outs 60 um                     3 / 0 / 1
   as above, all 50 rounds of overflow repair                          3 / - / 1
   plan A, element buffers 40 um east, east keep-outs 60 um            0 / 5 / 0
   plan A, element buffers 40 um east (chosen)                         0 / 0 / 1
   chosen, Metal2 share 0.30 in place of 0.55                          0 / 1 / 0
   chosen, with the tie-cell fixes of section 3 (release flow)         0 / 2 / 0
   =================================================================== ===============

The density cap pushed the channel logic into the column beside the macros,
and the region adjustment cuts capacity further in this router rather than
setting it, so both were taken out. The chosen plan leaves a 60 um cell-free
cut west of the element buffers and one east of the FIFO pair. At the
release's seed no edge is over capacity. Seed 2 ends with 2 edges over by
one track each at element buffer 1's north-east corner (763 to 799 um, 648
to 655 um), where 188 nets with pins in the south channel cross the line of
that macro's top edge, against 160 usable tracks in the west cut and 1,211
in the column (``make plan-tracks``). That edge stays open. The map of the
release layout is ``run21_congestion.png`` beside run 20's.

.. table:: Timing of the plan, slow setup and fast hold in ns (flow's estimates)

   ============================ ================= ================= ===============
   Stage                        Release 3.0       Release 3.1, s1   3.1, s2 / s3
   ============================ ================= ================= ===============
   placement, setup             -0.342            +0.833            +0.374 / +0.214
   global route, setup          +0.238            +0.089            +0.540 / +0.550
   global route, hold (fast)    +0.026            +0.019            -0.072 / -0.048
   finished, setup / hold       +0.476 / +0.081   +0.920 / +0.065
   ============================ ================= ================= ===============

3 Tie cells
===========

Tied macro pins now share tie cells, 8 pins a cell within 25 um along the
edge, each tie cell beyond the keep-out (45 to 51 tie cells a macro for 209
to 262 tied pins). The first build failed the floorplan check: tie cells up
to 298 um from their inputs. Legalization in rows 83% full moved tie cells
and flops far from each other, and timing repair in the tree stage gave each
macro pin its own tie cell again (1,930 added). The place stage now splits
the tie nets once more at the legal places, fixes the tie cells and their
nets, and in the place, tree and route stages moves an input that has
drifted over 25 um to a nearer tie cell with room or gives it its own. The
farthest input is then 27.8 um from its tie cell against the 50 um bound,
with 4,002 tie cells in all (5,520 in release 3.0).

4 Fill and density
==================

The kit's density deck (``make density``) ran on release 3.0's GDS before
fill and on the filled GDS of the release flow (commit 2491104, whose layout
the release equals), as listed below.

.. table:: Density per layer, before and after fill

   ========== ============= ========================= ============= =====================
   Layer      Release 3.0   3.0 windows under minimum Release 3.1   3.1 windows under min.
   ========== ============= ========================= ============= =====================
   Activ      32.83%        global rule only          37.87%        none
   GatPoly    16.82%        global rule only          16.44%        none
   Metal1     32.90%        none                      40.81%        none
   Metal2     23.74%        21                        33.51%        6 (21.5 to 24.98%)
   Metal3     27.85%        15                        37.25%        none
   Metal4     25.75%        18                        45.49%        none
   Metal5     15.14%        35                        40.55%        none
   TopMetal1  19.33%        global rule only          44.09%        none
   TopMetal2  0%            global rule only          0%            SoC's layer
   ========== ============= ========================= ============= =====================

Metal2 stays under the kit's 35%. Its drawn share is 39 to 40% over the
macros and 10% over the cell area, where a 100 um square of the core held
2,482 Metal2 segments, one every 4 um2, from the cells' pin stubs. A 1 um
tile with 0.45 um spaces needs a 1.9 um gap. Three attempts reached 31.3%
(lattice tiles of 5 x 2 um at 1 um spaces), 29.5% (packed 1 um squares
from the merged layout at 0.5 um) and 33.5% (tiles down to 1 um at
0.45 um, release). Raising the router's Metal2 share from 0.55 to 0.30 drew
3% more Metal2 demand. Metal2's global and window rules stay open in
tb/pending. Metal3 reached 24.80% in the window at (800, 800) um with fill
2 um from the clock wires; at 1.5 um it passes.

5 Extraction with fill
======================

``make fill-rc`` extracted 147 nets with and without fill with the
sign-off's own extraction: every net's capacitance is the same to four
places, so sign-off does not see fill. A windowed extraction of the filled
and unfilled GDS, fill as grounded metal (bound) and as floating tiles
(estimate), gave the ratios below on the release layout.

.. table:: Capacitance with fill against without (windowed extraction)

   ====================== ====== =================== ===================
   Nets                   Count  Grounded worst/med. Floating worst/med.
   ====================== ====== =================== ===================
   worst paths' nets      48     1.543 / 1.116       1.493 / 1.108
   core_clk trunk         15     1.399 / 1.219       1.355 / 1.199
   window tap nets        24     1.296 / 1.094       1.262 / 1.086
   ====================== ====== =================== ===================

With every net's capacitance scaled by the worst ratio, func slow setup
falls from +0.952 to +0.556 ns (grounded) and +0.683 ns (floating), and
hold stays +0.262 ns (slow) and +0.076 ns (fast) or better. The route
stage's capacitance margin is 10%, above the median ratios of the data
nets but not the worst bound. This stays open.

6 Sign-off
==========

A fresh clone of 6971227 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release``. Its two sign-off runs took 57 min, one after the
other, after the flow (about 7 min).

.. code-block:: text

   SIGNOFF PASS bayard_bf_100: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS bayard_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: setup_slack_ns=0.9518 hold_slack_ns=0.075744 power_mw=91.265 cell_area_um2=2.1812e+06 wire_length_um=5.6005e+06
   power: workload power 91.26 mW at 390370 range cells/s: 233.8 nJ per range cell
   power: workload power 82.54 mW at 351338 range cells/s: 234.9 nJ per range cell, bound 90.0 mW: ok

The own checks of the same run passed: floorplan (tie cells 27.8 um, port
buffers 37.4 um, spare reach 228.2 um), fill, clock skew and insertion at
both corners, scan_en, scan shift, scan capture, reset from X, and the three
equivalence proofs. Two checks of the hand-off views failed, so the make
ended with exit 1:

.. code-block:: text

   FAIL pin scan_en: moved by (19.68, 0) um, north x 997.44 -> north x 1017.12   (43 north pins)
   FAIL pin VSS: reshaped, TopMetal1 (740.16 18.27 750.16 2090.97) -> TopMetal1 (740.16 18.68 750.16 2090.56)
   compare_abstract: FAIL, 44 differences
   func slow output fe_tready   6.827 ns   7.058 +- 0.150   MISS   (six such, slow and typical)
   check_handoff: FAIL, 6 misses in build/handoff

The north pin group is centred on the logic column, which the element
buffers' move narrowed by 40 um, and the strap at x 740.16 um now ends over
an element buffer's keep-out, where pdngen trims it. The view writer's SPEF
holds 8.7% more capacitance than the sign-off's (2.9% on release 3.0), most
likely from the fill, which moves fe_tready's output arc beyond the view
check's tolerance. Neither is fixed in this release.

The fill configuration's DRC run (``make drc-extra``) started after the two
sign-off runs, beside the own checks, and took 3,184 s. The main rules and
every extra rule left no marker, and the density rules failed on exactly
the open rows, so its verdict is the planned one:

.. code-block:: text

   OPEN  drc          3 of 6 items passed, 3180 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' [open]
           fail rule/M2Fil.h: 6 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ... 25.00' [open]
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open]
   SIGNOFF PARTIAL bayard_bf_fill (not signed off): 0 passed; open: drc

The whole make took 6,477 s and ended with exit 1 on the view checks.

The sign-off slack of each mode and corner is listed below, release 3.0
against release 3.1, in ns, for the speed grade and the 90 MHz
configuration (the recording runs, same layout).

.. table:: Slack, release 3.0 / release 3.1, 100 MHz

   ======== ====== ================ ================ ================ ================ ================ ================
   Mode     Corner setup            hold             recovery         removal          out setup        out hold
   ======== ====== ================ ================ ================ ================ ================ ================
   func     slow   0.569 / 1.119    0.231 / 0.262    5.339 / 3.384    1.066 / 1.614    0.864 / 0.952    0.911 / 0.962
   func     typ    2.023 / 2.350    0.145 / 0.157    7.152 / 5.840    0.621 / 0.967    2.104 / 2.160    0.496 / 0.524
   func     fast   2.821 / 3.031    0.087 / 0.076    8.139 / 7.158    0.403 / 0.627    2.785 / 2.823    0.294 / 0.311
   shift    slow   7.361 / 8.657    0.231 / 0.262    13.579 / 12.220  0.416 / 0.415    16.609 / 16.046  0.636 / 0.630
   shift    typ    11.712 / 12.568  0.145 / 0.157    15.613 / 14.753  0.271 / 0.265    17.498 / 17.210  0.386 / 0.362
   shift    fast   14.126 / 14.725  0.087 / 0.076    16.727 / 16.130  0.169 / 0.164    17.987 / 17.818  0.224 / 0.210
   capture  slow   7.361 / 8.657    0.231 / 0.262    13.579 / 12.220  0.416 / 0.415    16.609 / 16.046  0.636 / 0.630
   capture  typ    11.712 / 12.568  0.145 / 0.157    15.613 / 14.753  0.271 / 0.265    17.498 / 17.211  0.386 / 0.362
   capture  fast   14.126 / 14.725  0.087 / 0.076    16.727 / 16.130  0.169 / 0.164    17.987 / 17.818  0.224 / 0.210
   ======== ====== ================ ================ ================ ================ ================ ================

.. table:: Slack, release 3.0 / release 3.1, 90 MHz

   ======== ====== ================ ================ ================ ================ ================ ================
   Mode     Corner setup            hold             recovery         removal          out setup        out hold
   ======== ====== ================ ================ ================ ================ ================ ================
   func     slow   0.569 / 1.119    0.231 / 0.262    6.450 / 4.462    1.066 / 1.614    0.864 / 0.952    0.911 / 0.962
   func     typ    2.023 / 2.350    0.145 / 0.157    8.263 / 6.918    0.621 / 0.967    2.104 / 2.160    0.496 / 0.524
   func     fast   2.821 / 3.031    0.087 / 0.076    9.250 / 8.236    0.403 / 0.627    2.785 / 2.823    0.294 / 0.311
   shift    slow   7.361 / 8.657    0.231 / 0.262    13.579 / 12.220  0.416 / 0.415    16.609 / 16.046  0.636 / 0.630
   shift    typ    11.712 / 12.568  0.145 / 0.157    15.613 / 14.753  0.271 / 0.265    17.498 / 17.210  0.386 / 0.362
   shift    fast   14.126 / 14.725  0.087 / 0.076    16.727 / 16.130  0.169 / 0.164    17.987 / 17.818  0.224 / 0.210
   capture  slow   7.361 / 8.657    0.231 / 0.262    13.579 / 12.220  0.416 / 0.415    16.609 / 16.046  0.636 / 0.630
   capture  typ    11.712 / 12.568  0.145 / 0.157    15.613 / 14.753  0.271 / 0.265    17.498 / 17.211  0.386 / 0.362
   capture  fast   14.126 / 14.725  0.087 / 0.076    16.727 / 16.130  0.169 / 0.164    17.987 / 17.818  0.224 / 0.210
   ======== ====== ================ ================ ================ ================ ================ ================

.. table:: Other figures, release 3.0 and release 3.1 (100 MHz)

   ============================== ================= =================
   Figure                         Release 3.0       Release 3.1
   ============================== ================= =================
   clock skew, core_clk, slow     0.482 ns (worst)  0.420 ns
   insertion, core_clk, slow      2.337 ns          2.318 ns
   insertion, scan_clk, slow      2.451 ns          2.431 ns
   clock-pin slew, typical        93.9 ps           95.2 ps
   IR drop, 100 / 90 MHz          0.245 / 0.220%    0.277 / 0.249%
   DRC, LVS, antennas, routing    clean             clean
   global route over capacity     15 edges          0 (seed 1)
   placed cells                   112,327           113,070
   cell area                      2,174,235 um2     2,181,159 um2
   wire length                    5,690,704 um      5,600,493 um
   power, 100 / 90 MHz            90.12 / 81.51 mW  91.26 / 82.54 mW
   make signoff --release         4,143 s           6,477 s
   ============================== ================= =================

The five worst func setup paths at the slow corner are all host port
outputs in both releases: release 3.0 from host_tready to out_last_q
(+0.569 ns) and out_data_q[31], [1], [27] and [24] to host_tdata (+0.864 to
+0.897 ns); release 3.1 from out_data_q[3], [14], [5], [22] and [27] to
host_tdata (+0.952 to +0.984 ns). The worst core_clk path stays an element
buffer read.

7 Not run or not checked
========================

The windowed extraction treats the other tiles as AC ground, so its
floating figures still overstate fill's effect. Crosstalk with fill was not
estimated. The first release run's own checks did not run, since it was
stopped after its speed-grade verdict to record the figures.
