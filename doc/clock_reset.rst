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

Behind the root gate, 12,196 rarely loaded core flops take their clock
through register group gates whose enable is the register's load condition
and whose test enable is scan_en. The RTL has one gate for each enable (258),
and the layout splits each into copies of at most four flops, 3,060
sg13g2_slgcp_1 in all. They are listed in the specification (Bayard-BF
specification, section 4.1). Each copy stands at the centre of its flops and
is a sink of the core_clk tree.

The trees are built from the placement: each clock's sinks are grouped, long
trunks run on Metal4 and Metal5, and every core_clk sink is padded into one
window at the end of the core_clk tree, through the group gates. The fe_clk
and host_clk sinks are padded into the same window 0.13 ns lower, so that
scan_clk, which drives all three trees, keeps its skew and its insertion
limit. Groups wider than 600 um branch in four, three levels deep, before
they are reached. The arrivals on the routed layout of run 17 (release 2.0),
with the sign-off run's extraction of each corner, are listed below
(earliest to latest register or macro clock pin, from the clock pin).

.. table:: Clock arrivals, run 17

   ========= ===== ============== ======== ============== ========
   Clock     Mode  Slow corner    Skew     Fast corner    Skew
   ========= ===== ============== ======== ============== ========
   core_clk  func  1.913-2.362 ns 0.450 ns 0.832-1.081 ns 0.249 ns
   fe_clk    func  1.888-2.070 ns 0.182 ns 0.804-0.880 ns 0.076 ns
   host_clk  func  1.944-2.141 ns 0.197 ns 0.813-0.949 ns 0.136 ns
   scan_clk  shift 2.000-2.476 ns 0.476 ns 0.854-1.131 ns 0.277 ns
   ========= ===== ============== ======== ============== ========

Skew is held to 0.6 ns over every sink of a clock at both corners. The
latest core_clk and scan_clk arrivals are 0.10 and 0.15 ns earlier than
release 1.3's (run 16: 2.460 and 2.629 ns at the slow corner), so an SoC
takes the new figures with the new block.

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

A glitch that a switching neighbour couples onto a reset net can clear
flops, so the reset nets are held against their neighbours. Every driver of
a reset net is sized to hold it within 60 ps, a bypass multiplexer or
synchronizer that heads a net over 20 um drives it through a buffer beside
it, and nets over 200 um have double spacing. The same holds for the tie
nets at the reset pins of registers without a reset. On run 17 the worst
estimate is 0.23 of the supply on a reset net and 0.12 on a tie net
(runs/run17_outline.rst, section 3); crosstalk is not part of the sign-off.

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
through the three muxes, the root gate and every register group gate are
open, and the 16 scan chains (scan_in[15:0] to scan_out[15:0]) shift. Each
chain stays within one clock domain: one for fe, one for host and fourteen
for the core. The first stage of every synchronizer is left out of the
chains. Capture mode holds scan_mode high and scan_en low. The clocks and
resets are those of shift, each group gate follows its functional enable,
and every scan flop takes its functional input, so one capture pulse loads a
gated flop only where its enable logic is true.

Both test modes are constrained and signed off on scan_clk at 40 ns, with
the port budgets of shift. Capture adds no path of its own to the timer,
because the gates' setup and hold checks at their enables and the flops'
checks at their functional inputs hold whatever scan_en is, and shift times
them as well. Its sign-off slacks therefore equal shift's to within 0.1 ps
at every corner, and the flow repairs all three modes together.

Both scan modes hold scan_en by case analysis, so neither times its own
edges. The scan enable constraints take capture's with scan_en free and
budgeted like the other scan inputs, and the flow repairs them as a fourth
set of scenes. They reach the 22,045 test enables of the scan flops and
group gates, whose buffer tree takes 8.4 ns from the pin at the slow corner
(run 16).
