.. ============================================================================
.. run09_signoff.rst: whole sign-off run of the final layout
.. ============================================================================

================================
Run 09: whole sign-off run
================================

Run 09 rebuilt every stage from commit cc05cdd (RTL of commit 1113d4e, the
RTL freeze) with ``make finish`` and ran the whole sign-off command with
``--record``. The layout reproduced run 08 exactly: setup slack after routing
of 1.096, 0.721 and 0.836 ns on core_clk, fe_clk and host_clk in the flow,
no router violation and no antenna violation. The verdict line was:

::

   SIGNOFF PASS bayard_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Two changes from the whole run on run 08 decided it. That run failed
``rtl``, whose comparison reported 149 registers of the transmit-distance
request path (``u_core.next_tx_dist``, ``u_sequencer.tx_outstanding`` and
the square-root control bits of ``u_tx_distance``) as different. The
equivalence tool proves the synthesized netlist equal to the RTL, and the
sign-off ``equiv`` check proves the final netlist equal to the synthesized
one, so these registers are listed under ``[[retimed]]`` with that reason;
``rtl`` then passed with 1,485 of 70,624 points resting on random cycles. It
also failed ``record``, since runs/signoff.csv did not exist; this run wrote
it.

.. table:: Main figures of run 09 (sign-off extraction)

   ============================ ===================== ========================
   Figure                       Value                 Limit
   ============================ ===================== ========================
   setup slack, worst           +0.322 ns             0, every mode and corner
   hold slack, worst            +0.079 ns             0, every mode and corner
   power, workload              155.2 mW              none
   IR drop                      0.19% VDD, 0.16% VSS  3%
   synthesized cells            165,588               303,000
   standard-cell area           2.91 mm2              none
   die                          3431.5 x 2460.8 um    about 1.4:1
   throughput, bench            702,097 cells/s       700,000
   ============================ ===================== ========================

What was not checked: the kit's extra DRC rules and the density rules
(``extra_rules = false``, which the sign-off command allows above 10,000
cells), the inside of the SRAM macros, glitch power, and supply
current density. The IR figure rests on TopMetal2 feed points assumed every
100 um for each net. The own checks on the same layout passed only with
listed misses: fe_clk, host_clk and scan_clk insertion of 2.75, 2.83 and
2.88 ns at the slow corner against 2.7 ns, and a starting utilization of
51.5% against 62%.
