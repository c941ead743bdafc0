.. ============================================================================
.. run18_eco.rst: run 18, release 2.1 as a metal-only ECO on release 2.0
.. ============================================================================

==========================================
Run 18: release 2.1, a metal-only ECO
==========================================

Run 18 makes release 2.1 on run 17's routed layout: header bit 26 becomes
tables applied, and scan_out[15] gets a repeater beside its pin, both in
metal on the spare cells (specification, section 10). ``make metal-eco``
checks that the base DEF is run 17's (sha256 0e727f59...), joins the logic
to the spares, routes the changed nets on Metal1 to Metal3 with every other
wire held, and writes the DEF (sha256 806875e8...), GDS, netlist and SPEF in
89 s on 8 threads. Two runs of the stage gave the same DEF.
``signoff run signoff/bayard_bf_eco.toml --record`` then gave **SIGNOFF
PASS bayard_bf_eco: 31 passed** at commit 41bb5a8 (layout) with the bench of
7d4a753, and its figures were committed with bef537a.

1 Patch
=======

``eco/rtl.patch`` adds the register and bit 26 to the sequencer, and
``eco/verification.patch`` the model's bit, the bench's expectation and the
new frames of the errors and accept cases; make applies both to a copy in
``build/eco_src``. The bench derives the expected bit from what it drove and
compares it on every header, frames that a reset touched included. All 12
runs pass on the patched RTL, at four lanes and at eight. ``make
eco-bench-negative`` passes: the bench fails on release 2.0's RTL, without
the flush term (design review, D1), without the copy term, without the clear
by the header write, with a copy on every transmitter-0 ping and with the bit
in place 27, each with its message. Coverage reads 99.5% of lines and 99.7%
of branches, with the new lines covered; the mutant draw of the sign-off run
left survivors 8 and 110, which ``tb/pending`` explains, and no draw landed
on the new logic.

2 Spares, nets and masks
========================

The stage picks each group by query: the nearest group to the pins that it
joins whose pins a Via1 can reach past the held Metal2 above them. The nets
it joins are chosen with room under the kit's fan-out limit of eight. The cells used and
their distance to the nearest pin each joins are listed below (from
``build/metal_eco/eco_connect.rpt``).

.. table:: Spares used

   ==================== ================ ==================== ==========
   Cell                 Type             Place (um)           Distance
   ==================== ================ ==================== ==========
   spare_35_nor2_0      sg13g2_nor2_1    1989.1, 950.7        5.5
   spare_35_inv_0       sg13g2_inv_1     1994.6, 950.7        5.5
   spare_35_and_or_0    sg13g2_a21o_1    2003.3, 950.7        8.6
   spare_35_mux2_0      sg13g2_mux2_1    1977.1, 950.7        26.2
   spare_35_flop_0      sg13g2_dfrbp_1   2012.9, 950.7        9.6
   spare_36_inv_1       sg13g2_inv_1     2179.0, 950.7        6.2
   spare_36_and_or_0    sg13g2_a21o_1    2185.2, 950.7        6.2
   spare_79_buf_0       sg13g2_buf_4     1151.5, 1986.4       143.1
   ==================== ================ ==================== ==========

15 nets changed connections and 23 were rerouted: 8 new nets, 3 split nets
that keep the part of their wires joining the pins they keep
(desc_data[26], the chain bit ahead of the new flop, scan_out[15]), 6 tie
nets cut back from the pins put to use (one, whose wire passed over a pin it
lost, routed whole), and 6 nets that gain a load through a stub from the new
pin to their nearest Metal2 or Metal3 wire (copy_enable, host_flush,
header_write's buffered inverse, a core_clk leaf, a core reset leaf and a
scan_en leaf). The stage's comparison with the base DEF
(``build/metal_eco/compare.rpt``) found no other net or section changed:

