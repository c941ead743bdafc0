.. ============================================================================
.. run16_capture_spares.rst: capture mode, spare cells, release 1.3
.. ============================================================================

=====================================================
Run 16: capture mode, spare cells, release 1.3
=====================================================

Release 1.2 (run 15) signed off functional mode and scan shift only. Capture,
the one scan_clk pulse with scan_en low between a chain load and an unload,
had no constraints of its own, the layout held no spare cells for a
metal-only fix, and two mutants that a port can show were only listed,
because the bench was locked. Run 16 adds capture as a third signed-off
mode, times scan_en's own edges, places 90 groups of spare cells and gives
the bench the two cases. The function, outline, pins and port budgets stay
those of release 1.0.

1 Capture
=========

The capture constraints are shift's with scan_en held low. A sign-off run of
the timing checks on run 15's layout with capture added passed, and capture's
figures equal shift's to within 0.1 ps at every corner, as listed below.

.. table:: Capture on run 15's layout (sign-off, timing checks only)

   ================== ============ ============ ============
   Figure             slow         typ          fast
   ================== ============ ============ ============
   setup, shift       +8.510 ns    +12.456 ns   +14.671 ns
   setup, capture     +8.510 ns    +12.456 ns   +14.671 ns
   hold, shift        +0.2511 ns   +0.1439 ns   +0.0754 ns
   hold, capture      +0.2511 ns   +0.1439 ns   +0.0754 ns
   removal, capture   +0.429 ns    +0.267 ns    +0.156 ns
   ================== ============ ============ ============

The paths that shift was thought not to time were read at both corners in
the flow's timer: the 3,061 gate enables (the 3,060 leaves and the root
gate) and whatever scan_en selects. The kit's latch check at a gate's GATE
pin and the flops' checks at D and SCD carry no condition on the test
enable, so a constant scan_en prunes none of them, and shift already times
every gate enable. Shift and capture read the same worst gate hold (+0.117 ns
fast) and setup (+31.2 ns slow) on run 15's routed layout. Capture therefore
needed no repair of its own.

What neither mode timed is scan_en itself, since both hold it by case
analysis. Its buffer tree, built by repair without a timing target, reaches
22,045 test enables (every scan flop and group gate) through about 45
stages, 8.5 ns from the pin at the slow corner. The scan enable constraints
leave scan_en free and budget it as the other scan inputs. On the trial
layout its hold read +0.016 ns at the fast corner on the sign-off
extraction, and the flow now repairs it with the other modes.

.. table:: scan_en to the test enables (make scan-enable, sign-off extraction)

   ==================== ============ ============
   Figure               Trial layout Run 16
   ==================== ============ ============
   setup, slow          +9.399 ns    +9.533 ns
   hold, slow           +0.052 ns    +0.359 ns
   hold, fast           +0.016 ns    +0.144 ns
   pin to latest, slow  8.544 ns     8.397 ns
   ==================== ============ ============

The flow times all modes in one session, each at both corners, and repairs
them together. A clock pin's arrival then reads the latest over every mode,
which on the first try measured the trees on scan_clk: the tree stage put in
no pads after repair, and the core_clk window read 2.204 to 2.668 ns. The
trees are now balanced in functional mode, and the scan modes are loaded for
the last hold repair of the tree stage and every later repair.

2 Spare cells
=============

