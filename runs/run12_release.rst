.. ============================================================================
.. run12_release.rst: release 1.0 from a fresh checkout
.. ============================================================================

=====================================
Run 12: release 1.0, fresh checkout
=====================================

Run 12 is the release run. A fresh clone of commit 9e38e85, with an empty
build folder, ran ``make signoff SIGNOFF_FLAGS=--release``: every stage from
synthesis to GDS, the whole sign-off run with the release bars, the own
checks on the sign-off extraction, and the hand-off views with their check.
It ended with exit status 0 after 1,903 s on this machine, of which the
sign-off run took 1,480 s and the flow about 2.5 minutes. The layout is
identical to run 11 (same DEF; the GDS differs only in its time stamp). The
verdict line was:

::

   SIGNOFF PASS bayard_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The main figures against their limits are listed below.

.. table:: Release figures (run 12 sign-off)

   ============================ ===================== ==========================
   Figure                       Value                 Limit
   ============================ ===================== ==========================
   setup slack, worst           +0.826 ns             0, every mode and corner
   hold slack, worst            +0.045 ns             0, every mode and corner
   throughput, bench            351,341 cells/s       350,000
   synthesized cells            115,391               202,000
   placed cells                 134,583               none
   IR drop, worst rail          0.26%                 3%
   DRC, LVS, antennas, routing  0 violations          0
   power, workload              131.5 mW              none
   die                          3043.2 x 2184.8 um    about 1.4:1, 62%
   mutants                      29 of 30, 20 of 20    26 of 30, 14 of 20
   coverage                     99.6% lines, 99.7%    90%
                                branches
   ============================ ===================== ==========================

The own checks passed in the same run: the floorplan check (61.8% starting
utilization, aspect 1.39, the frozen outline, every macro inside the rows
and in its orientation, pins on their edges, no signal above Metal5, no
shape on TopMetal2, 16 chains of at most 1,298 flops), the clock check
(scan_clk 2.10 to 2.50 ns at the slow corner, skew 0.40 ns at most), the
scan shift through every chain, the four-state reset simulation, and the
hand-off check (400 items, the largest model difference 0.073 ns).

Not checked, or checked only in part, as the sign-off run states:

- the kit's extra DRC rules, which the release bars leave out above 10,000
  cells. ``make drc-extra`` ran them alone on the run 11 layout, which is the
  same: 862 KLayout rules with no violation, in 5,004 s on one core;

  ::

     PASS  drc          3 of 3 items passed, 5004 s
           note: density was not checked

- density, which the sign-off command does not check; the block carries no
  metal fill, so density is left to the SoC's fill;
- the inside of the SRAM macros, which LVS and the crossing search treat as
  black boxes;
- glitch power, since the activity comes from a zero-delay run;
- 755 of 60,195 points of the RTL comparison, which rest on 20,000 random
  cycles rather than a proof;
- the scan outputs, which equivalence and the RTL comparison leave out,
  and capture mode, which no constraint covers;
- IR drop with the SoC's own grid, which is assumed as TopMetal2 straps every
  100 um (0.26%) or 200 um (0.26%).

CI, run as ``.ci/run`` from a fresh clone with an empty build folder and no
home directory, passed in 365 s: the bench, mutant and coverage checks, the
eight-lane bench and the negative runs, the flow through detailed routing,
the feed-point check, the early sign-off run, the floorplan check and the
proof of the placed netlist.