::

   nets_connections_changed  15
   nets_rerouted             23
   masks_changed             Metal1 Metal2 Metal3 Via1 Via2
     Metal1        14 added     6 removed
     Metal2       129 added    26 removed
     Metal3        75 added    11 removed
     Via1          22 added    14 removed
     Via2          84 added    13 removed

The sign-off run's frozen check against run 17's DEF passed 13 of 13 items
(base layers, ports, pins, pin order, outline, and Metal4, Metal5,
TopMetal1, TopMetal2, Via3, Via4, TopVia1 and TopVia2 unchanged), with
cells_added, cells_removed, cells_moved and cells_resized 0 and
nets_rerouted 23, within its goals. The planted fault that resizes
spare_35_and_or_0 to an a21o_2 in a copy failed that check, as it must.
Metal1 to Metal3 grew by 2.9 um, 797 um and 823 um; Metal4 and Metal5 are
unchanged to the micron.

.. image:: run18_eco_area.png
   :width: 480

The picture shows the rerouted nets over the cells around the new logic
(``make eco-picture``, area 1900 to 2300 um by 880 to 1200 um): Metal2 red,
Metal3 green.

3 How the routes were made
==========================

The router moves neighbours of the nets it routes, so the changed nets are
routed in a scratch layout read from the DEF, in which every other wire near
them is an obstruction and their nets are removed; the routes are then
spliced into the full DEF. Three trials decided the method.

.. table:: Trials of the ECO's routing

   ===== ============================================ ======================================= =================================
   Trial What was tried                               Result                                  Cause and fix
   ===== ============================================ ======================================= =================================
   18a   nearest groups, split and tie nets routed    44 router violations, shorts at pins of held Metal2 wires over the pins:
         whole, stubs to the nearest pin              the spare mux and flop                  groups picked with open pins
   18b   groups with open pins, stubs to pins         6 violations, at a chain flop's pin     pins under held wires are hard to
                                                      and where a tie wire passed over a      reach: split nets keep their wires
                                                      spare pin                               to the pins they keep, stubs join
                                                                                              a wire, tie nets are cut back
   18c   trimmed wires, stubs on wires                0 violations; the sign-off trial found  stubs never join a patch; nets
                                                      the chain net open (a stub joined a     chosen with room for a load, and
                                                      patch) and fan-out 10 and 9             header_write read as its
                                                                                              buffered inverse
   18    as 18c with the fixes                        0 violations, SIGNOFF PASS              
   ===== ============================================ ======================================= =================================

4 New paths and worst paths
===========================

The new paths on the sign-off run's extraction (``make eco-paths``, own
timer) are listed below: setup at the slow corner and hold at the fast one.

.. table:: Slack of the new paths (ns)

   ======================================= ======= ============ ============
   Path                                    Mode    Setup, slow  Hold, fast
   ======================================= ======= ============ ============
   header_write to descriptor bit 26       func    +2.694       +1.188
   tables_applied to descriptor bit 26     func    +8.833       +0.391
   copy_enable to tables_applied           func    +2.550       +1.145
   host_flush to tables_applied            func    +8.341       +0.489
   tables_applied to itself                func    +9.450       +0.326
   chain bit to tables_applied             shift   +37.668      +0.261
   tables_applied to the next chain bit    shift   +37.914      +0.138
   ======================================= ======= ============ ============

The five worst func setup paths at the slow corner are release 2.0's,
from bank 0's macro to its read register, all core_clk to core_clk:

::

   0.616 core_clk core_clk  u_core.u_bank_0.u_mem.u_macro/A_DOUT[21] -> u_core.u_bank_0.stored_q[21]$_DFF_P_/D
   0.620 core_clk core_clk  u_core.u_bank_0.u_mem.u_macro/A_DOUT[20] -> u_core.u_bank_0.stored_q[20]$_DFF_P_/D
   0.660 core_clk core_clk  u_core.u_bank_0.u_mem.u_macro/A_DOUT[11] -> u_core.u_bank_0.stored_q[11]$_DFF_P_/D
   0.664 core_clk core_clk  u_core.u_bank_0.u_mem.u_macro/A_DOUT[13] -> u_core.u_bank_0.stored_q[13]$_DFF_P_/D
   0.669 core_clk core_clk  u_core.u_bank_0.u_mem.u_macro/A_DOUT[12] -> u_core.u_bank_0.stored_q[12]$_DFF_P_/D

