.. ============================================================================
.. run14_clock_gating.rst: register group clock gates, release 1.1
.. ============================================================================

==============================================
Run 14: register group clock gates, release 1.1
==============================================

Run 14 replaces the hold multiplexers of the rarely loaded core registers by
integrated clock gates, in the frozen outline and with release 1.0's pins.
Release 1.0 (runs 11 to 13) spent 71.0 mW of its 131.5 mW in flops and
41.6 mW in the clock tree, and 12,200 of its flops loaded once a range cell
or less while their clock pins toggled every cycle. The window rows and
staging frame, the geometry shadow and active tables, the bank pair and
result registers, the lanes' entry offset and sums, the lane distances and
beam sines and the emission word now load through 3,060 gates of at most
four flops each (specification, section 4.1). The sign-off run of
``make signoff`` at commit 1006cce (run 14) passed every check but the
record, whose figures had moved as intended, and the figures were recorded
then at commit 5c9164f.

1 What changed and why
======================

The bench (locked) passed unchanged at four and eight lanes after each RTL
step, and the unit benches passed. The faults found on the way, each with
its run, are listed below (design review, W10 to W15).

.. table:: Faults found while the gates went in

   ============================================ ==================================================
   Failing case                                 Fix and result
   ============================================ ==================================================
   eight flops a gate: 356 clock pins over      four flops a gate; worst clock-pin slew 92 ps at
   150 ps at the typical corner, worst 181 ps   typical (sign-off clocks)
   (partial sign-off of the first layout)
   staging gates' flops spread over up to       each gate and its flops placed as one cluster;
   850 um, latest core_clk sink 3.48 ns         gated flops at most 28 um from their gate, latest
   (tree stage)                                 core_clk sink 2.48 ns in the tree stage
   2.7 ns slew at 37 gate test pins behind      test pins joined to the scan_en port net, which
   synthesis buffers of scan_en                 repair buffers (electrical passes)
   core_clk pin moved 61 um by the pin placer   pins placed from a table of release 1.0's layout
                                                (make check-abstract passes)
   fe_tvalid lost its input buffer in repair    port nets held from repair (port_buffers passes)
   equivalence netlist writer stopped on the    nets freed in its copy; placed netlist equal to
   held port nets                               the RTL in 58 s
   ============================================ ==================================================

Before the tree work, the flow's wire values were correlated with the
sign-off extraction on release 1.0's layout. The flow extracted with vias of
2 ohm, where sign-off takes 20 ohm, and read one unscaled SPEF for both
corners. With sign-off's rules, cut resistances and 1.12/0.88 capacitance
scale, and per-layer values fitted to sign-off's extraction
(flow/layer_rc.tcl), the figures below were measured on the same layout.

.. table:: Flow against sign-off on release 1.0's layout, slow corner, func

   ============================ ============== ============== ==============
   Figure                       Flow before    Flow after     Sign-off
   ============================ ============== ============== ==============
   core_clk latest sink         2.222 (-5.0%)  2.351 (+0.5%)  2.340 ns
   core_clk earliest sink       1.853 (-4.3%)  1.945 (+0.4%)  1.937 ns
   host_clk latest sink         2.154 (-5.1%)  2.278 (+0.4%)  2.269 ns
   scan_clk latest sink         2.388 (-4.6%)  2.518 (+0.6%)  2.503 ns
   core_clk worst hold          0.125          0.163          0.166 ns
   ============================ ============== ============== ==============

The 0.4 to 0.5 ns gap that run 11 had reported was not found; flow and
sign-off differed by 0.04 to 0.12 ns. The estimates of placement and global
routing now read 2% to 5% slow on core_clk, and up to 11% on the latest
host_clk sink. On run 14 the flow's finish stage gave setup +0.668 ns and
hold +0.072 ns on core_clk against sign-off's +0.686 and +0.085 ns, and
its tree stage put the latest core_clk sink at 2.480 ns against sign-off's
2.415 ns.

2 Sign-off
==========

The sign-off run of ``make signoff`` at commit 1006cce ended with:

