.. ============================================================================
.. run13_rebuild_density.rst: rebuild on a new machine, proofs and density
.. ============================================================================

==================================================
Run 13: rebuild, equivalence to the end, density
==================================================

Run 13 rebuilt the release on a new machine from commit b0474c6 with an
empty build folder (``make signoff``, eight threads), and added checks that
the release did not have: an equivalence proof that reaches the finished
netlist, the unit benches from random start states, two more mutant draws
with better tests for their survivors, and the kit's density rules. No RTL,
constraint or layout script changed, and the layout is that of runs 11 and
12: every sign-off figure in section 1 equals theirs.

1 Sign-off
==========

``make signoff`` ended with exit status 0 after 2,121 s, with the density
run beside it. The verdict line was:

::

   SIGNOFF PASS bayard_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed in the same run: the floorplan check, the clock check
(scan_clk 2.101 to 2.504 ns at the slow corner in shift, core_clk 1.938 to
2.341 ns, skew 0.403 ns at most), the scan shift through 18,985 flops in 16
chains, the four-state reset simulation, and the hand-off check (400 items,
0 misses).

After the bench changes of section 5, ``make signoff`` ran again at commit
70e957c, on the same layout, and ended with exit status 0 after 1,702 s,
with the same verdict line, the own checks, both equivalence proofs and the
view check passing. Its power from the workload run is 131.52 mW, and the
workload run counts 526,313 core cycles with its scan-clock phase; the other
figures below are unchanged.

.. table:: Sign-off figures, runs 12 and 13

   ============================ ==================== ====================
   Figure                       Run 12               Run 13
   ============================ ==================== ====================
   setup slack, func slow       +0.826 ns            +0.826 ns
   hold slack, func fast        +0.045 ns            +0.045 ns
   placed cells                 134,583              134,583
   cell area                    2,276,916 um2        2,276,916 um2
   IR drop, worst rail          0.26%                0.26%
   power, workload              131.5 mW             131.5 mW
   ============================ ==================== ====================

2 Equivalence to the finished netlist
=====================================

Until this run the equivalence tool proved only the placed netlist against
the RTL, because the proofs of later netlists end undecided on arithmetic
that timing repair has rebuilt. ``make equiv-layout`` now proves a later
netlist equal to the placed one, register by register, with the scan ports
kept and scan_en free. The routed netlist proved equal in 6 s and the
finished one in 9 s, and the placed netlist proved equal to the RTL in 59 s,
so the two proofs carry the RTL to the finished netlist. A copy of the
finished netlist with one AND gate of lane 0 made an OR failed the proof
(exit 1). CI proves the routed netlist, and ``make signoff`` the finished
one.

3 Unit benches from random start states
=======================================

The periphery unit benches had run from zeroed state with one seed. With
Verilator's random initial values and five seeds, two runs failed:

::

   tb_parser seed 2:    2133620676 ERROR unexpected frame
   tb_host_port seed 5: 6667 ERROR first beat after a host reset is 354cecaf (last 1 user 1)

The first is a fault of the bench's model. A core reset fell between two
packets, and the model discarded the next whole packet, which interface
section 5.1 says is taken. The seed fails from zeroed state too. The model
now discards only a packet that the reset cut. The second comes from the
start: the resets were low from time zero, so the asynchronous resets saw no
edge and the port offered a beat of its random state until the first clock
edge. The benches now assert the resets just after time zero. With both
fixes, 60 seeds of each bench passed, and ``make unit`` runs eight in CI
with the lane and core benches. The old model fails seed 2 through the new
rule. The RTL did not change.

4 Density
=========

``make density`` ran the kit's density rules alone on the finished GDS, in
1,280 s on four threads. It fails, as expected for a block without fill:

::

   Activ      Density % = 32.27%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 23.06%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 16.22%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'AFil.g', 'M2.j', 'M1.j', 'TM2.c', 'M4Fil.h', 'M5.j',
                         'M2Fil.h', 'M5Fil.h', 'TM1.c', 'M3.j', 'M3Fil.h', 'M4.j'}

TopMetal2 belongs to the SoC, so rule TM2.c can be met only over the chip,
and the block's sign-off leaves density off. The figures for every layer
and the count of 800 um windows under 25% are in the integration notes
(section 10), for the SoC's fill. Fill was not added and was not timed.

5 Mutants of two more draws
===========================

The sign-off command's mutant draw left one survivor (weakness W4). Probe
draws with ``--seed 2`` and ``--seed 3`` left nine and three, within the
bars. Among them:

::

   survivor 19 (all): rtl/clock_mux.sv:12: ... stuck at 0 at pin S of u_clock_reset.u_host_mux.u_cell
   survivor 24 (all): rtl/clock_gate.sv:12: u_clock_reset.u_core_gate.test_enable inverted at pin SCE ...
   survivor 98 (control): rtl/sequencer.sv:604: u_core.u_sequencer.request_active is never reset

Six of them now fail runs of the bench (commits 1489662 and 70e957c). Every
run ends with a scan-clock phase, in which fe_tready and the host port's cut
trailer must follow scan_clk with fe_clk and host_clk stopped (19). Every
run checks that the edge at which core_clk_on rises does not reach the core,
which a gate held open or clocked on the wrong edge breaks (24, 25). In
test=zero_tail an fe reset cuts a transmitter-3 ping before any of its
pixels is written (93). In test=degenerate a core reset falls as a ping
starts, and core_busy must then stay low until a west beat is taken (98).
In test=handshake a one-beat packet with no type code is sent during a long
host reset, and its dropped flag must reach one of the next two trailers
(31). The other six change nothing at the ports, for the reasons in the
design review (W8, W9). The results of the three draws are listed below.

.. table:: Mutants caught

   ================= ================= =================
   Draw              Before            After
   ================= ================= =================
   sign-off, all     29 of 30          29 of 30
   sign-off, control 20 of 20          20 of 20
   seed 2, all       27 of 30          29 of 30
   seed 2, control   14 of 20          16 of 20
   seed 3, all       28 of 30          30 of 30
   seed 3, control   19 of 20          19 of 20
   ================= ================= =================

The 12 runs pass at four and eight lanes and on both netlists (gatesim, 24
items), in about 17 s. The accept run now counts 46,014 core cycles, 58 more
for the scan-clock phase. The coverage exclusion of the reset synchronizers'
scan bypass was removed, since the phase now reaches it.

6 CI
====

CI, run as ``.ci/run`` from a fresh clone of commit df91090 with an empty
build folder and no home directory, passed in 606 s, with a mutant run of
the sign-off command beside it, and from a fresh clone of commit 8c011b0 in
592 s, beside the last sign-off run. It now also runs the unit benches and the
proof of the routed netlist against the placed one.

7 Not checked
=============

- Timing with fill inside the block.
- The kit's extra DRC rules were not run again, since the layout is the one
  that run 12 checked.