The own timer reads the worst path 29 ps under the sign-off command's
+0.645 ns; a next speed grade has about 0.6 ns of the 11.111 ns period to
give up on this path before anything else.

5 Before and after
==================

Release 2.0's figures are run 17's sign-off record, release 2.1's run 18's.

.. table:: Run 17 against run 18

   ================================== ================== ==================
   Figure                             Run 17 (2.0)       Run 18 (2.1)
   ================================== ================== ==================
   setup, func slow                   +0.645 ns          +0.645 ns
   setup, shift and capture slow      +8.275 ns          +8.275 ns
   hold, every mode, fast             +0.060 ns          +0.060 ns
   scan_en setup, hold (own)          +7.179, +0.049 ns  +7.162, +0.049 ns
   recovery, removal (worst)          +4.638, +0.121 ns  +4.638, +0.121 ns
   output hold (worst, capture fast)  +0.191 ns          +0.191 ns
   core_clk latest sink (own)         2.362 ns           2.362 ns
   scan_clk skew, latest (own)        0.476, 2.476 ns    0.476, 2.476 ns
   clock-pin slew, typical            94.5 ps            94.5 ps
   IR drop                            0.239%             0.239%
   power, workload                    82.86 mW           82.86 mW
   DRC, LVS, antennas, routing        clean              clean
   placed cells                       111,068            111,068
   scan chains                        14 x 1,298         13 x 1,298,
                                      core_clk           1 x 1,299
   shift flush, pattern (own)         1,318, 1,498       1,319, 1,499
                                      cycles             cycles, 0 mismatch
   capture, values checked (own)      18,985, 0 differ   18,986, 0 differ
   scan_out[15] pin capacitance       0.263 pF (slow)    0.026 pF (slow)
   ================================== ================== ==================

The proofs carry the patched RTL to the ECO's netlist: ``make
equiv-eco-rtl`` (the patched RTL against its own synthesis, 42 s) and
``make equiv-eco-layout`` (that synthesis against the ECO's netlist,
register by register, 4 to 7 s), and the sign-off run's equiv and rtl checks
passed against the same synthesis and RTL. The own checks on the ECO's
layout (``make checks-eco``: floorplan, scan shift, scan capture, clock,
scan_en and four-state reset) passed, as did ``make eco-scan-negative``,
``make eco-spare-negative``, ``make metal-eco-negative``, ``make
check-abstract-eco`` and its negative cases.

The release run from a fresh checkout of fb500c7 (``make signoff
SIGNOFF_FLAGS=--release``, 5,546 s) signed off both configurations; the
ECO's part of its report read:

::

   PASS  slack        63 of 63 items passed, 271 s
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  frozen       13 of 13 items passed, 535 s
   PASS  lvs          11 of 11 items passed, 1380 s
   PASS  drc          3 of 3 items passed, 1554 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 227 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bayard_bf_eco: 32 passed; not applicable: rebuilt, levels

6 Not checked
=============

- The bench cannot show a lost reset of tables_applied: after a core reset
  no header is written until a copy sets the bit again. No mutant draw
  landed on the new logic, so its mutants rest on the bench's negative
  runs.
- A geometry packet sent right behind a transmitter-0 header might be taken
  while the sequencer still decides on the ping, and empty the shadow set
  before the copy, where the model would copy (read from the RTL, not
  simulated; no case sends one there).
- The repeater makes scan_out[15] 0.12 to 0.40 ns later in the models;
  shift and capture meet their budgets on it in the sign-off run.
