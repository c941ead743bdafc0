.. ============================================================================
.. integration.rst: Bayard-BF datasheet for chip integration
.. ============================================================================

===============================
Bayard-BF integration notes
===============================

Bayard-BF is the receive beamformer of a diver-held imaging sonar. It is one
hardened block, ``bayard_bf``, in IHP SG13G2 with ten SRAM macros and four
beam lanes. Sample frames enter on a 16-bit AXI4-Stream at fe_clk on the west
edge, and image frames leave on a 32-bit AXI4-Stream at host_clk on the east
edge. Clocks, resets, status and test ports sit on the north edge. The block
is routed on Metal1 to Metal5, its supply pins are TopMetal1 straps, and
TopMetal2 is left to the SoC.

Release 3.2 is release 3.1 with one change in the RTL: no pixel word of a
frame that a host reset cuts reaches the east stream after the reset
(section 15). It was laid out again with release 3.1's flow and macro plan,
so its abstract, constraints and port budgets are release 3.1's, and its
netlist, timing models, power and clock insertion are new.

Release 3.1 is release 3.0 made ready for tape-out: the same RTL,
netlist, constraints, outline, pins and supply pins, on a macro plan whose
pin edges each face their own channel or the core band, with metal fill
inside the block on every layer it owns. It was planned as a drop-in for
release 3.0, and is not one yet: ``make check-abstract`` finds the north
pin group moved 19.68 um east and one VSS strap 0.41 um shorter at each
end (section 14), while every constraint and timing-model arc matches.

.. table:: Release 3.1 against release 3.0

   ============================================ ===================================================
   Changes                                      Stays as in release 3.0
   ============================================ ===================================================
   metal fill on Metal1 to Metal5 and           outline, footprint, the west and east pins, the
   TopMetal1, and Activ fill, inside the block  supply nets, layers, and TopMetal2 left empty for
   (section 10)                                 the SoC (section 10)
   the 43 north pins, 19.68 um east, and one    the north pins' order, gaps and layers
   VSS strap's ends, 0.41 um shorter (not
   planned, section 14)
   new placement, trees and routing: the        every constraint and budget, the modes and the
   timing models' arcs move (section 14) and    values that select them, the 16 chains and the
   the SDC's mean-arrival reference registers   scan ports
   are other registers
   power (section 14.3) and clock insertion     the multicycle of the bank read, the core period
   (run record 21) of the new layout            and the IR-drop limit
   ============================================ ===================================================

Release 3.0 is the block's 100 MHz speed grade, and release 2.1's function
is part of the RTL. It is a new netlist and a new layout on release 2.0's
outline, pins and supply pins, so the SoC takes it
in place of release 2.1 on the same footprint, with new constraints and
views. What changes for the SoC and what stays is listed below. ``make
check-abstract`` holds the release 3.0 abstract, constraints and timing
model arcs to release 2.1's (section 9), and section 13 gives the figures.

.. table:: Release 3.0 against release 2.1

   ============================================ ===================================================
   Changes                                      Stays as in release 2.1
   ============================================ ===================================================
   core_clk period and setup uncertainty        fe_clk, host_clk and scan_clk, with their periods
   (section 3.1)                                and uncertainties
   the bounds that follow the core period:      every stream port budget, the shift and capture
   scan_in, scan_out, the reset pins, the four  budgets, the derates, drivers and loads
   crossings, and core_clk_on and core_busy
   (sections 3.1 and 5)
   a multicycle of two for setup and one for    the modes func, shift and capture, and the values
   hold from each image bank macro to its       that select them
   capture register, in functional mode
   new netlist: chain lengths, the reference    16 chains, the scan ports and the shift and
   registers of the SDC and the scan patterns   capture procedure
   new timing models, with release 2.1's arcs   outline, footprint, pins (names, sides, order,
   and no other, moved as in section 13.3       layers, shapes and places), supply pins, and
                                                TopMetal2 left to the SoC
   power, IR drop and clock insertion of the    the IR-drop limit and the SoC strap pitch assumed
   new layout (section 13.5)
   ============================================ ===================================================

Release 2.1 (run 18) is release 2.0 with one functional change and one
electrical repair, both made in metal on release 2.0's spare cells: header
bit 26 of the east stream becomes *tables applied* (interface, section 4.2),
and a repeater stands between scan_out[15]'s port buffer and its pin. It
replaces release 2.0 on the same footprint. What changes for the SoC is
listed below. At its commit (fb500c7), ``make check-abstract-eco`` holds the
abstract, constraints and timing-model arcs to release 2.0's and lists
exactly the expected differences.

.. table:: Release 2.1 against release 2.0

   ============================================ ===================================================
   Changes                                      Stays as in release 2.0
   ============================================ ===================================================
   header bit 26 (tables applied) for the host  every other bit of every east and west beat
   software; bits 31:27 stay 0
   the core_clk chain that holds the new flop   the other 15 chains; scan ports, modes and the
   has 1,299 flops, so a load or unload takes   shift procedure (section 8)
   1,299 scan_clk pulses, and the patterns are
   written again
   scan_out[15]: a buf_4 beside the pin drives  footprint, outline, pins, layers, supply pins,
   it; its capacitance in the timing models     grid and base layers (cells, fill, Metal4 and
   falls from 0.263 to 0.026 pF (slow), and its above unchanged)
   output arcs are 0.12 to 0.40 ns later
   scan_out[15]'s antenna figures in the LEF    the SDC of every mode, the port budgets and every
                                                other arc of the timing models
   new timing models, netlist, SPEF and GDS     the power and IR figures within the record's 2%
   ============================================ ===================================================

The rest of these notes describe release 2.0 (run 17) unless marked; a
release 2.1 figure, where it differs, is given with run 18.

These notes describe release 2.0 (run 17), a derivative of release 1.3 on its
own, smaller outline at 62% starting utilization. The SoC takes it as a new
block, not as a drop-in replacement. What changes and what stays for the SoC
is listed below. Release 2.0's abstract, constraints and timing model arcs
were held to release 1.3's on the new outline (section 9).

.. table:: Release 2.0 against release 1.3

   ============================================ ===================================================
   Changes                                      Stays as in release 1.3
   ============================================ ===================================================
   outline, 2948.16 x 2109.24 um (3043.20 x     function, RTL and netlist; ports, directions,
   2184.84 um)                                  layers, pin shapes, sides and order along each side
   pin positions: each side's pins move         the gaps between neighbouring pins and groups
   together (section 1)
   supply straps: 29 of each net (30), 75.6 um  supply pins on TopMetal1 at a 100 um pitch per net,
   shorter                                      TopMetal2 empty
   IR-drop feed points, from the new straps     the IR-drop limit and the SoC strap pitch assumed
   clock insertion and mean arrivals (section   the modes, constraints and port budgets of every
   3.2)                                         mode, the SDC and the Liberty arcs
   ============================================ ===================================================

Releases 1.1 (run 14), 1.2 (run 15) and 1.3 (run 16) were drop-in
replacements of release 1.0 (run 11), on its outline. They stay buildable
from their commits. Figures below are run 17's unless marked. The port
behaviour is defined in the interface document (Bayard-BF interface), and
the clocking in the clock and reset note (Bayard-BF clocks and resets).

1 Outline and pins
==================

The block is a rectangle with its origin at the lower left corner, and its
abstract gives the size of the die. The outline of the final layout is given
below.

