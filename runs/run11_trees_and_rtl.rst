.. ============================================================================
.. run11_trees_and_rtl.rst: trees built by placement, rtl check without entries
.. ============================================================================

==================================================
Run 11: clock trees by placement, RTL comparison
==================================================

Run 11 is the layout of commit 973790a and its whole sign-off run. It differs
from run 10 in the clock trees, four RTL fixes and the macro placement, each
found by run 10 or by the runs and review that followed it.

1 Clock trees
=============

The tree builder's trees of run 10 were read before any change. The clock
pins sit at x = 1071 to 1074 um on the north edge with the three muxes below
them, and the placer had put the root gate near the centre of the 18,118
gated sinks, which cover the whole die. One 1,155 um wire ran from the mux's
buffer to the gate, and about nine levels of mostly two- and three-way
branches followed, with nets of 800 to 1,800 um that wandered (the latest
window register's path ran south to y = 346 um and back to y = 705 um). The
101 ungated core registers, spread from x = 70 to 2713 um, hung behind four
padding buffers and six levels, to match the gate and the deeper gated tree,
and were the latest core sinks. fe_clk and host_clk each had a chain of
seven buffers at the mux output to meet the core tree. No clock net had a
layer constraint.

``flow/cts.tcl`` and ``flow/cts_trees.tcl`` now build the trees from the
placement instead. The root gate stands one step below its mux towards the
centre of its sinks, and the gated tree branches right behind it. Sinks are
split at gaps wider than 150 um, else at the median; groups farther than
700 um are reached by evenly spaced repeaters, groups wider than 1 mm branch
in four, and cells are sized by load. The ungated registers, fe_clk and
host_clk get trees of their own built the same way. The 83 nets longer than
300 um run on Metal4 and Metal5. Every sink is then padded with whole
buffers into one 0.25 ns window at the end of the core_clk tree, which is
what keeps scan_clk, the clock of all three trees in shift mode, within its
skew. Registers that timing repair moves away from their leaf are hooked to
the nearest leaf again. Double width and spacing on the trunks was tried and
left out, since global routing then overflowed by 58,000 tracks.

The arrivals below come from the own clock check. The first two columns
are on one placement (the four-lane placement of commit 2cf9a26) with the
check's placement estimate, which prices every clock wire at the Metal2
value and so overstates the long trunks. The third is the routed run 11
layout with the sign-off run's extraction of each corner, which is what the
limits apply to. The flow's own extraction of the same layout reads 0.4 to
0.5 ns less at the slow corner (scan_clk 1.598 to 2.059 ns), so the figures
of record are the sign-off extraction's, and ``make signoff`` now runs the
clock check on it.

.. table:: Clock arrivals, earliest to latest, and skew (ns)

   ========= ===== ====== =================== =================== ===================
   Clock     Mode  Corner Builder, estimate   New trees, estimate Run 11, sign-off RC
   ========= ===== ====== =================== =================== ===================
   core_clk  func  slow   2.456-3.095 (0.639) 2.179-2.762 (0.583) 1.938-2.341 (0.403)
   fe_clk    func  slow   2.442-2.904 (0.463) 2.199-2.425 (0.226) 2.024-2.254 (0.230)
   host_clk  func  slow   2.576-3.144 (0.567) 1.977-2.613 (0.636) 1.999-2.271 (0.272)
   scan_clk  shift slow   2.499-3.201 (0.702) 2.146-2.934 (0.788) 2.101-2.504 (0.403)
   core_clk  func  fast   1.313-1.736 (0.424) 1.041-1.587 (0.546) 0.840-1.048 (0.207)
   fe_clk    func  fast   1.264-1.490 (0.226) 1.034-1.268 (0.233) 0.858-0.972 (0.114)
   host_clk  func  fast   1.357-1.723 (0.366) 0.839-1.404 (0.566) 0.849-1.012 (0.163)
   scan_clk  shift fast   1.285-1.758 (0.473) 0.910-1.660 (0.750) 0.908-1.116 (0.207)
   ========= ===== ====== =================== =================== ===================

With the flow's own layer-aware estimate at the tree stage, the builder's
trees read 2.03 to 2.81 ns at the slow corner with up to 0.72 ns of skew on
scan_clk, and the new trees 1.96 to 2.52 ns with 0.39 ns.

Every clock now meets 0.6 ns of skew and its insertion limit at both
corners, with 0.20 ns of margin on scan_clk at the slow corner, and the
three insertion rows of signoff/pending are gone. Every tree but the
earliest core_clk sinks lies inside the plan's window of 2.0 to 2.6 ns. The trees
cost 5,326 tree cells and 66 pads against 2,964 and 14, about 0.9% of the
area, and hold repair adds 983 buffers against 497. The host_t* output slack
after the tree rose from 1.10 to 1.40 ns, since the host tree is shorter.

The first layout with these trees gave each tree buffer and its output net
the same name. The netlist cannot hold a wire and a cell of one name, so the
sign-off reader stopped on the final netlist, and extraction left 5,308 clock
nets without parasitics. The nets now take a suffix of their own, and the
tree stage's content stamp covers the builder's file, which it had missed.

2 RTL comparison
================

Run 10's ``rtl`` check failed on 82 registers, and a first fix of the lane
index width (commit 2cf9a26) left 81. All of them lay downstream of the
one-bit valid pipeline of the transmit square root
(``u_core.u_tx_distance.u_distance.u_isqrt.control_q``): that pipeline's
eight stages, the request count ``tx_outstanding`` and ``next_tx_dist``,
which the valid enables. The same construct with a wider control field in
the lanes was proved. The stage registers were an ascending unpacked array
of one-bit elements, which the RTL reader and synthesis name in opposite
orders, so the comparison paired stage 1 of one with stage 6 of the other.
With the stage arrays packed (commit 9021fa4), the check passes with no
``[[retimed]]`` entry:

::

   PASS  rtl          7 of 7 items passed, 818 s
         note: not a full proof: 754 of 60195 compare points rest on 20000 random cycles

The ``[[crossing]]`` entries of scheme other and static, the three coverage
exclusions and every SDC exception were read again against the four-lane
RTL. Their reasons still hold: the RTL behind them is unchanged apart from
the lane count, the status outputs and the four fixes, none of which
touches a synchronizer, the sequencer's state codes, the sine table or a
crossing path.

3 New checks seen failing
=========================

Each check added with this run was run once on a bad input, and failed:

- the floorplan check's frozen outline, on a DEF whose die was widened to
  3100 um (``die_um ... MISS``);
- ``make check-power-sources``, on a copy of the feed points with one point
  moved by 1 um (``FAIL, ... differs from the grid``), and the generator on a
  DEF whose supply pins have no shapes (exit 1);
- ``make check-handoff-negative``, whose seven altered views each fail;
- ``make bench-negative``, whose held-open gate and late resume each end in
  BENCH FAIL with the expected message.