Each of the 90 groups holds two NAND2, two NOR2, two inverters, a 2:1 mux,
an a21o, a buffer of drive 4, a flop with reset and three tie cells, 13
cells in all. The set follows what the changes from release 1.0 to 1.2
needed: an enable or reset term (the busy flag and the parser's discard), a
mux select, a hold or drive buffer, a wider compare bit for the lane
saturation and a register bit with reset. The groups stand on a 15 x 10 grid
of 200.2 x 214.7 um over the core, at the free row span nearest each grid
cell's centre, placed fixed after global placement. The flop is held in
reset with its clock tied low, so it is on no tree and in no chain.

.. table:: Spare-cell figures

   ==================================== ============ ============
   Figure                               Run 15       Run 16
   ==================================== ============ ============
   spare cells, groups                  0            1,170, 90
   spare cell area                      0            14,370 um2
   farthest cell from a group, finish   none         227.8 um
   placed cells                         110,606      112,453
   utilization                          77.7%        78.1%
   leakage                              0.0351 mW    0.0355 mW
   ==================================== ============ ============

Of the 1,847 cells added beyond run 15, 1,170 are spares and the rest come
from repair. Run 15's ECO put in 1,005 hold buffers for shift mode alone.
Run 16 repairs shift from the tree stage on, and its ECO put in 811 to reach
the stage margin in every mode (section 4).

3 Bench cases and mutants
=========================

The edges case gains frame 27, generated by the reference model, in which
transmitter 0 alone drives 422 I and 422 Q lane sums into 31,744 to 32,767
and 430 and 424 above 32,767, while the other transmitters' apodization is
zero. The edges run holds the frame until the one before closes, stops
host_clk, pulses core_rst_n, sends the frame with host_clk stopped and then
restarts it, as interface section 5.3 allows. Both former survivors are
planted as faults of the sign-off configuration and are caught in every
run: the lane bound at frame 27 pixel beat 6, the east bridge hold by the
output FIFO's overflow assertion, and by the scoreboard at beat 0 with
assertions off. The draws on the final bench are listed below.

.. table:: Mutant draws (sign-off mutant check)

   ========== ============ ============ ==========================
   Draw       Release 1.2  Run 16       Survivors
   ========== ============ ============ ==========================
   default    29/30, 19/20 29/30, 19/20 8, 110
   seed 2     28/30, 16/20 29/30, 16/20 29, 99, 100, 102, 104
   seed 3     29/30, 19/20 29/30, 19/20 11, 90
   ========== ============ ============ ==========================

Every survivor stands in tb/pending with its reason. The twelve runs take
55 s in the sign-off run (47 s in run 15), since the edges run grows from
39,000 to 97,580 core cycles.

4 Closure
=========

With the spares in, routing left an SRAM data pin at +0.009 ns of hold at
the fast corner on the flow's extraction. The ECO now mends hold up to the
0.05 ns stage margin rather than only below zero: 811 buffers, 1,721 nets
routed again, no router violation.

.. table:: Sign-off figures

   ============================== ============ ============ ==============
   Figure                         Run 15       Run 16       Limit
   ============================== ============ ============ ==============
   setup, func slow               +0.756 ns    +0.765 ns    0
   hold, func fast                +0.075 ns    +0.084 ns    0
   hold, capture fast             (+0.075 ns)  +0.084 ns    0
   core_clk latest sink, slow     2.449 ns     2.460 ns     2.50 goal
   scan_clk latest sink, slow     2.624 ns     2.629 ns     2.7
   scan_clk skew, slow            0.429 ns     0.458 ns     0.6
   clock-pin slew, typical        93 ps        100 ps       150
   IR drop                        0.24%        0.24%        3%
   power, workload                83.07 mW     83.18 mW     90
   placed cells                   110,606      112,453      120,000
   timed endpoints                84,003       126,003
   exceptions                     18           20
   ============================== ============ ============ ==============

Worst setup and hold by mode and corner are listed below, before (run 15's
layout with capture added, the timing-only run of section 1) and after
(run 16), both from the sign-off command.

.. table:: Worst slack by mode and corner (ns)

   ======== ====== ========== ========== ========== ==========
   Mode     Corner Setup      Setup      Hold       Hold
                   before     after      before     after
   ======== ====== ========== ========== ========== ==========
   func     slow   +0.756     +0.765     +0.251     +0.272
   func     typ    +2.081     +2.109     +0.144     +0.162
   func     fast   +2.772     +2.790     +0.075     +0.084
   shift    slow   +8.510     +8.698     +0.251     +0.272
   shift    typ    +12.456    +12.663    +0.144     +0.162
   shift    fast   +14.671    +14.823    +0.075     +0.084
   capture  slow   +8.510     +8.698     +0.251     +0.272
   capture  typ    +12.456    +12.663    +0.144     +0.162
   capture  fast   +14.671    +14.823    +0.075     +0.084
   ======== ====== ========== ========== ========== ==========

The capture figure of run 15 comes from the timing-only run of section 1.
Capture brings the higher endpoint and exception counts: run 15's own layout
read 126,003 and 20 with capture added and nothing else changed.

5 Runs
======

``make signoff SIGNOFF_FLAGS=--record`` at commit 2cd3138 gave "SIGNOFF PASS
bayard_bf: 30 passed; not applicable: frozen, rebuilt, levels, record", with
the planted faults caught, and every own check passed (the capture check as
of commit 84e9d28, merged while the run was in the sign-off command): floorplan and scan
targets with spare reach, clock skew and insertion in six runs, scan_en
timing, scan shift, scan capture (354 unknowns from SRAM outputs, ceiling
480, none unexplained), the four-state reset, the three equivalence proofs
with the spares left out, the hand-off views of three modes and the drop-in
check. The trial run before it (commit ea08b51, before the scan enable
constraints) failed only its record check.

Release 1.3 is commit 63e8490. A fresh clone of it with an empty build
folder ran ``make signoff SIGNOFF_FLAGS=--release`` in 2,524 s: "SIGNOFF PASS
bayard_bf: 31 passed; not applicable: frozen, rebuilt, levels", the lock
and the record (17 of 17) included, and every own check passed, among them
the drop-in check against release 1.0 rebuilt from 9e38e85 (143 s). Its
final DEF equals run 16's. CI (``.ci/run``) from a fresh clone of 63e8490
passed in 878 s, the routed-stage check included.

An independent review of the changes found R1 to R10 (design review section
6). The serious one, scan_en untimed in every mode, led to section 1's scan
enable constraints.

``make ir-margin`` at a 200 um strap pitch gave 0.186% on VDD and 0.246% on
VSS. Its summary line had printed nothing on this run, since it searched the
log for lines that the sign-off command no longer prints; it now reads the
figures from the run's report and fails when they are missing. Density was
not run on this layout.``make drc-extra``
ran the kit's extra rules on run 16's layout with no violation (4,587 s). The flow's repair also reported
one reset net that switching neighbours could move by 0.73 of the supply;
crosstalk is not part of the sign-off and was not analysed further.