::

   SIGNOFF FAIL bayard_bf (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   fail power_mw: 81.951, recorded as 131.53 (within 2.63)
   fail synth_cells: 91263, recorded as 1.1539e+05 (within 2.31e+03)

The record was renewed by ``signoff run --only ... --record`` and committed.
The own checks passed in the same run: the floorplan check (frozen
utilization 61.8% in its band, this netlist's 57.1% recorded), the clock
check at both corners in both modes, the scan shift through 18,985 flops in
16 chains, the four-state reset simulation, the routed netlist equal to the
placed one, the view check (414 items, 0 misses) and the abstract against
release 1.0's (PASS). The placed netlist's proof against the RTL stopped in
the netlist writer (W15) and passed after the fix.

.. table:: Sign-off figures against release 1.0

   ============================= =================== =================== ===================
   Figure                        Release 1.0 (run    Run 14              Limit or target
                                 11 to 13)
   ============================= =================== =================== ===================
   power, workload, typical      131.5 mW            81.95 mW            90 mW
   flops                         71.0 mW             31.4 mW
   clock tree and gates          41.6 mW             31.9 mW
   synthesized cells             115,391             91,263              fewer than 1.0
   placed cells                  134,583             110,104             120,000
   cell area                     2,276,916 um2       2,136,454 um2
   setup slack, worst            +0.826 ns           +0.686 ns           0
   hold slack, worst             +0.045 ns           +0.085 ns           0
   core_clk latest sink, slow    2.341 ns            2.415 ns            2.50 ns
   scan_clk latest sink, slow    2.504 ns            2.576 ns            2.7 ns
   skew, worst domain            0.403 ns            0.461 ns            0.6 ns
   clock-pin slew, typical       76 ps               92 ps               150 ps
   gate enable setup, slow       none                +3.413 ns           0
   gate enable hold, fast        none                +0.137 ns           0
   IR drop, worst rail           0.26%               0.21%               3%
   DRC, LVS, antennas, routing   clean               clean               clean
   mutants, sign-off draw        29/30, 20/20        29/30, 18/20        26/30, 14/20
   coverage, lines and branches  99.6%, 99.7%        99.5%, 99.7%        90%
   ============================= =================== =================== ===================

The clock-gating checks at the 3,060 gate enables were read from the worst
paths to the gates' GATE pins on sign-off's extraction: the worst setup is
+3.413 ns at the slow corner (u_core.u_sequencer.header_tx[0] to an apod
gate of the active tables), and the worst hold +0.137 ns at the fast corner
(a lane's finished_q to its sum gate). Sign-off's slack check times them
among its 84,003 endpoints.

The power came out at 81.95 mW against an estimate of about 82 mW. The
flops fell by 39.6 mW (the estimate gave 37 mW for the window and geometry
flops alone; the bank, lane and emission groups added the rest), and the
tree with its gates by 9.7 mW, less than the 12 mW estimated (15 mW of leaf
buffers and wires less 3 mW of gates), since the gates now drive leaves
that buffers drove before. With its share of the tree, the window fell from
45.2 to 18.7 mW and the geometry tables from 26.2 to 5.3 mW
(``make power-breakdown``).

3 Mutants
=========

The draws were run on the gated RTL (commit 1006cce). The changed RTL moved
them, and the results are listed below against release 1.0's.

.. table:: Mutants caught, release 1.0 and run 14

   ================= ================= =================
   Draw              Release 1.0       Run 14
   ================= ================= =================
   sign-off, all     29 of 30          29 of 30
   sign-off, control 20 of 20          18 of 20
   seed 2, all       29 of 30          28 of 30
   seed 2, control   16 of 20          16 of 20
   seed 3, all       30 of 30          29 of 30
   seed 3, control   19 of 20          19 of 20
   ================= ================= =================

The sign-off draw leaves 9, the east bridge acknowledgement of W4, and two
new control mutants: 109 (sequencer.sv:154, S_HEADER read as S_IDLE in
take_header_first) and 110 (fifo_reset_bridge.sv:77, the east bridge's hold
without its acknowledge term). The ``--seed 2`` draw leaves 29, 99, 100,
102 and 104 of W8, and 1 (beam_lane.sv:274, a lane sum saturated at
31,743). Read from the RTL, 109 cannot occur, since a west reset that
drops a header's second control entry also moves the sequencer to S_IDLE;
110 shows only when host_clk stands still across a core reset, which the
interface allows; and 1 shows with a beam sum between 31,744 and 32,767.
The bench is locked, so they are listed in tb/pending with their reasons,
and for 110 and 1 the bench change that would catch each (design review,
W16). The ``--seed 3`` draw leaves 90
of W9 and 11 (accum_bank.sv:99, bit 2 of a bank total stuck at 1 in its
saturation test), which changes no verdict, since only totals of 32,764 to
32,767 could cross 32,767 and their bit 2 is already 1; it is listed in
tb/pending with that reason. The seed draws ran as ``signoff run --only
mutants --seed N``, beside the other runs, in 50 to 70 minutes each.

4 Release 1.1
=============

A fresh clone of commit 4ed5ef6 with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--release`` and ended with exit status 0 after 4,778 s,
beside the other runs of this record (the mutant check alone took 4,045 s).
Its DEF equals run 14's byte for byte. The verdict line was:

::

   SIGNOFF PASS bayard_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with the renewed
runs/signoff.csv (17 of 17), and the own checks passed in the same run:
floorplan, clock skew at both corners in both modes, scan shift, the
four-state reset, both equivalence proofs, the view check, the abstract
against release 1.0's (rebuilt from 9e38e85 by that commit's own flow, so
release 1.0 stays buildable) and the power breakdown. Later commits add
documents, the gated-register unit bench and the release equivalence target,
with no change to the RTL, constraints or layout scripts.

CI, run as ``.ci/run`` from a fresh clone of commit 2b9e9ff with an empty
build folder and no home directory, passed in 3,327 s, beside the release
run for its first 17 minutes. The sign-off command's mutant check took
2,841 s of it, since the locked bench runs about four times slower on the
gated RTL (its accept run took 7 s on the eight-flop gates of 443b3fd and
28 s now), so CI misses its 30-minute aim.

5 Not checked
=============

Capture mode has no constraints (only func and shift are required). The
IR drop at a 200 um SoC strap pitch was not run again. The kit's extra DRC
rules and density were not run on this layout.
