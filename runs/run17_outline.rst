.. ============================================================================
.. run17_outline.rst: release 2.0 on its own outline
.. ============================================================================

=====================================================
Run 17: release 2.0 on its own outline
=====================================================

Release 1.3 (run 16) is signed off in three modes, but its netlist starts at
54.0% in the outline frozen for release 1.0, since clock gating took 7.5% of
the cell area out after the freeze. Run 17 puts the same netlist, modes,
constraints and port budgets on an outline derived at 62% starting
utilization, with pins, grid, feed points and spare grid derived again from
it. It also reads the crosstalk estimate on the clock and reset nets and
mends its cause.

1 Outline
=========

The floorplan stage sums the synthesized netlist's cell area, before the
gate split, and derives the outline (specification, section 8). The report
of the final run reads as follows.

.. code-block:: text

   die_um              2948.16 x 2109.24, aspect 1.398
   core_um             2907.84 x 2071.44
   derived_die_um      2948.16 x 2109.24, aspect 1.398, 62.00%
   synth_area_um2      1589511
   split_area_um2      1675938
   keepout_area_um2    3459706
   free_core_um2       2563710

The first derivation cut the rows with 40 um halos on every macro, which
would have left two to four rows between each output FIFO macro and the
bank whose pins face it. With the FIFO's bank-facing edge at 10 um and the
rows cut by the floorplan script at each keep-out, the new floorplan check
still counted 9 rows in the south strip on the first trial, since both FIFO
macros were snapped down to the row grid. Each is now snapped toward the
channel between them (196 um), and both strips hold 10 rows.

2 Global route and legalization
===============================

Every legalization now runs without padding and reports the rows'
occupancy. The final run's reports read as follows; with one site of
padding a side the rows would be over-full from the route stage's repair
on.

.. code-block:: text

   legalize: after spares              105617 cells, rows 80.7% full, 95.7% with 1 site of padding a side
   legalize: hold repaired, all modes  109688 cells, rows 83.8% full, 99.4% with 1 site of padding a side
   legalize: repaired                  111062 cells, rows 86.4% full, 102.2% with 1 site of padding a side
   legalize: repaired                  111068 cells, rows 86.4% full, 102.2% with 1 site of padding a side

The lines are those of the place stage, the last of the tree stage, the
route stage and the eco stage.

Global routing ends with 8 gcell edges over the adjusted capacity by one
track each, all with free tracks, at the corners of u_element_buffer.u_mem_1,
the upper macro of the south-west pair, where the wires between its channel
and the centre column pass it on Metal2 and Metal4.
Lower adjustments on Metal2 and Metal4 (0.50 and 0.10) left 8 and 9 such
edges on the trial layout, so the stock adjustments stay. Run 16 had 8. The
router ends with no violation. The congestion map at global route is shown
below (``make congestion-picture``, red is full).

.. image:: run17_congestion.png
   :width: 640

3 Crosstalk on clock and reset nets
===================================

The flow's repair names the net ahead of set or reset pins that switching
neighbours could move the most. ``make noise`` estimates every clock and
reset net on the routed layout from the extraction's coupling capacitances:
the charge shared with all neighbours switching together, reduced by the
driver's holding resistance against the neighbour's edge. It names no
figure for the router's estimate, which covers one net only.

On run 16 and on the first trial of the new outline, the repair named the
core reset bypass multiplexer's output (an sg13g2_mux2_2, the strongest in
the kit) at 0.72 to 0.83 of the supply. It runs 92 um down on Metal4 from
the multiplexer at the north edge to a buf_2, beside switching data. The
tie nets that hold the reset pins of registers without a reset read worse
still on the own estimate (0.51 of the supply), as 530 um to 950 um buffer
trees of inv_1 and buf_1 cells that repair had built. The cause of both is
a weak driver on a long wire.

The route stage now gives every driver of a reset or tie net the smallest
cell that holds it within 60 ps, puts a buffer beside a gate or register
that heads a net over 20 um, and gives nets over 200 um double spacing
(3,689 drivers resized, 4 buffered, 114 nets spaced). The worst figures on
the routed layout are listed below.

.. table:: Crosstalk on clock and reset nets, slow corner

   ======================== ================ ==================== ====================
   Figure                   Run 16           Release 2.0 outline, Run 17
                                             before the guard
   ======================== ================ ==================== ====================
   flow's repair, worst     core reset mux,  core reset mux,      none named
   reset net                0.72 of supply   0.78 of supply
   own estimate, clock      0.155            0.150                0.168
   own estimate, reset      0.245            0.204                0.230
   own estimate, tie        0.427            0.509                0.121
   ======================== ================ ==================== ====================

The worst clock figure is a register group gate's leaf (sg13g2_slgcp_1,
42 um): the kit has no stronger gate, and 0.17 of the supply does not reach
a flop's switching point. The worst reset net is a buf_2 of 74 um whose
neighbours share 0.49 of its capacitance. The tree stage's repair still
names a reset net before the guard runs in the route stage; the routed
stages name none. Crosstalk is not part of the sign-off, so these are
analysis figures, not a sign-off claim.

4 Closure
=========