.. table:: Outline

   ====================== ===================================== ===================================
   Figure                 Release 2.0 (run 17)                  Releases 1.0 to 1.3 (run 11)
   ====================== ===================================== ===================================
   die                    2948.16 um by 2109.24 um              3043.20 um by 2184.84 um
   core                   2907.84 um by 2071.44 um, at (20.16,  3002.88 um by 2147.04 um, at (20.16,
                          18.90) um                             18.90) um
   signal routing         Metal1 to Metal5                      same
   supply pins            TopMetal1, vertical straps            same
   left to the SoC        TopMetal2, over the whole block       same
   ====================== ===================================== ===================================

Every signal pin is one rectangle on the die edge, on Metal2 at the north
edge and on Metal3 at the west and east edges, and carries its antenna areas
in the abstract. The south edge has no pins. Pins are placed in groups and in
a fixed order within each group, as listed below from west to east on the
north edge and from south to north on the west and east edges.

.. table:: Signal pins by edge

   ====== ====== ============================================================ ===================== ==================
   Edge   Layer  Pins, in order along the edge                                Centres, release 2.0  Release 1.3
   ====== ====== ============================================================ ===================== ==================
   north  Metal2 scan_in[15] to scan_in[0]                                    x 902.4-916.8 um      x 974.4-988.8 um
   north  Metal2 core_clk, fe_clk, host_clk, scan_clk, core_rst_n,            x 987.8-997.4 um      x 1059.8-1069.4 um
                 fe_rst_n, host_rst_n, core_clk_on, core_busy, scan_mode,
                 scan_en
   north  Metal2 scan_out[0] to scan_out[15]                                  x 1157.8-1172.2 um    x 1229.8-1244.2 um
   west   Metal3 fe_tdata[15] to fe_tdata[0], fe_tvalid, fe_tlast, fe_tready  y 1043.7-1058.8 um    y 1136.5-1151.6 um
   east   Metal3 host_tdata[31] to host_tdata[0], host_tvalid, host_tlast,    y 1040.3-1069.7 um    y 1091.2-1120.6 um
                 host_tuser, host_tready
   ====== ====== ============================================================ ===================== ==================

Pitches and the gaps between groups equal release 1.3's, so each side's
pins have moved together: the north side 72.0 um west, the west side
92.8 um and the east side 50.8 um down. The clock and reset group is centred
in the column between the west element buffers and the inner accumulator
banks (992.4 um), and the scan groups keep 71.0 um and 160.3 um from it. The
fe group is centred between the west element-buffer pairs (1051.1 um) and
the host group on the output-FIFO channel (1054.9 um). The floorplan check
holds each group to these anchors within two tracks.

2 Supply
========

The block has one supply, VDD at 1.2 V nominal, and ground, VSS. Both are
pins on TopMetal1 straps 10 um wide, which run upright over the whole core,
macros included. Each net has one strap every 100 um, and the two nets
alternate 50 um apart, as listed below.

.. table:: Supply pins

   ===== ========= ======================= ==================== ===============
   Pin   Layer     Strap centres (x)       Extent (y)           Straps
   ===== ========= ======================= ==================== ===============
   VDD   TopMetal1 95.16 um + 100 um k     18.68 to 2090.56 um  29 (run 17)
   VSS   TopMetal1 45.16 um + 100 um k     18.68 to 2090.56 um  29 (run 17)
   ===== ========= ======================= ==================== ===============

The strap positions follow from the flow's grid settings and were read from
the run 17 layout, and the check of the views holds the abstract's straps to
the final DEF. Releases 1.0 to 1.3 had 30 straps of each net, from 18.68 to
2166.16 um.

The SoC feeds the block from horizontal TopMetal2 straps that cross the
TopMetal1 straps, with a TopVia2 array at each crossing of the same net. The
IR-drop figure of sign-off assumes a TopMetal2 strap pitch P for each net,
with VDD straps at y = P/2 + P k and VSS straps P/2 above them, and feeds the
block at every such crossing. The limit is 3% of the supply on each rail.
The static drop at the two pitches is listed below.

.. table:: Static IR drop by SoC strap pitch

   =========== =================== =================== ========================
   Pitch P     VDD drop            VSS drop            Run
   =========== =================== =================== ========================
   100 um      0.24%               0.23%               run 17 sign-off (2.0)
   200 um      0.24%               0.23%               run 17, make ir-margin (2.0)
   100 um      0.19%               0.24%               run 16 sign-off (1.3)
   200 um      0.19%               0.25%               run 16, make ir-margin (1.3)
   100 um      0.18%               0.24%               run 15 sign-off (1.2)
   100 um      0.17%               0.21%               run 14 sign-off (1.1)
   200 um      0.17%               0.21%               run 14, make ir-margin (1.1)
   100 um      0.260%              0.185%              run 11 sign-off (1.0)
   200 um      0.261%              0.186%              run 11, make ir-margin (1.0)
   =========== =================== =================== ========================

The drop hardly depends on the pitch, since the TopMetal1 straps spread the
current along the block and the worst drop lies in the cell rails between
two straps. On run 17 it lies in the centre column near its north end
(x = 1128 um for VDD, 1225 um for VSS), where releases 1.0 to 1.3 had it
west of the first strap (x = 26 um). A pitch above 200 um was not analysed
and is usable only where its figure stays below 3%, less the share of the
limit that the SoC's own grid takes. The 200 um pitch was analysed on the
run 14, run 16 and run 17 layouts, where it reads within 0.003 points of
the 100 um figure.

The block draws 82.86 mW at the workload run's activity, at the typical
corner (run 17 sign-off), against 83.18 mW for release 1.3 (run 16),
83.07 mW for release 1.2 (run 15),
81.95 mW for release 1.1 (run 14) and
131.5 mW for release 1.0 (run 11). The
parts are listed below; ``make power-breakdown`` gives them by unit as well.

.. table:: Power at the workload, typical corner

   ============================ ============ ============ ============ ============ ============
   Kind                         Release 1.0  Release 1.1  Release 1.2  Release 1.3  Release 2.0
   ============================ ============ ============ ============ ============ ============
   flops                        71.0 mW      31.4 mW      31.2 mW      31.2 mW      31.2 mW
   clock tree and gates         41.6 mW      31.9 mW      33.3 mW      33.2 mW      33.0 mW
   other buffers and inverters  5.2 mW       5.3 mW       5.2 mW       5.4 mW       5.4 mW
   logic                        12.3 mW      12.0 mW      12.0 mW      12.1 mW      11.9 mW
   macros                       1.4 mW       1.4 mW       1.4 mW       1.4 mW       1.4 mW
   total                        131.5 mW     82.0 mW      83.1 mW      83.2 mW      82.9 mW
   ============================ ============ ============ ============ ============ ============

Release 1.2's trees carry 798 pads against release 1.1's 396, and take
1.4 mW more. Release 1.3's spare cells add 0.4 uW of leakage, and its hold
buffers for the scan modes about 0.2 mW of switching.

3 Clocks
========

3.1 Clocks and modes
--------------------

The block has three functional clocks, asynchronous to each other, and one
scan clock. They are listed below as the hand-off constraints give them.

.. table:: Clocks

   ========= ========= ======== ===================== ==================== =============
   Clock     Period    Mode     Setup uncertainty     Hold uncertainty     Insertion max
   ========= ========= ======== ===================== ==================== =============
   core_clk  10.000 ns func     0.300 ns              0.050 ns             3.0 ns
   fe_clk    20.000 ns func     0.600 ns              0.050 ns             2.7 ns
   host_clk  13.333 ns func     0.400 ns              0.050 ns             2.7 ns
   scan_clk  40.000 ns shift,   1.200 ns              0.050 ns             2.7 ns
                       capture
   ========= ========= ======== ===================== ==================== =============

