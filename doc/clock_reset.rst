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
other. host_clk may stop at any time, and fe_clk after the last beat of a ping
(Bayard-BF interface, section 2.4).

.. table:: Clocks

   ========= ======================= ======== ============================================ ===================
   Clock     Period                  Mode     Sinks                                        Insertion limit
   ========= ======================= ======== ============================================ ===================
   core_clk  11.111 ns (90 MHz),     func     core flops, bank macros, element-buffer B    3.0 ns
             10.000 ns (speed grade)          ports, output-FIFO A ports
   fe_clk    20.0 ns                 func     parser, element-buffer A ports, fe sides     2.7 ns
                                              of the control FIFO
   host_clk  13.333 ns               func     host port, output-FIFO B ports               2.7 ns
   scan_clk  40.0 ns                 shift    every flop and macro clock pin               2.7 ns
   ========= ======================= ======== ============================================ ===================

The hand-off constraints take the speed grade's period as their default and
give core_clk a setup uncertainty of 0.300 ns.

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
they are reached. The arrivals of release 3.2's layout, with the sign-off
extraction of each corner, are listed below (earliest to latest register or
macro clock pin, from the clock pin).

.. table:: Clock arrivals, run 22

   ========= ===== ============== ======== ============== ========
   Clock     Mode  Slow corner    Skew     Fast corner    Skew
   ========= ===== ============== ======== ============== ========
   core_clk  func  1.999-2.410 ns 0.411 ns 0.860-1.086 ns 0.227 ns
   fe_clk    func  2.057-2.260 ns 0.203 ns 0.872-0.969 ns 0.097 ns
   host_clk  func  2.076-2.275 ns 0.199 ns 0.889-1.005 ns 0.116 ns
   scan_clk  shift 2.112-2.524 ns 0.411 ns 0.910-1.136 ns 0.227 ns
   ========= ===== ============== ======== ============== ========

Skew is held to 0.6 ns over every sink of a clock at both corners, and the
SoC balances its clock roots to these arrivals.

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

3 Crossings and exceptions
==========================

All crossings are Gray-coded pointers, reset flags and the wake toggle into
two-flop synchronizers, and FIFO words that those pointers qualify. The
hand-off constraints bound core_clk to fe_clk and to host_clk in both
directions by ``set_max_delay -ignore_clock_latency`` at 10.000 ns, the core
period, with hold not checked. The reset pins are bounded likewise into their
synchronizers. No clock groups or full false paths are used between the
functional clocks.

Each image bank reads its SRAM macro over two core_clk cycles, because the
macro's clock-to-output (9.45 ns derated) does not fit in the speed grade's
cycle. The capture register ``u_stored`` loads at the second edge after the
read, and the macro is idle at the edge between to hold its output
(Bayard-BF specification, section 2.4). The hand-off constraints therefore
set a multicycle of two for setup and one for hold, in functional mode, from
each bank macro to its capture register, and hold is checked at the
launching edge. The scan modes time the path in one scan_clk cycle.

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