Two trial sign-off runs set the last changes. The first (run 17b) failed
the electrical check on one window tap, whose net read 308 fF against its
flop's 300 fF limit on sign-off's extraction, and the own clock check on
scan_clk, whose latest sink read 2.713 ns against 2.7. The eco stage now
repairs capacitance and slew with a 10% margin, and scan_clk's port buffer,
which is no clock in the functional constraints and came out as a buf_1,
is a buf_8 (0.15 ns less on every scan_clk sink). The second (run 17c)
passed, but the latest core_clk sink read 2.523 ns, over the 2.50 ns goal.
Its latest branches as built ran to the strips between the output FIFO and
the outer banks, each reached by one wide star on buf_8 leaves. Groups over
600 um now branch in four, three levels deep, which took the latest sink as
built from 2.59 to 2.40 ns.

The final run (``make signoff SIGNOFF_FLAGS=--record`` at commit 438b5cc)
gave "SIGNOFF PASS bayard_bf: 30 passed; not applicable: frozen, rebuilt,
levels, record", and every own check passed. Its figures are listed below
against release 1.3's.

.. table:: Run 17 against run 16

   =================================== ================ ================ ====================
   Figure                              Run 16 (1.3)     Run 17 (2.0)     Limit or goal
   =================================== ================ ================ ====================
   die                                 3043.2 x 2184.8  2948.2 x 2109.2
   die area                            6,648,905 um2    6,218,377 um2    6,300,000 um2
   starting utilization                54.0%            62.0%            62% within 0.5
   fill of the free core, final        73.5%            85.8%
   placed cells, spares included       112,453          111,068          120,000
   cell area                           2,163,823 um2    2,201,203 um2
   hold buffers                        2,607            1,962
   wire length                         6.19 m           5.74 m
   setup, func, slow                   +0.765 ns        +0.645 ns        0
   hold, func, fast                    +0.084 ns        +0.060 ns        0
   capture setup, slow, and hold, fast +8.698, +0.084   +8.275, +0.060   0
   scan_en setup, slow, and hold, fast +9.533, +0.144   +7.179, +0.049   0
   removal, shift, fast                +0.179 ns        +0.121 ns        0
   core_clk latest sink, slow          2.460 ns         2.362 ns         2.50 goal, 3.0
   scan_clk latest sink, slow          2.629 ns         2.476 ns         2.7
   skew, scan_clk over every sink      0.458 ns         0.476 ns         0.6
   clock-pin slew, typical             100 ps           94 ps            150
   IR drop, VDD and VSS                0.19%, 0.24%     0.24%, 0.23%     3%
   power at the workload               83.18 mW         82.86 mW         90
   spare groups, reach                 90, 227.8 um     80, 205.7 um     250 um
   =================================== ================ ================ ====================

The smaller die did not take hold repair up, as the plan had feared: the
eco stage ends with 1,962 hold buffers against 2,607, since the trees are
earlier and shorter. The cell area grows by 37,000 um2, most of it the
reset net guard's stronger drivers on the tie nets.


5 Runs
======

.. table:: Runs of release 2.0

   ===== ========= ==================================================================
   Run   Commit    Outcome
   ===== ========= ==================================================================
   17a   051a356+  first layout on the new outline: SIGNOFF FAIL on the record check
                   alone (die, core and wire length moved); the new floorplan check
                   then found 9 rows in the south FIFO strip
   17b   bf38cb7   FIFO macros snapped toward their channel, reset net guard: SIGNOFF
                   FAIL on one pin's capacitance (308 fF, limit 300) and the record;
                   own clock check: scan_clk latest sink 2.713 ns (limit 2.7)
   17c   c0deccb   capacitance margin, scan_clk buffer, tree tail, pin and outline
                   checks: SIGNOFF PASS with 30 checks and every own check; latest
                   core_clk sink 2.523 ns, over the 2.50 ns goal
   17    438b5cc   trees branch wide groups three levels deep: SIGNOFF PASS with 30
                   checks, every own check passed; recorded
   ===== ========= ==================================================================

Release 2.0 is commit 7e6e160. A fresh clone of it with an empty build
folder ran ``make signoff SIGNOFF_FLAGS=--release`` in 3,586 s, beside CI
and the extra DRC rules: "SIGNOFF PASS bayard_bf: 31 passed; not applicable:
frozen, rebuilt, levels", the lock, the record (17 of 17) and the faults
included, and every own check passed, among them the abstract check against
release 1.3 rebuilt from 63e8490 (504 s). Its DEF equals run 17's. The
timing-model arc check, added after the release commit, passed on the
release run's nine models (177 arcs in func, 188 in shift and capture, as in
release 1.3). CI (``.ci/run``) from a fresh clone of 1d46f6c passed in
1,148 s, and from one of d0d02be in 1,011 s, with the flow routed in detail
on the new outline.

scan_out[15]'s port buffer was placed beside its chain's last flop in the
north-east strip, about 2.3 mm from its pin, where release 1.3 had it near
the pin. Its output wire (0.2 pF) shows as the pin's capacitance in the
timing models, and shift and capture meet their budgets on it; it was found
after the release and is listed as open.

Not run on this layout: density (no fill, fails as before) and a circuit
simulation of the crosstalk estimates. ``make ir-margin`` at a 200 um
strap pitch gave 0.238% on VDD and 0.231% on VSS, and ``make drc-extra``
ran the kit's extra rules on run 17's layout with no violation (4,514 s).