The hand-off SDC of functional mode takes the core period from the
environment variable CORE_PERIOD where it is set, and the speed grade's
period otherwise, so the SoC's timer must read it with CORE_PERIOD unset.
The 90 MHz configuration (11.111 ns, setup uncertainty 0.333 ns) serves the
block's own second sign-off run and is not handed off. The four crossings,
core_clk to and from fe_clk and host_clk, are bounded at the core period,
ignoring clock latency, and hold is not checked across them.

Each functional clock passes a clock mux that selects scan_clk when scan_mode
is high, so the three trees carry scan_clk in both test modes. core_clk then
passes the root clock gate, and 12,196 rarely loaded core flops take it
through register group gates below the tree, one for each enable in the RTL
and split by the layout into 3,060 copies of at most four flops, whose test
enable is scan_en (Bayard-BF clocks and resets, section 1). Functional mode holds
scan_mode and scan_en low, shift mode holds both high, and capture mode holds
scan_mode high and scan_en low.

3.2 Insertion and skew
----------------------

The SoC balances its clock roots against the block's insertion, which is the
delay from the clock pin to the register and macro clock pins. The latest and
earliest arrivals and the skew over the sinks of each clock are listed below,
with sign-off's mean arrival over the registers. Skew must stay within 0.6 ns
at every corner.

.. table:: Clock insertion and skew (run 22)

   ========= ======= ====== ======= =========== ========= ======= =======
   Clock     Mode    Corner Sinks   Earliest ns Latest ns Skew ns Mean ns
   ========= ======= ====== ======= =========== ========= ======= =======
   core_clk  func    slow   18,270  1.999       2.410     0.411   2.109
   core_clk  func    typ    18,270                                1.354
   core_clk  func    fast   18,270  0.860       1.086     0.227   0.925
   fe_clk    func    slow   422     2.057       2.260     0.203   2.111
   fe_clk    func    typ    422                                   1.330
   fe_clk    func    fast   422     0.872       0.969     0.097   0.904
   host_clk  func    slow   428     2.076       2.275     0.199   2.090
   host_clk  func    typ    428                                   1.337
   host_clk  func    fast   428     0.889       1.005     0.116   0.923
   scan_clk  shift,  slow   19,120  2.112       2.524     0.411   2.215
             capture
   scan_clk  shift,  typ    19,120                                1.417
             capture
   scan_clk  shift,  fast   19,120  0.910       1.136     0.227   0.971
             capture
   ========= ======= ====== ======= =========== ========= ======= =======

The earliest, latest and skew columns come from the own clock check on the
release layout with the sign-off run's extraction of each corner, which does
not run at the typical corner. The mean is the speed grade's sign-off run's
over the registers of the same layout. The port budgets count from the
block's clock pins or from its mean arrival (section 5), and the timing
models carry the same insertion as their clock tree arcs.

3.3 Clock stops
---------------

fe_clk may stop at any edge after the edge that takes the last beat of a
ping (Bayard-BF interface, section 2.4), and host_clk may stop at any edge.
A reset is latched asynchronously in the other domains, so it is not missed
while their clocks are stopped. The block gates core_clk at its root itself:
the gate opens when a ping header arrives, when the control FIFO or the
element buffer holds an entry or frame, or when a reset of another domain
flushes a crossing, and it closes after eight idle core_clk cycles. The gate
control, the core reset synchronizer, every synchronizer into the core and
the status outputs run on core_clk ahead of the gate.

4 Status outputs
================

Two outputs show the state of the root clock gate and of the core to the
SoC's clock controller. Both come from flops on core_clk ahead of the gate
and change just after its rising edge. Their full behaviour, in reset
included, is given in the interface document (Bayard-BF interface, section
5.3). They are listed below.

.. table:: Status outputs

   ============ ===============================================================
   Output       Meaning
   ============ ===============================================================
   core_clk_on  the root gate is open: an edge of core_clk reaches the core
                exactly when core_clk_on, sampled at that edge, is high
   core_busy    the core holds work: high from the cycle after it takes a
                control entry or a sample frame, or a flush starts, until it
                waits again with nothing in flight; never high while
                core_clk_on is low
   ============ ===============================================================

Counted from the core_clk edge at which core_clk_on rises, the core resumes
within 16 cycles, at the first edge at which core_busy is sampled high. With
no port transfer, reset or pending work left, core_clk_on falls within 16
cycles of core_busy falling and stays low until the gate opens again. Both
outputs are budgeted on core_clk (section 5).

5 Port budgets
==============

Every port budget of the hand-off constraints is listed below. The stream
ports are timed against the edge at the block's clock pin, so the block's
insertion comes out of its own share of the period. The status outputs and
the shift-mode ports are timed against the mean arrival of their clock at
the block's registers (section 9). Every input is driven by sg13g2_buf_4,
and every output drives 30 fF.

.. table:: Port budgets

   ================================= ====== ========= ====== ================ =====================
   Ports                             Mode   Clock     Dir    Delay outside    Counted from
   ================================= ====== ========= ====== ================ =====================
   fe_tdata, fe_tvalid, fe_tlast     func   fe_clk    in     0 to 9.000 ns    clock pin
   fe_tready                         func   fe_clk    out    0 to 9.000 ns    clock pin
   host_tready                       func   host_clk  in     0 to 8.700 ns    clock pin
   host_tdata, host_tvalid,          func   host_clk  out    0 to 8.700 ns    clock pin
   host_tlast, host_tuser
   core_clk_on, core_busy            func   core_clk  out    0 to 5.000 ns    mean register arrival
   scan_in, resets, stream inputs    shift  scan_clk  in     0 to 20.000 ns   mean register arrival
   every output                      shift  scan_clk  out    0 to 20.000 ns   mean register arrival
   ================================= ====== ========= ====== ================ =====================

The delay outside is the time from the SoC's launching edge to the data at
the block's pin for an input, and the time that the SoC needs after the pin
before its capturing edge for an output. In functional mode the scan ports
and the reset pins have no clock. Their paths to and from the chain ends and
the reset synchronizers are bounded by the core period (section 3.1),
ignoring clock latency for the resets, and hold is not checked. scan_mode is
static in every mode, and scan_en is static in functional mode. In the scan
modes every port is budgeted 20 ns against the mean scan_clk arrival, and
scan_en's own edges are timed with the same budget by the scan enable
constraints (section 8).

6 Derates, corners and uncertainties
====================================

The block was signed off with 5% derates on cell and net delays, 0.95 early
and 1.05 late, in every mode, and with the clock uncertainties of section 3.1.
The corners and their wires are listed below.

.. table:: Corners

   ======= =================== ======================= ==========================
   Corner  Standard cells      SRAM macros             Wire capacitance
   ======= =================== ======================= ==========================
   slow    slow_1p08V_125C     slow_1p08V_125C         nominal rules times 1.12
   typ     typ_1p20V_25C       typ_1p20V_25C           nominal rules
   fast    fast_1p32V_m40C     fast_1p32V_m55C         nominal rules times 0.88
   ======= =================== ======================= ==========================

Setup and hold are judged at every corner in every mode. The
kit's extraction rules are nominal only, so the slow and fast wires differ
from the typical ones in capacitance alone.

7 Resets
========

