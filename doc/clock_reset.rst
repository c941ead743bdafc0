.. ============================================================================
.. clock_reset.rst: clock and reset note for chip integration
.. ============================================================================

==============================
Bayard-BF clocks and resets
==============================

Bayard-BF has three functional clocks, one scan clock and three asynchronous
resets. Every clock enters on the north edge, where the four clock pins sit
together near the middle with the three scan clock muxes beside them.

1 Clocks
========

The clocks are listed below. The functional clocks are asynchronous to each
other, and fe_clk and host_clk may stop at any time.

.. table:: Clocks

   ========= ========= ======== ============================================ ===================
   Clock     Period    Mode     Sinks                                        Insertion limit
   ========= ========= ======== ============================================ ===================
   core_clk  11.111 ns func     core flops, bank macros, element-buffer B    3.0 ns
                                ports, output-FIFO A ports
   fe_clk    20.0 ns   func     parser, element-buffer A ports, fe sides     2.7 ns
                                of the control FIFO
   host_clk  13.333 ns func     host port, output-FIFO B ports               2.7 ns
   scan_clk  40.0 ns   shift    every flop and macro clock pin               2.7 ns
   ========= ========= ======== ============================================ ===================

Each functional clock passes a clock mux (sg13g2_mux2_2) that selects
scan_clk when scan_mode is high. core_clk then passes one integrated clock
gate with test enable (sg13g2_slgcp_1), whose test enable is scan_mode, so the
gate is open in shift mode. The gate control, the core reset synchronizer and
every synchronizer into core_clk sit ahead of the gate. The gate opens at a
ping header's last beat or on pending work and closes after eight idle
cycles. Its state and the core's work are shown at core_clk_on and
core_busy, and the core resumes within 16 cycles of the gate opening.

The trees are built from the placement: each clock's sinks are grouped, long
trunks run on Metal4 and Metal5, and every sink is padded into one window at
the end of the core_clk tree, so that scan_clk, which drives all three trees,
keeps its skew. The arrivals on the routed layout of run 11, with the
sign-off run's extraction of each corner, are listed below (earliest to
latest register or macro clock pin, from the clock pin).

.. table:: Clock arrivals, run 11

   ========= ===== ============== ======== ============== ========
   Clock     Mode  Slow corner    Skew     Fast corner    Skew
   ========= ===== ============== ======== ============== ========
   core_clk  func  1.938-2.341 ns 0.403 ns 0.840-1.048 ns 0.207 ns
   fe_clk    func  2.024-2.254 ns 0.230 ns 0.858-0.972 ns 0.114 ns
   host_clk  func  1.999-2.271 ns 0.272 ns 0.849-1.012 ns 0.163 ns
   scan_clk  shift 2.101-2.504 ns 0.403 ns 0.908-1.116 ns 0.207 ns
   ========= ===== ============== ======== ============== ========

Skew is held to 0.6 ns over every sink of a clock at both corners.

2 Resets
========

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer on its own clock. Any one may be asserted while the
others run, for at least four cycles of its own clock. A reset of one domain
is latched asynchronously in the other domains of each crossing FIFO, which
empty their side synchronously once their clock runs, so a reset is not
missed while another clock is stopped. The effect of each reset at the ports
is given in the interface document (Bayard-BF interface, section 5). In shift
mode the synchronizers are bypassed, each reset pin drives its flops
directly, and recovery and removal are timed against scan_clk.

3 Crossings
===========

All crossings are Gray-coded pointers, reset flags and the wake toggle into
two-flop synchronizers, and FIFO words that those pointers qualify. Each
pair of functional clocks is bounded in both directions by
``set_max_delay -ignore_clock_latency`` at 11.111 ns, the shorter period,
with hold not checked. The reset pins are bounded likewise into their
synchronizers. No clock groups or full false paths are used between the
functional clocks.

4 Test modes
============

Shift mode holds scan_mode and scan_en high. scan_clk then clocks every flop
through the three muxes, the root gate is open and the 16 scan chains
(scan_in[15:0] to scan_out[15:0]) shift. Each chain stays within one clock
domain: one for fe, one for host and fourteen for the core. The first stage
of every synchronizer is left out of the chains.
