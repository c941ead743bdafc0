.. ============================================================================
.. run10_four_lanes.rst: first four-lane layout at 62% utilization
.. ============================================================================

=========================================
Run 10: four lanes at 62% utilization
=========================================

Run 10 is the first layout of the four-lane RTL (commit dd6a846), on the
outline derived for 62% starting utilization, followed by a whole sign-off
run. Every stage ran to GDS in about two and a half minutes on eight
threads. Global routing left 2 tracks of overflow on 2 gcell edges in the
20 um margin west of an element buffer, and detailed routing ended with no
violation.

.. table:: Run 09 (eight lanes) against run 10 (four lanes)

   ============================ ===================== =====================
   Figure                       Run 09                Run 10
   ============================ ===================== =====================
   synthesized cells            165,588               115,468
   placed cells                 184,473               132,133
   die                          3431.5 x 2460.8 um    3043.2 x 2184.8 um
   starting utilization         51.5%                 61.8%
   setup slack, worst           +0.322 ns             +0.442 ns
   hold slack, worst            +0.079 ns             +0.047 ns
   IR drop, worst rail          0.19%                 0.19%
   power, workload              155.2 mW              116.3 mW
   throughput, bench            702,097 cells/s       351,305 cells/s
   ============================ ===================== =====================

The verdict line was:

::

   SIGNOFF FAIL bayard_bf (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, rtl, sdc, record

Slack passed 42 of 42 items, with DRC, LVS, routing, antennas, IR drop,
crossings and equivalence. The failures and what followed them:

- ``bench``, ``coverage``, ``mutants`` and ``gatesim``: the stall and
  core_reset_emit runs stopped on time limits written for eight lanes. The
  bench now derives them from 256 core cycles a cell. With longer limits,
  core_reset_emit showed a design fault: after a core reset at a packet
  boundary the parser discarded the next packet, so frame 12 never arrived.
  The parser now discards only a packet that a flush cuts.
- ``rtl``: 82 registers of ``u_core.next_tx_dist`` had next states that
  differ from the RTL, and the transmit-distance side bits had registers
  with no partner. The lane index through the transmit-distance pipeline was
  3 bits wide for four lanes. The RTL ignores a write at an index of 4 to 7
  and the netlist wraps it, which the comparison sees, since it does not
  know that the index never leaves 0 to 3. The index is now as wide as the
  lane count. This was also the cause of the ``[[retimed]]`` entry of runs
  08 and 09, which is gone.
- ``sdc``: the new status outputs had an output delay that no port entry
  allowed. The configuration now gives them half the core period.
- ``record``: runs/signoff.csv holds the figures of run 09.

::

   fail registers: 82 of 19037 registers' next states differ from the RTL: u_core.next_tx_dist[0][0], ...
   note: 2 registers of the RTL have no partner: u_core.u_tx_distance.u_distance.side_radicand_q[1], ...
   fail output_delay/func: core_busy, core_clk_on: no [[timing.port]] gives output_ns

A review of the changed specification sections found that the gate opened at
a header's first beat, so a front end that spaced out a header's beats could
break the 16-cycle resume rule. The wake toggle now flips at the header's last
beat. The bench also found that an entry the core takes without leaving its
wait gave a gate opening with no core_busy at eight lanes; core_busy now
counts such a take. All four changes are in commit 2cf9a26.

The macros of the east column ended 0.10 um outside the rows in this run, as
in runs 06 to 09, because the macro placer snaps origins to the routing
tracks. The floorplan script now steps such a macro back by one site, and the
floorplan check passes with no listed macro. Not checked in this run: the own
clock check, scan shift and reset checks, and the kit's extra DRC rules.