Each of core_rst_n, fe_rst_n and host_rst_n is active low, asserted
asynchronously and released through a two-flop synchronizer on its own clock.
Any one may be asserted while the others run. The rules for the SoC are
listed below, and the effect of each reset is given in the interface document
(Bayard-BF interface, section 5.1).

.. table:: Reset rules

   ===================================== ====================================================
   Rule                                  Value
   ===================================== ====================================================
   assertion length                      at least 4 cycles of the reset's own clock
   release                               at any time, synchronized inside the block
   fe_tready                             low while fe_rst_n or core_rst_n is asserted, and
                                         until both domains have cleared their buffers
   fe_tready after a reset               rises again by the 12th fe_clk edge after the later
                                         of the releases of fe_rst_n and core_rst_n and
                                         fe_clk's restart
   host_tvalid                           low while host_rst_n is asserted
   shift and capture modes               held high, since each reset pin then drives its
                                         flops directly, timed against scan_clk
   ===================================== ====================================================

After fe_rst_n is released, the block discards every beat up to and
including the first beat that carries fe_tlast, since it cannot know where a
packet starts. The front end must therefore send one null packet, a single
beat of 0x0000 with fe_tlast high, before its first real packet after every
reset of the block's fe domain, the first one included.

8 Scan
======

The block has 16 scan chains, from scan_in[i] to scan_out[i], each within one
clock domain. The first stage of every synchronizer is left out of the
chains. The chains are listed below.

.. table:: Scan chains

   ========= ========== ================ =================
   Chain     Clock      Flops            Length um
   ========= ========== ================ =================
   0         fe_clk     403              13,680
   1         host_clk   410              11,634
   2 to 15   core_clk   1,298 each       23,804 to 83,177
   ========= ========== ================ =================

The counts come from the chain report of run 11, 18,985 scan flops in all.
The longest chain, 1,298 flops, sets the number of shift cycles. In release
2.1 the core_clk chain that holds u_core.u_geometry.apod[729] takes the new
flop and has 1,299 flops, 18,986 in all, so a load or unload there takes
1,299 pulses.

Shift follows the steps below.

#. Hold scan_mode high for the whole test, and core_rst_n, fe_rst_n and
   host_rst_n high.
#. Hold scan_en high. The clock muxes then pass scan_clk to all three trees,
   the root gate and every register group gate are open, and every scan
   flop takes its scan input.
#. Clock scan_clk at a period of 40 ns or longer. Change scan_in[15:0] at
   least 20 ns before a rising edge, and sample scan_out[15:0] in the last
   20 ns before the next rising edge.

A stuck-at pattern is applied in three steps: load, capture and unload.

#. Load. Hold scan_mode high and the three reset pins high, hold scan_en
   high, and give 1,298 scan_clk pulses (1,299 in release 2.1), the length
   of the longest chain,
   while driving scan_in[15:0] as for shift. Chains 0 and 1 (403 and 410
   flops) take their bits in the last cycles.
#. Capture. Drive scan_en low, then give one scan_clk pulse, then drive
   scan_en high again. Each change of scan_en must reach the pin at most
   20 ns after a rising edge of scan_clk, as every other scan input. The
   root gate stays open, each register group gate follows its functional
   enable, and every scan flop takes its functional input.
#. Unload. With scan_en high, give 1,298 pulses (1,299 in release 2.1) and
   sample scan_out[15:0]
   before each rising edge, as for shift. The next pattern is loaded in the
   same pulses.

Capture is constrained and signed off as a third mode, with the clock,
uncertainties and port budgets of shift and scan_en held low. Because both
scan modes hold scan_en constant, its own edges are timed by a further set
of constraints, which the flow repairs and an own check (``make
scan-enable``) times on the sign-off extraction. In run 17 scan_en reaches
its 22,045 test enables within 10.2 ns of the pin at the slow corner (8.4 ns
in run 16), with +7.18 ns of setup there and +0.05 ns of hold at the fast
corner. Its sign-off
slacks equal shift's to within 0.1 ps at every corner, since the gates'
checks at their enables and the flops' checks at their functional inputs
hold whatever scan_en is (Bayard-BF clocks and resets, section 4). Capture is
therefore run at the shift period of 40 ns or longer, not at speed.

A capture cycle leaves some flops unknown, which the test must mask. The
own capture check (``make scan-capture``) loads the chains of the final
netlist with a seeded pattern, gives one capture pulse and unloads, and
counts the flops whose value is unknown by source. The sources and the
figures are listed below.

.. table:: Unknown values after one capture

   ============================== =============================================== =============
   Source                         Flops that capture it                           Run 16
   ============================== =============================================== =============
   SRAM outputs not yet written   the read registers of the element buffer, the   354
                                  output FIFO and the four banks
   non-scan synchronizer stages   the 62 first stages left out of the chains      0
   reset pins                     none, the pins are held high throughout         0
   any other source               none allowed                                    0
   ============================== =============================================== =============

Of the 18,985 chain flops, 13,250 took a new value and 5,735 kept their loaded
bit behind a closed group gate in that run. The check also computes each
captured value from the cells' functions and the loaded pattern, and
compares it with the simulation. The synchronizer first stages take known
values while the chains shift, but a pattern generator should still treat
them as unknown.

One capture pulse moves an unknown from its source one flop deep. The check
therefore allows no more unknown flops than there are chain flops whose
functional input is an SRAM output bit or a synchronizer first stage, with at
most buffers and inverters between. The final netlist has 418 and 62 such
flops, so its ceiling is 480. An SRAM bit that reached a group gate's enable or a wide datapath
would leave far more flops unknown, and the check fails on it. The reset pins
are held high throughout the procedure, so they form no source class. A flop
outside the chains passes as a spare only when its name follows the spare
cell pattern and a tie cell holds its clock (section 12).

9 Views
=======

The views are built from the final layout and the committed constraints, and
are never committed. They are listed below.

.. table:: Hand-off views

   ================================== ===============================================================
   File                               Content
   ================================== ===============================================================
   bayard_bf.gds                      merged layout of the block, cells and macros included
   bayard_bf.lef                      abstract: size, every signal pin on its edge and layer, VDD
                                      and VSS on TopMetal1, obstructions on Metal1 to TopMetal1
                                      over the whole die, nothing on TopMetal2
   bayard_bf.v                        final netlist with the scan chains, fill cells left out
   bayard_bf_slow.spef,               extracted wires of the final layout, one file a corner
   bayard_bf_typ.spef,
   bayard_bf_fast.spef
   bayard_bf_func.sdc,                constraints of each mode as signed off, in plain SDC with the
   bayard_bf_shift.sdc,               mean-arrival reference written out
   bayard_bf_capture.sdc
   bayard_bf_MODE_CORNER.lib          timing model of mode func, shift or capture at corner slow,
                                      typ or fast, nine in all
   ================================== ===============================================================

``make handoff`` finishes the layout and then writes the views into
``build/handoff``. ``make handoff-views BUILD=DIR`` writes them from an
existing finish folder in DIR without rebuilding any stage, in about 70 s on
four threads (run 11 layout). Each timing model is written in a session of
its own, from a copy of the mode's constraints without set_driving_cell, so
that no driver is counted into its arcs. Used with the SoC's own 5% derates,
the models reproduce the block's own timing: their setup arcs hold the
block's derated paths, and their clock-to-output arcs take the derate at the
SoC. On the run 09 layout this held within 2 ps on the two ports compared
(host_tdata[15] and fe_tdata[6], slow corner); it was not repeated on run 11.

The committed constraints of every mode count some port budgets from the
register nearest the mean clock arrival, which the sign-off command's helper
finds on the finished clock tree. Functional mode does so for core_clk_on and
core_busy, and both scan modes for every port. The SoC's timer has no such
helper, so the hand-off SDC holds its result in plain SDC. It is written from
the finished layout with the extracted wires of all three corners loaded, so
that one register serves every corner, and each delay names that register's
clock pin as its reference pin. A comment above the delays gives the mean
arrival at each corner. The SoC replaces the reference by its own if it
wishes. The hand-off SDC reads no file, and calls no command but SDC's, as
OpenSTA takes them, and a few Tcl commands that set and test variables. On
the run 17 layout the core_clk reference is
``u_core.u_geometry.rx_pos[414]`` (mean arrival 2.061, 1.324 and 0.904 ns
at the slow, typical and fast corners by the router's extraction), and the
scan_clk reference of both scan modes is
``u_core.g_lane[0].u_lane.u_sum.q[4]`` (2.162, 1.384 and 0.948 ns). The view check holds each within 50 ps and 3%
of sign-off's mean. The comparison with the committed constraints below was
made on run 11's layout, with the references of that run.

.. table:: Reference registers of the hand-off SDC (run 11)

   ===== ========= ======================================================= ========================
   Mode  Clock     Reference pin                                           Sign-off arrival, slow,
                                                                           typ and fast
   ===== ========= ======================================================= ========================
   func  core_clk  u_core.u_window.window_row[24][163]$_DFFE_PP_/CLK       2.007, 1.308, 0.903 ns
   shift scan_clk  u_core.u_geometry.shadow_apod[3][20][6]$_DFFE_PP_/CLK   2.141, 1.380, 0.942 ns
   ===== ========= ======================================================= ========================

Both lie 0.011 to 0.042 ns after sign-off's mean (section 3.2), since the
router's extraction gives clock arrivals about 0.05 ns earlier than
sign-off's. The hand-off SDC was timed against the committed constraints
with the helper on the run 11 layout, at the slow corner with sign-off's
extraction and libraries, in OpenROAD. The worst slack of every clock and
the slack of every port were compared, and the figures that moved are
listed below. Every other figure agreed to 0.1 ps.

.. table:: Hand-off SDC against the committed constraints (run 11, slow corner)

   ===== ============================ =============== =============== ================
   Mode  Figure                       Committed, ns   Hand-off, ns    Difference, ns
   ===== ============================ =============== =============== ================
   func  core_clk_on setup, hold      3.803, 1.174    3.837, 1.142    +0.035, -0.031
   func  core_busy setup, hold        4.105, 0.889    4.139, 0.857    +0.035, -0.031
   shift scan_clk worst setup         10.063          10.052          -0.011
   shift 38 inputs, setup and hold                                    -0.011, +0.010
   shift 54 outputs, setup and hold                                   +0.011, -0.010
   ===== ============================ =============== =============== ================

Each difference is the reference register's offset from the helper's choice
at that corner, taken with the derate. With the helper's own register
written in instead, the hand-off SDC gave every slack of both modes exactly.

``make check-handoff`` holds the views to the layout and to the sign-off run
of that layout (``HANDOFF_SIGNOFF=`` names another run folder). It checks
that the GDS, DEF and committed constraints are the files that sign-off read,
that each hand-off SDC and its copy for the models is plain SDC in the sense
above and holds the same commands as the committed constraints with the
reference written out, that each reference register lies within the
tolerance below of sign-off's mean arrival at every corner, the
abstract's size and every pin's direction, layer, edge and shape against the
final DEF, the supply pins against the DEF's TopMetal1 straps, the
obstruction layers, TopMetal2 free, the C unit of each SPEF against
sign-off's, the netlist against the finished one with its scan flops and
ports, and each model's pins against the DEF. Each model is then timed
as the only cell of a top level under its mode's hand-off SDC, and compared
with sign-off at the same corner, as listed below. That top level has no
registers, so its copy of the SDC leaves out the reference pin, and the
ports count from the clock pin.

.. table:: Model check

   ============================ =================================================================
   Figure                       Held to
   ============================ =================================================================
   output slack, fe_t*, host_t* sign-off's slack at the port, within the tolerance
   input slack, fe_t*, host_t*  at most sign-off's slack on any path from the port plus the
                                tolerance, and at least the mode's worst slack less it and
                                less the derates' spread over the clock insertion
   latest clock insertion       sign-off's latest register arrival, within the tolerance
   clock insertion range        holds sign-off's mean arrival
   ============================ =================================================================

The tolerance is 50 ps plus 3% of the time that the path or clock tree spends
inside the block. A model cannot credit the clock path that a port's capture
shares, so its input arcs may be pessimistic by the derates' spread (10%) of
the clock insertion, which the lower bound allows for; at run 11 the
host_tready arcs were 0.12 ns below sign-off at the typical corner for that
reason. The views are timed by the router's own extraction and timer and
sign-off by its own, and on the run 11 layout the largest difference of a
model from sign-off was 0.031 to 0.073 ns per mode and corner, on the run
14 layout 0.027 to 0.057 ns, and on the run 15 layout 0.023 to 0.045 ns. ``make check-handoff-negative`` runs the
check on altered copies of the views (a pin moved, a TopMetal2 shape, an
unknown LEF statement, a clock-to-output arc made later, setup arcs made
shorter, a Liberty syntax error, a missing SPEF, an SDC that sources the
sign-off helper, an SDC that calls the helper's procedure) and passes only
when each fails.

``make check-abstract`` holds the views to release 2.1's, which it rebuilds
from its commit (fb500c7) with that commit's own make: the layout flow, the
metal-only ECO stage and the views of its layout (``metal-eco`` and
``handoff-eco-views``). The abstract, the three hand-off SDC files and the
nine timing models of both releases are compared. Release 3.0 keeps release
2.1's footprint, so the abstract comparison is a drop-in one, and the items
listed below must hold.

.. table:: Abstract check

   ==================== ==========================================================
   Item                 Held to release 2.1
   ==================== ==========================================================
   outline              the same die size
   signal pins          same names, directions, uses and number of ports, and
                        the same rectangles on the same layers, so the same
                        sides, order and places
   supply pins          the same TopMetal1 straps
   obstructions         the same layers and shapes
   macro statements     equal
   antenna areas        listed only
   ==================== ==========================================================

The hand-off SDC of each mode is read as Tcl with its variables, ``expr``
and ``format`` evaluated, and every command is compared, one entry for each
port, clock or exception. An exception is keyed by its ends (from and to),
and the register that a mean-arrival budget counts from is one entry for
each clock, apart from the budgets that name it. A test for an environment
variable takes its default, as in a timer that runs without the flow's
environment. The differences must be exactly those listed, with their
reasons, in ``tests/cases/abstract/constraints_expected.txt``. Any other
difference fails, and so does a listed one that is not found. Section 13.1
gives the list. ``ABSTRACT_OUTLINE=--new-outline`` lets each side's pins
shift together along a new outline, keeping their sides, order, gaps,
forms and layers, as release 2.0's check against release 1.3 did.

The nine timing models (three modes at three corners) are held to release
2.1's models of the same names. Each model is read as Liberty groups and
attributes, and a model that is missing or cannot be read fails the check.
The items listed below must be equal.

.. table:: Timing model check

   ==================== ==========================================================
   Item                 Held to release 2.1
   ==================== ==========================================================
   library and cell     same names
   conditions           nominal process, voltage and temperature, supply
                        voltages and units
   pins                 same names, buses and widths, directions, and the clock
                        flag of every input
   arcs                 for each pin, the same number of arcs of each related
                        pin, timing type, timing sense, when and sdf_cond
   ==================== ==========================================================

The early and late groups of one arc differ only in their sdf_cond, so the
arcs are counted with it, and a lost early group fails as well. An arc that
is missing or new fails. Other pin attributes that a library defines for
itself are listed, not compared. Tables and capacitances follow the layout
and are not held, but the report gives each model's largest change of a pin
capacitance and the move of every arc. Each table of an arc is read at zero
transition and with no external load, and the table that moved most gives
the arc's move. The largest moves are listed in section 13.3.

``make check-abstract-negative`` first requires release 3.0's views to pass.
It then plants one fault at a time in copies of them, and passes only when
each copy fails with its own report line. The abstract's faults are a pin
moved to another side, two neighbouring pins swapped, a pin and an
obstruction on TopMetal2, a supply pin on Metal5, a pin made deeper and a
pin moved by one track. Release 2.1's abstract on a 2944 um by 2112 um
outline, each pin moved along its side in proportion, must pass the
new-outline comparison and then fail it with the faults of that comparison,
and fail the drop-in one. The constraint faults are fe_clk's setup
uncertainty changed, the capture constraints relaxed by false paths and a
changed case value, the bank read's setup multicycle removed, and the core
period kept at 11.111 ns, the last two being listed differences that are
no longer found. The model faults are a setup arc removed, the early group
of a clock-to-output arc removed, a hold arc's timing type changed, and a
model cut short, which cannot be read.

On the views of the layout of commit fa59280 (section 13) the abstract,
the constraints with their 48 listed entries and all nine models pass, and
``make check-abstract-negative`` passes. Release 2.1's views were rebuilt
from fb500c7 in 676 s on two threads, and the ECO stage's own check found
its base DEF equal to run 17's.

Release 2.0 was held to release 1.3's views (commit 63e8490) by the
new-outline comparison, with the port budgets alone compared, and passed on
run 17's views with 177 arcs in func and 188 in shift and capture, as
release 1.3's. scan_out[15]'s port buffer (buf_1 to buf_4, 0.0129 to
0.2346 pF at the typical corner) and the same_signal attribute of
scan_out[5] to [9] were its model changes.


10 Density and fill
===================

From release 3.1 the block carries its own fill on every layer it owns, and
TopMetal2 stays empty for the SoC. The SoC's fill step must leave the block
alone; it fills TopMetal2 over the whole chip, the block included, since
TopMetal2's global minimum of 25% is met only there. Metal fill on Metal1 to
Metal5 and TopMetal1 is floating, is held in the block's DEF and GDS (GDS
datatype 22) and keeps these spaces, listed below (specification, section
8.2).

.. table:: Spaces that the block's fill keeps

   ============================== ============================================
   From                           Space
   ============================== ============================================
   the block's outline            0.5 um on Metal1 to Metal5, 3.05 um on
                                  TopMetal1; Activ fill 2 um
   other metal of the same layer  0.45 um on Metal1 to Metal4, 1.0 um on
                                  Metal5, 3.05 um on TopMetal1
   clock wires of the same layer  1.5 um
   other fill tiles               0.5 um (Metal1 to Metal4), 1.2 um (Metal5),
                                  3.05 um (TopMetal1)
   ============================== ============================================

The outline spaces keep the kit's fill-to-metal space (0.42 um, 3.0 um on
TopMetal1) from any SoC wire that the abstract lets come to the block's
edge. Activ fill lies only in the macros' keep-outs and the die margin. The
kit's density deck (``make density``) gives the block's densities before and
after fill below, release 3.0 before and release 3.1 after (run 21).

.. table:: Global density of the block

   ========== ============= ============= =============== =====================================
   Layer      Release 3.0   Release 3.1   Kit limits      800 um windows under 25%, release 3.1
   ========== ============= ============= =============== =====================================
   Activ      32.83%        37.87%        35% to 55%      none
   GatPoly    16.82%        16.44%        at least 15%    global rule only
   Metal1     32.90%        40.81%        35% to 60%      none
   Metal2     23.74%        33.51%        35% to 60%      6, from 21.50%
   Metal3     27.85%        37.25%        35% to 60%      none
   Metal4     25.75%        45.49%        35% to 60%      none
   Metal5     15.14%        40.55%        35% to 60%      none
   TopMetal1  19.33%        44.09%        25% to 70%      none
   TopMetal2  0%            0%            25% to 70%      the SoC's
   ========== ============= ============= =============== =====================================

Metal2 stays under the kit's global minimum and under the window minimum
in six windows over the cell area, since the cells' pin stubs leave too
few gaps for fill tiles there. The SoC cannot add Metal2 inside the block,
so the chip's Metal2 density over these windows depends on the SoC's own
area around the block, and a waiver or a denser cell area is the SoC's
decision.

The sign-off extraction does not see fill (``make fill-rc``: 147 nets,
every capacitance the same with and without fill). A windowed extraction
that reads fill bounds its effect at 1.54 times a net's capacitance with
fill as grounded metal and 1.49 times as floating tiles, for the worst of
the worst paths', core_clk trunk and window tap nets (medians 1.12 and
1.11). With every net scaled by these, the slow corner's setup slack is
+0.556 and +0.683 ns in place of +0.952 ns, and hold does not fall. The
hand-off SPEF is written by the view writer's own extraction from the
filled layout and holds 8.7% more capacitance in all than the sign-off's
(2.9% on release 3.0), which suggests that it reads part of the fill; the
view check finds fe_tready's output arc 0.13 to 0.23 ns off the sign-off
run at the slow and typical corners for it (section 14).
The SoC may take the floating figure as a derate of the block's
capacitance when it times the filled chip.

11 Not checked
==============

The following were not checked at hand-off.

- The models' hold and early clock-to-output arcs, and every model arc other
  than those of the stream ports and the clock pins.
- An input's own worst path where sign-off lists it behind another start.
- The functional models' arcs of the scan ports and resets, which sign-off
  bounds by a maximum delay. The router leaves exceptions with -to or
  -through out of a model, so the scan outputs' bound is lost there.
- The SPEF files net by net, beyond their header and C unit.
- The GDS against the abstract, beyond both coming from the signed-off
  layout.
- The kit's extra DRC rules inside the sign-off runs, whose release bars
  leave them out above 10,000 cells. The fill configuration runs them on the
  filled layout (``make drc-extra``, run 21).
- Timing with fill inside the block, other than the bound of section 10.
- The IR drop at strap pitches other than 100 um and 200 um.

12 Spare cells
==============

Spare cells let a later fix be made in metal alone, with only the metal and
via layers above the contacts changed. The layout holds 80 groups of 13
cells (90 in release 1.3), placed fixed in the place stage after global
placement, at legal sites clear of the macros, their 40 um halos and any
blockage. Each group stands at the free row span nearest the centre of its
cell in a grid of about 205 um over the core. No standard cell lies farther
than 206 um from a group's centre along x plus y in the finished layout
(run 17). Six groups stand in the strips between the output FIFO and the
outer banks, beyond 40 um from the FIFO, since without them cells east of
the centre column would lie over 400 um from a group. The floorplan check
measures the reach on the layout that it reads and fails above 250 um. The
cells of one group are listed below.

.. table:: Cells of one spare group

   ============ ================ ===== ===================================
   Name         Cell             Count Inputs held by
   ============ ================ ===== ===================================
   nand2_0, 1   sg13g2_nand2_1   2     tiehi_0
   nor2_0, 1    sg13g2_nor2_1    2     tielo_0
   inv_0, 1     sg13g2_inv_1     2     tielo_0
   mux2_0       sg13g2_mux2_1    1     tiehi_0
   and_or_0     sg13g2_a21o_1    1     tielo_1
   buf_0        sg13g2_buf_4     1     tiehi_0
   flop_0       sg13g2_dfrbp_1   1     tielo_1, clock and reset included
   tiehi_0      sg13g2_tiehi     1
   tielo_0, 1   sg13g2_tielo     2
   ============ ================ ===== ===================================

Every instance is named spare_<group>_<name>, and its outputs are open. The
flop is held in reset with its clock low, so it belongs to no clock tree and
no scan chain. The 1,040 spare cells take 12,773 um2, about 1% of the
placed cells, and raise the layout's utilization by about half a point. The
equivalence proofs leave them out of every netlist while they are unused,
and stop on any spare whose output is joined or whose input is off its tie
cell, naming it. The floorplan check counts the spare flops on their own.
The place stage writes the centre of every group into its spare report.

A metal-only change uses these cells as follows. Only the metal and via
layers above the contacts (Metal1 to Metal5 and Via1 to Via4) may change;
the base layers, the contacts and every cell's place stay as they are. A
spare's input is taken off its tie cell and joined to the new net, and its
output is joined to the load, by wires alone. A spare flop that becomes a
register bit takes its clock from a leaf of its domain's tree and its reset
from that domain's reset net, and its clock pin is then balanced by hand.
After such a change the layout is checked again in full, with the spare
taken back out of the list that the equivalence proofs leave out.

13 Release 3.0
==============

Release 3.0 is a new netlist and layout on release 2.0's outline, pins and
supply pins, made for a core_clk period of 10.000 ns. The figures below
differ from release 2.1's. Those of the views and the chains come from the
layout of commit fa59280, built for ``make check-abstract`` (``make
finish``, ``make handoff-views``); the layout of run 20 gives the same
chains and passes the same check.

13.1 Clocks and constraints
---------------------------

The functional constraints set the core period once and derive from it the
setup uncertainty (3% of the period), the status outputs' budget (half the
period, rounded up to the picosecond) and every bound that follows the
period. fe_clk, host_clk and scan_clk, the
stream port budgets, the scan modes and the derates stay as in release 2.1.
The constraints of the hand-off SDC that differ from release 2.1's are
listed below, and ``make check-abstract`` fails on any other difference.
Their hand-off values follow from the core period of section 3.1.

.. table:: Constraints changed from release 2.1

   ====================== ========================================== =========== ============
   Constraint             Objects                                    Release 2.1 Hand-off
   ====================== ========================================== =========== ============
   period                 core_clk                                   11.111 ns   section 3.1
   setup uncertainty      core_clk                                   0.333 ns    3% of period
   output delay, max      core_clk_on, core_busy                     5.556 ns    half period
   maximum delay          from scan_in[15:0]                         11.111 ns   core period
   maximum delay          to scan_out[15:0]                          11.111 ns   core period
   maximum delay, clock   from core_rst_n, fe_rst_n, host_rst_n      11.111 ns   core period
   latency ignored
   maximum delay, clock   fe_clk to core_clk, core_clk to fe_clk,    11.111 ns   core period
   latency ignored        core_clk to host_clk, host_clk to core_clk
   multicycle, setup      u_core.u_bank_*.u_mem.u_macro to           none        2 cycles
   multicycle, hold       u_core.u_bank_*.u_stored.q*                none        1 cycle
   reference register     core_clk, func (section 9)                 see below   see below
   reference register     scan_clk, shift and capture                see below   see below
   ====================== ========================================== =========== ============

The reference registers of the mean-arrival budgets are those of the new
layout's trees. In functional mode it is
``u_core.u_bank_2.u_stored.q[14]`` (release 2.1:
``u_core.u_geometry.rx_pos[414]``), at a mean core_clk arrival of 2.038,
1.306 and 0.889 ns at the slow, typical and fast corners by the router's
extraction. In both scan modes it is
``u_core.u_window.g_group[0].g_tap[7].g_bit[21].tap_bits[5]`` (release 2.1:
``u_core.g_lane[0].u_lane.u_sum.q[4]``), at 2.142, 1.369 and 0.935 ns. The
budgets that count from them are unchanged, except the status outputs'.

13.2 Bank read multicycle
-------------------------

Each of the four image banks reads its SRAM macro over two core_clk cycles.
The macro's clock-to-output (9.0 ns, 9.45 ns derated) does not fit in one
10 ns cycle, so the capture register ``u_stored`` loads the read data at the
second edge after the access, and the macro is neither read nor written at
the edge between, so its output holds (Bayard-BF specification, section
2.4). The path from each macro to its 64 capture flops, 256 endpoints in
all, is a multicycle of two cycles for setup and one for hold in functional
mode, so hold is checked at the launching edge. The scan modes time the
path in one scan_clk cycle of 40 ns and have no exception.

The multicycle is proved in simulation. Three assertions in the bank check
in every bench run that ``u_stored`` loads exactly two cycles after each
read and at no other time, and that the macro is idle at the edge between.
``make bench-multicycle-negative`` runs the bench on a copy of the RTL whose
capture loads one edge early and passes only when each of the three
assertions fires. The path lies inside the block, so the timing models hold
no part of it. A timer that reads the block's netlist and SPEF must apply
the multicycle from the hand-off SDC.

13.3 Timing models
------------------

The nine timing models keep release 2.1's pins and arcs, 177 in func and 188
in shift and capture, and add none. Every arc moved, as the layout is new.
The largest moves are listed below, as release 3.0 less release 2.1 at zero
transition and no external load, with the stream and status outputs'
clock-to-output arcs apart. Shift and capture agree within 1 ps.

.. table:: Largest arc moves from release 2.1

   =================== ========== ========================= ========================= ==============================
   Mode, corner        Arcs moved Largest increase, ns      Largest decrease, ns      Stream and status outputs, ns
   =================== ========== ========================= ========================= ==============================
   func slow           177 of 177 +4.302 fe_clk period      -1.855 fe_tdata[0] setup  +0.375 core_busy, -0.133
   func typ            176 of 177 +2.668 fe_clk period      -1.166 fe_tdata[1] setup  +0.227 host_tdata[27], -0.084
   func fast           176 of 177 +1.758 fe_clk period      -0.800 fe_tdata[6] setup  +0.154 host_tdata[27], -0.059
   shift, capture slow 188 of 188 +2.433 fe_tdata[13] setup -2.038 core_rst_n setup   +0.374 core_busy, -0.134
   shift, capture typ  188 of 188 +1.388 fe_tdata[13] setup -1.214 core_rst_n setup   +0.226 host_tdata[27], -0.085
   shift, capture fast 188 of 188 +1.008 scan_clk period    -0.799 fe_tdata[6] setup  +0.154 host_tdata[27], -0.060
   =================== ========== ========================= ========================= ==============================

The last column gives the largest increase and the largest decrease of
those arcs, the decrease being host_tdata[19]'s in every row. The minimum
period arcs of the clocks are listed below at the slow corner, with each
clock's period.

.. table:: Minimum period arcs, slow corner

   ========= ============== =========== =========== =========
   Clock     Mode           Release 2.1 Release 3.0 Period
   ========= ============== =========== =========== =========
   core_clk  func           10.505 ns   8.973 ns    10.000 ns
   fe_clk    func           8.190 ns    12.491 ns   20.000 ns
   host_clk  func           9.394 ns    8.372 ns    13.333 ns
   scan_clk  shift, capture 11.372 ns   13.092 ns   40.000 ns
   ========= ============== =========== =========== =========

The stream inputs' setup arcs move both ways by up to 2.4 ns at the slow
corner. The largest, fe_tdata[13]'s 9.257 ns, leaves 1.143 ns of the 10.4 ns
that its 9.000 ns budget and fe_clk's 0.600 ns uncertainty leave of the
period, as read from the model before the SoC's derates. The clock tree
arcs move by less than 0.07 ns. The pin capacitance of fe_tdata[12] falls
from 0.138 to 0.008 pF and that of scan_out[1] from 0.197 to 0.003 pF
(slow), as the place stage now fixes the port buffers beside their pins.
The report of ``make check-abstract`` lists every arc's move and every
pin's capacitance change.

13.4 Scan
---------

The block keeps its 16 chains, scan ports and procedure (section 8), but the
netlist is new, so the chain lengths and the order of the flops change, and
the patterns must be generated again from release 3.0's netlist. The chains
are listed below, from the chain report of the place stage.

.. table:: Scan chains of release 3.0

   ========= ========== ================ =================
   Chain     Clock      Flops            Length um
   ========= ========== ================ =================
   0         fe_clk     403              13,013
   1         host_clk   410              11,017
   2 to 14   core_clk   1,302 each       11,087 to 57,015
   15        core_clk   1,303            34,944
   ========= ========== ================ =================

The chains hold 19,042 flops in all (release 2.1: 18,986). A load or
unload takes 1,303 scan_clk pulses, the length of chain 15.

13.5 Power and IR drop
----------------------

Release 3.0's figures below are those of run 20 (``make signoff
SIGNOFF_FLAGS=--record``), whose layout the release run rebuilds. The power
is the sign-off's at the workload, at the typical corner.

.. table:: Power and IR drop of release 3.0

   ================================== ================ ================ ================
   Figure                             100 MHz          90 MHz           Release 2.1
   ================================== ================ ================ ================
   power, workload                    90.12 mW         81.51 mW         82.86 mW
   clock tree share of it             35.14 mW         31.80 mW         32.99 mW
   energy per range cell              230.9 nJ         232.0 nJ         235.8 nJ
   IR drop, VDD and VSS worst         0.245%           0.220%           0.239%
   ================================== ================ ================ ================

The 90 mW bound of the specification holds at 90 MHz, and ``make signoff``
fails above it (``power-breakdown`` with POWER_LIMIT_MW=90). At 100 MHz the
block takes 90.12 mW, 7.3 mW more than release 2.1, and 2% less energy per
range cell; the four lanes take 30.5 mW and the clock trees 35.1 mW. At
90 MHz the layout takes 1.35 mW less than release 2.1, with 27,000 um2 less
cell area, most of it the tie-net buffers and guard drivers that it no
longer has.

14 Release 3.1
==============

Release 3.1 is release 3.0's netlist and constraints on a new macro plan,
with fill. Its figures come from the release run of commit 6971227 (run
record 21).

14.1 Abstract and constraints
-----------------------------

``make check-abstract`` against release 3.0's views, rebuilt from c5f1329,
finds every constraint of the three modes equal but the mean-arrival
reference registers, which name another register on the new tree. It finds
two differences in the abstract, so release 3.1 is not yet the planned
drop-in. The 43 north pins (clocks, resets, status, scan_mode, scan_en and
the scan data groups) stand 19.68 um east of release 3.0's, in the same
order, gaps and layers, since the pin script centres the group on the
logic column, which the element buffers' 40 um move to the east narrowed.
One VSS TopMetal1 strap, at x 740.16 um, runs from 18.68 to 2090.56 um in
place of 18.27 to 2090.97 um, since its ends now lie over an element
buffer's keep-out rather than on the rails of the first and last rows. The
other 28 VSS and all VDD straps keep their shapes.

14.2 Timing models
------------------

The nine timing models keep release 3.0's pins and arcs, 177 in func and
188 in shift and capture, and every arc moved with the new layout. The
largest moves at the slow corner fall on the west stream: fe_clk's minimum
period arc from 12.491 to 7.716 ns, fe_tdata[13]'s setup arc from 9.257 to
5.791 ns, as the element buffers' write logic now sits beside the fe pins.
In shift and capture core_rst_n's setup arc against scan_clk grows from
1.527 to 4.514 ns, still within its 40 ns period. Pin capacitances change by
at most 0.002 pF (host_tdata[15]). The report of ``make check-abstract``
lists every arc's move.

The view check (``make check-handoff``) holds the models to the sign-off
run and passes on 599 of 605 items. fe_tready's output arc reads 0.134 to
0.231 ns earlier than the sign-off run at the slow and typical corners in
every mode, over the check's tolerance of 0.11 to 0.15 ns. The hand-off
SPEF holds 8.7% more capacitance than the sign-off's (2.9% on release 3.0),
which suggests that the view writer's extraction reads part of the fill.

14.3 Power
----------

Release 3.1's latest clock sinks at the slow corner were 2.318 ns on
core_clk and 2.431 ns on scan_clk (run record 21). The workload takes 91.26 mW at 100 MHz (233.8 nJ a range cell) and 82.54 mW at
90 MHz (234.9 nJ), 1.1 and 1.0 mW more than release 3.0, most of it in the
clock network (36.17 against 35.14 mW at 100 MHz). The IR drop is 0.277% at
100 MHz and 0.249% at 90 MHz, with TopMetal2 straps every 100 um.

15 Release 3.2
==============

After a host reset, the first frame whose header follows the cut trailers
holds none of the cut frame's words (interface, section 5.1). Release 3.1
could send two or four of them at the head of that frame after a host reset
of four host_clk cycles that came while the core wrote a transmitter-3
ping's pixels, with the frame's own last pixels lost, a full pixel count
and no cut flag, so the host could not tell it. The figures below come from the
release run of commit 6d44bfd (run record 22).

15.1 Abstract and views
-----------------------

``make check-abstract`` against release 3.0's views finds the same two
differences as on release 3.1 (section 14.1), the 43 north pins 19.68 um east
and the VSS strap at x 740.16 um, and every constraint of the three modes
equal but the three listed mean-arrival reference registers. The footprint,
the other pins, the layers and the other supply straps are release 3.1's.
The timing models keep their pins and arcs, and their values move with the
new netlist and layout. The view check (``make check-handoff``) passes on
605 of 605 items: fe_tready's output arc now lies 0.085 ns from the sign-off
run at the slow corner, within the tolerance of 0.148 ns, and the largest
difference of any arc is 0.100 ns. The hand-off SPEF of the slow corner still
holds 8.8% more capacitance than the sign-off extraction's.

15.2 Power
----------

The workload takes 90.51 mW at 100 MHz (231.8 nJ a range cell) and 81.86 mW
at 90 MHz (233.0 nJ), 0.8 and 0.7 mW less than release 3.1, of which the
clock network takes 35.94 mW at 100 MHz. The IR drop is 0.284% at 100 MHz
and 0.255% at 90 MHz, with TopMetal2 straps every 100 um. The clock
insertion of the release layout is given in section 3.2.
