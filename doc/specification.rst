.. ============================================================================
.. specification.rst: Bayard-BF units, clocking, floorplan and budgets
.. ============================================================================

===========================
Bayard-BF specification
===========================

Bayard-BF is one hardened level, ``bayard_bf``, implemented flat in IHP SG13G2
with ten SRAM macros. Data flows from west to east. The front-end stream
enters at fe_clk, a parser writes sample frames into four element buffers and
passes ping headers and geometry to the core through a control FIFO. In the
core, a window of the last eight samples of every element feeds the beam
lanes, and the lanes deliver beam sums to four accumulator banks, which
read-modify-write the frame image. On the last ping of a frame the banks emit
the finished pixels into an output FIFO, which is read at host_clk and drives
the east stream. What is seen at the ports is given in the interface
document (Bayard-BF interface).

1 Units
=======

The units, their clock domains and their instance names are listed below.
Instance names are fixed, since the floorplan and the constraints find cells
through them.

.. table:: Units

   ======================= ============== ========== ======================================================
   Instance                Module         Domain     Function
   ======================= ============== ========== ======================================================
   u_clock_reset           clock_reset    all        scan clock muxes, root clock gate, reset synchronizers
   u_idle_control          idle_control   core (on)  clock-gate enable, wake synchronizer
   u_fe_parser             fe_parser      fe         packet decode, element-buffer and control writes
   u_control_fifo          control_fifo   fe, core   16 entries of 19 bits in flops, Gray pointers
   u_element_buffer        element_buffer fe, core   four 2P macros as a 64-frame ring
   u_core                  beam_core      core       geometry, sequencer, window, lanes, banks
   u_core.u_geometry       geometry       core       shadow and active tables
   u_core.u_sequencer      sequencer      core       ping and frame state, rounds, credits, flags
   u_core.u_window         window         core       8-tap window, staging frame, element select
   u_core.u_element_terms  element_terms  core       shared receive-distance terms of one element
   u_core.u_tx_distance    tx_distance    core       transmit distance for each cell and beam
   u_core.g_lane[i].u_lane beam_lane      core       one beam lane
   u_core.u_bank_k         accum_bank     core       read-modify-write of one image bank (k = 0 to 3)
   u_output_fifo           output_fifo    core, host two 2P macros as 512 x 64, descriptor FIFO
   u_host_port             host_port      host       header, pixels, trailer, skid buffer
   ======================= ============== ========== ======================================================

The macros sit behind two wrappers, ``sram_1p_2048x64`` and
``sram_2p_512x32``, each of which holds the kit's macro as ``u_macro``, ties
the BIST inputs low and A_DLY and B_DLY high. The macro instances are
``u_core.u_bank_k.u_mem.u_macro`` (RM_IHPSG13_1P_2048x64_c2_bm_bist),
``u_element_buffer.u_mem_m.u_macro`` (m = 0 to 3) and
``u_output_fifo.u_mem_lo.u_macro`` and ``u_output_fifo.u_mem_hi.u_macro``
(RM_IHPSG13_2P_512x32_c2_bm_bist).

2 Core pipeline
===============

2.1 Jobs and rounds
-------------------

A job is one beam of one range cell, the sum over 32 elements, one element a
cycle in one lane. The ``LANES`` lanes run in lockstep in rounds of 32 cycles,
all on the same element in the same cycle, so one shared select broadcasts
that element's eight taps to every lane. Round j of a cell covers beams
``j LANES`` to ``j LANES + LANES - 1`` (lane i takes beam ``j LANES + i``), and
a cell takes ``32 / LANES`` rounds. Rounds follow each other with no gap while
the window holds the cell's frames.

2.2 Operand and tap timing
--------------------------

The delay stages run ahead of the sample stages. In the cycle in which the
sequencer issues element e of a job, element_terms takes ``n = S + r`` and
``rx_pos[e]``. ``ELEMENT_TERMS_DELAY`` cycles later its terms enter every lane
with the lane's beam sine and transmit distance, the apodization weight
``apod[t][e]``, ``phase_step`` and ``out_shift``. ``LANE_TAP_DELAY`` cycles after
that, the eight taps of element e enter the lanes from the window's two-stage
select. The beam sum leaves ``LANE_SUM_DELAY`` cycles after element 31's
operands entered. The three delays are constants of the package
``bayard_pkg``.

The window shifts at the edge at which the select's first register captures
element 31 of the cell's last round, so the next cycle selects element 0 of
the next cell from the shifted window. The next cell's first round starts
only when its newest frame is in the staging register.

2.3 Lane interface
------------------

Each lane has the ports below. All are sampled at the rising edge of the
gated core clock.

.. table:: beam_lane ports

   ============== ===== ========== ============================================================
   Port           Dir   Width      Meaning
   ============== ===== ========== ============================================================
   scan_en        in    1          test enable of the lane's register group gates
   job_valid      in    1          operands of one element of a job
   job_first      in    1          element 0 of the job
   job_last       in    1          element 31 of the job
   a_term         in    33         ``rq*rq + x*x``, unsigned
   b_term         in    32         ``rq*x``, signed
   n_q            in    17         ``16 n``
   beam_sin       in    16         ``beam_sin[b]`` of the lane's beam, signed
   tx_dist        in    17         ``dist(tx_pos[t])`` of the cell and beam
   phase_step     in    16         active table
   apod           in    8          ``apod[t][e]``
   out_shift      in    5          active table
   taps           in    192        tap j at bits ``24 j + 23 : 24 j`` as {Q[11:0], I[11:0]}
   sum_valid      out   1          beam sum of a finished job
   sum_i, sum_q   out   16         saturated sums, signed
   sum_clipped    out   1          a contribution of the job was clipped
   ============== ===== ========== ============================================================

element_terms takes a valid bit, n (13 bits), rx_pos (16 bits) and a sideband
of ``SIDE_BITS`` and returns a_term, b_term and the sideband after
``ELEMENT_TERMS_DELAY`` cycles. tx_distance takes a valid bit, n, a position,
a beam sine and a sideband and returns the distance (17 bits) and the sideband
after ``TX_DISTANCE_DELAY`` cycles. It computes the transmit distances of the
next round's beams while the current round runs.

2.4 Banks and emission
----------------------

Each bank holds the pixel pair of beams 2k' and 2k'+1 of one range cell in a
64-bit word {Q1, I1, Q0, I0}. The bank is ``beam[2:1]`` and the address
``{beam[4:3], cell[8:0]}``. The two sums of a pair leave the lanes in the same
cycle and are merged into one update. On transmitter 0 the pair is written
without a read. On transmitters 1 and 2 it is read, added with saturation and
written back. On transmitter 3 it is read, added and emitted, with no write.
The timeline from the cycle in which the sums are registered and paired
(cycle 0) is given in the table below.

.. table:: Bank timeline

   ====== ==========================================================
   Edge   Event
   ====== ==========================================================
   0      pair and address registered
   1      macro samples the read
   2      macro idle (no read or write of the bank)
   3      read data captured in ``u_stored``
   4      16-bit saturating add and select registered in ``u_result``
   5      word written (transmitters 0 to 2), or bank 0's word into the
          output FIFO (transmitter 3)
   ====== ==========================================================

The macro's clock-to-output (9.0 ns, 9.45 ns derated) does not fit in the
10 ns core cycle, so the read is a two-cycle multicycle path from the macro
to ``u_core.u_bank_k.u_stored`` in functional mode. Assertions in
``accum_bank`` check in every simulation run that the capture register loads
exactly two cycles after each read and at no other time, and that the macro
is neither read nor written at the edge between. The pixels of the full
testbench cannot show a capture at the wrong edge, because the kit's macro
model updates its output at the access edge and holds it through writes.
These assertions catch it there, and the bank's unit bench catches it by its
words (section 9).

Bank k's emitted word enters the output FIFO at edge 5 + k from a small
emission register, so the words of one round enter in beam order. The write
at edge 5 is within the seven cycles that the requirements allow. Each word
is touched once a ping and rounds are 32 cycles apart, so no two updates of
one word are in flight. Updates of one bank must also be at least five
cycles apart, so that the pair register holds until the add and the next
read cannot meet the previous write.

The sequencer starts a round of a transmitter-3 ping only when the output FIFO
has room for every word in flight, counting the emission register, and starts
a transmitter-3 ping only with two descriptor entries free. A round's words
count from the start of the round until they leave the emission register, so
the count follows the bank's depth without a constant of its own.

A host flush that cuts a frame stops new sums at the end of its first cycle,
but sums already accepted still leave the emission register up to eight
cycles after the flush began, which can be after a four-cycle host reset's
flush has ended. The emission unit therefore drops every word of that frame
from the flush's first cycle until the cut ping has drained, with the banks
and the emission register idle.

3 Crossings
===========

All crossings are Gray-coded pointers through two-flop synchronizers, the
wake toggle, reset flags, and FIFO words qualified by those pointers. Each
crossing FIFO is emptied when either of its domains is reset, as follows. A
reset of domain A sets a flag in domain B asynchronously. The flag passes a
two-flop synchronizer on B's clock, B then empties its side of the FIFO
synchronously, holding its copies of A's pointer cleared for at least three
cycles, and clears the flag. A's side stays closed after its reset until B's
acknowledgement has passed a synchronizer on A's clock. A reset is thus never
missed while the other clock is stopped, and no running domain sees a pointer
change asynchronously.

.. table:: Crossing FIFOs

   ============== =========== =========== =============================================
   FIFO           Write       Read        Entries
   ============== =========== =========== =============================================
   control        fe_clk      core_clk    16 of 19 bits, flops
   element buffer fe_clk      core_clk    64 frames in four 512 x 32 macros
   output         core_clk    host_clk    512 words of 64 bits in two macros
   descriptor     core_clk    host_clk    4 of 33 bits, flops
   ============== =========== =========== =============================================

4 Clocks and resets
===================

Each functional clock passes a clock mux (``clock_mux``, one sg13g2_mux2_2)
that selects scan_clk when scan_mode is high: ``u_clock_reset.u_core_mux``,
``u_fe_mux`` and ``u_host_mux``. core_clk then passes one integrated clock
gate with test enable (``clock_gate``, one sg13g2_slgcp_1,
``u_clock_reset.u_core_gate``) whose test enable is scan_mode. The gate
control, the core reset synchronizer and every synchronizer into core_clk sit
ahead of the gate. The gate opens on a ping header (a toggle from the parser,
synchronized) or on any pending control entry, frame or buffer emptying, and
closes after eight cycles in which the core is idle and nothing is pending.

Each domain has a two-flop reset synchronizer (``reset_sync``), asserted
asynchronously and released on its own clock. In both test modes (shift
and capture, section 4.2) the synchronizers are bypassed, so each reset pin
drives its flops directly.

4.1 Register group clock gates
------------------------------

Registers that load rarely take their clock through integrated clock gates
(``clock_gate``) rather than through a hold multiplexer. The RTL has one gate
for each enable: ``gated_register`` holds one gate and the register behind
it, the window taps share one gate on shift, and the active geometry tables
share one gate on copy. The floorplan stage splits each of these 258 gates
into copies that drive at most four flops, 3,060 in all, since the kit's
gates come in drive 1 only and a larger leaf passes the 150 ps clock slew
limit at the typical corner. Each register word is split evenly between
copies of its own, in bit order. Each gate's enable is exactly the condition
under which the register loaded in release 1.0, and its test enable is
scan_en. In shift mode every gate is therefore open, so scan_clk reaches
every flop, and in capture each gate follows its functional enable, which
stays testable as the multiplexer selects were. The gated groups are listed
below, with the share of core cycles in which they load during the workload
run.

.. table:: Gated register groups

   ============================== ====== ===== ====== ====================================== ===============
   Group                          Flops  RTL   Layout Enable                                 Loads
                                         gates gates
   ============================== ====== ===== ====== ====================================== ===============
   window rows (u_window)         6,144  1     1,536  shift                                  1 in 253 cycles
   staging frame (u_window)       768    32    192    stage_write, stage_index of the        1 in 253 cycles
                                                      element                                each element
   geometry shadow tables         2,150  199   538    beat_write, beat_index of the entry    once a geometry
                                                                                             packet
   geometry active tables         2,150  1     538    copy and shadow_valid                  once a geometry
                                                                                             packet
   bank pair and result (4 banks) 512    8     128    update; valid_stage[2]                 1 in 64 cycles
   lane entry offset and sums     208    8     56     job_valid and job_first; finished_q    1 in 32 cycles
   next and lane distances, beam  200    8     56     tx_result and the lane;                1 in 32 cycles
   sines (u_core)                                     lane_switch
   emission word                  64     1     16     any bank word loads                    1 in 64 cycles
   total                          12,196 258   3,060
   ============================== ====== ===== ====== ====================================== ===============

A gate in the RTL for every four flops ran the testbench in Verilator about
30 times slower than release 1.0, since Verilator evaluates every gate latch
and every gated clock's trigger at each event of the bench (the accept run
took 21.1 s against 0.69 s, 88% of it in those latches and triggers). With
one gate per enable it takes 1.3 s, and the twelve runs take 49 s in all
against 726 s.

The gates are placed as one cluster with their flops, stand at the centre of
those flops and are sinks of the core_clk tree, which balances through them
(Bayard-BF clocks and resets, section 1). The larger registers that hold
through a multiplexer or an enable but stay ungated are listed below with
the reason.

.. table:: Held registers left ungated

   ================================= ====== ===================================================
   Register                          Flops  Reason
   ================================= ====== ===================================================
   geometry out_shift, shadow and    5 + 5  five flops each, below the eight from which this
   active                                   release gates a register; two gates would save
                                            about 0.03 mW
   lane offset_hold_q (4 lanes)      76     loads through the offset multiplexer, whose output
                                            the lane uses in the same cycle, with no enable
   sequencer frame_number and        16 +   reset asynchronously by the core reset, which
   header_frame                      16     gated_register does not have
   control FIFO words (fe_clk)       304    the fe_clk and host_clk trees were kept as in
                                            release 1.0; under 1 mW of clock pins
   host port slots, descriptor and   128 +  as above
   skid registers (host_clk)         33 +
                                     32
   output FIFO descriptors           132    load once a frame and would save about 0.4 mW;
                                            left as plain crossing storage, which the
                                            crossing check lists by register name
   ================================= ====== ===================================================

4.2 Test modes
--------------

The block has two test modes, selected by the pins listed below. scan_mode
is held for a whole test. In both modes scan_clk clocks every flop, gate and
macro through the three clock muxes, the root gate is open, and each reset
pin drives its flops directly.

.. table:: Test modes

   ======= ========= ======= ====================================================
   Mode    scan_mode scan_en Action of one scan_clk pulse
   ======= ========= ======= ====================================================
   shift   1         1       every scan flop takes its scan input, every group
                             gate is open
   capture 1         0       every scan flop takes its functional input, each
                             group gate follows its functional enable
   ======= ========= ======= ====================================================

Both modes are constrained at a scan_clk period of 40 ns with the same port
budgets, and signed off at every corner. The capture procedure and the
sources of unknown values are given in the integration notes (Bayard-BF
integration notes, section 8).

5 Core boundary
===============

beam_core runs on the gated core clock and is reset by the synchronized core
reset. Its ports towards the crossing FIFOs and the idle control are listed
below. The FIFOs' pointer synchronizers sit ahead of the clock gate, so their
outputs (valid, free counts, flush) can change while the gate is closed, and
the core sees them at its next gated edge.

.. table:: beam_core ports

   =============== ===== ======= ===================================================================
   Port            Dir   Width   Meaning
   =============== ===== ======= ===================================================================
   clk             in    1       gated core clock
   rst_n           in    1       core reset, asserted asynchronously, released on clk
   scan_en         in    1       test enable of the register group gates (section 4.1)
   ctl_valid       in    1       the control FIFO's head entry is valid
   ctl_entry       in    19      head entry, ``control_entry_t``
   ctl_pop         out   1       removes the head entry at this edge
   eb_valid        in    1       the element buffer's head slot holds a complete frame
   eb_head_slot    in    6       the head slot
   eb_read         out   1       read of all four element-buffer macros at this edge
   eb_read_addr    out   9       ``{element[2:0], slot[5:0]}``
   eb_read_data    in    4 x 32  words of macros 0 to 3, registered at the edge after the read
   eb_pop          out   1       frees the head slot at this edge
   fe_flush        in    1       high while an fe reset empties the element buffer and control FIFO
   of_free         in    10      free words of the output FIFO, never more than the truth
   of_write        out   1       writes of_data into the output FIFO at this edge
   of_data         out   64      {Q1, I1, Q0, I0}
   desc_free       in    3       free descriptor entries, never more than the truth
   desc_write      out   1       writes desc_data at this edge
   desc_data       out   33      ``{is_trailer, beat[31:0]}``
   host_flush      in    1       high while a host reset empties the output and descriptor FIFOs
   busy            out   1       low only when nothing is in flight and the core waits for input
   =============== ===== ======= ===================================================================

While fe_flush or host_flush is high the corresponding valid and free inputs
are low. An element word (``element_word_t``) holds the ping number of its
frame in every word, and the core reads it from the first word of each frame.
A control entry with is_header, first and last all set is a drop notice. The
first entry of a header holds the ping number in bits 9:8 and the transmitter
in bits 1:0, and the second entry the frame number.

Element-buffer read data is used two cycles after ``eb_read``, and a pop shows
in ``eb_valid`` in the next cycle. The core takes the ping number from bits
25:24 of macro 0's word. It takes a header only when no frame is waiting, or
when the waiting frame has been read and belongs to a later ping, because the
2-bit ping number would otherwise let a stale frame of a dropped ping pass as
a frame of the next ping. While a ping runs, the header of the next ping at
the head of the control FIFO, with no frame in the element buffer for three
cycles, ends the ping: its missing frames are padded with zeros and the short
flag is set. The three cycles cover the element buffer's own synchronizer,
which can show a frame one cycle after the header. Three empty pings in a row
while the core is behind cannot be told from stale frames with a 2-bit
number, and are not supported.

A geometry packet of its type code alone is passed to the core as a geometry
entry with both marks, so the core's length check discards the shadow set and
sets the dropped flag once.

6 Front end and host port
=========================

The parser numbers pings at the last beat of each legal header, and the
header's first control entry carries the new number. It writes the two header
entries on two consecutive fe_clk edges and holds fe_tready low for the edge
between them, because a Gray pointer may move by one a cycle. A drop notice is
written at the beat that carries fe_tlast of the dropped packet. The wake
toggle flips at the last beat of every legal header, with its first control
entry, so the core can take the header within a few cycles of the gate
opening however the front end paces the header's beats. When a flush holds
the parser, a packet in progress is discarded to its last beat, and a
parser at a packet boundary takes the next beat as a type beat.

fe_tready is cleared asynchronously by either domain's synchronized reset and
stays low until the fe side of both buffers has been emptied. For the next
beat, the control FIFO must have two free entries when that beat can be a
header's last beat and one otherwise, and the element buffer must have a free
slot when it can be a sample beat. A beat at the edge at which a core reset
asserts may or may not be taken, and its effect is emptied with the buffer
either way.

The host port reads the descriptor FIFO and the output FIFO through a
two-stage read pipeline with two 64-bit word slots, and sends 197 beats in 200
host cycles when the FIFO holds data. It passes a trailer with no open frame
unchanged. On a core reset it sends the beat on offer and the one in its skid
register, then a trailer with the cut flag whose pixel count includes them.

7 Size
======

``LANES`` is set from the cell counts of the first synthesis. At eight lanes
the block gave 165,588 synthesized cells and 184,473 as placed, 1.8 times the
planned 101,000, because a lane alone takes about 12,500 cells and the window
and geometry tables, whose registers then all had a hold multiplexer, took
29,400 and 15,000. The plan's rule is to take the accepted value that brings the
placed count nearest the planned size. Four lanes do so and still form 351,562
range cells per second, 40% above the 250,000 that the front end sends, which
leaves the margin to catch up after a clock restart. The RTL is frozen at four
lanes, and eight stay an accepted build.

The counts at ``LANES = 4`` are listed below, taken with every register kept
and before any layout step. The layout adds the scan swap, the clock trees,
hold and repair buffers, tie cells and antenna diodes, 19,200 cells or 17%,
so the block was 134,583 cells as placed (run 11, release 1.0).

Release 1.1 loads the rarely loaded registers through clock gates in place
of their hold multiplexers (section 4.1). That removes about 12,200
multiplexers and most of the buffers that fanned out their selects, and adds
3,060 gates. Synthesis then gives 91,263 cells and 1,682,152 um2, and the
block is 110,104 cells as placed (run 14). The planned size follows these
counts. Both netlists are listed below.

.. table:: Cells by unit at LANES = 4, releases 1.0 and 1.1 (synthesis)

   ======================== ========= ========= ======== ========= =========
   Unit                     Cells 1.0 Cells 1.1 Flops    Area 1.0  Area 1.1
                                                         um2       um2
   ======================== ========= ========= ======== ========= =========
   u_core.g_lane[i], each   12,207    12,085    828      148,108   147,385
   u_core.u_window          29,379    15,665    7,874    576,545   500,303
   u_core.u_geometry        15,013    6,336     4,322    299,624   251,775
   u_core.u_tx_distance     6,763     6,696     624      89,901    88,225
   u_core.u_element_terms   3,376     3,272     199      41,334    40,191
   u_core.u_bank_k, total   3,487     3,001     988      71,637    69,547
   u_core (sequencer,       3,455     2,823     504      53,327    48,709
   emission, distances)
   periphery                5,177     5,140     1,225    94,263    93,863
   total                    115,478   91,273    19,059   1,819,066 1,682,152
   ======================== ========= ========= ======== ========= =========

The 1.1 counts are those of the synthesis report by unit, which ``make
synth`` prints, with the ten macros among the periphery and bank cells. The
sign-off command counts 91,263 cells in the same netlist, without the
macros.

Release 1.2 has one gate for each enable in the RTL and splits the gates at
the floorplan (section 4.1). Synthesis then gives 87,646 cells and
1,588,999 um2 by the same report (87,636 by the sign-off command), the
window 13,506 cells (15,665 in release 1.1) and the geometry tables 5,267
(6,336), since fewer gates need fewer enable buffers. The split adds the
2,802 gate copies back, and the block is 110,606 cells as placed (run 15).

Release 1.3 keeps release 1.2's RTL and netlist and adds 90 groups of spare
cells, 1,170 cells and 14,370 um2, for a later metal-only fix (Bayard-BF
integration notes, section 12). With them, and with the hold buffers of the
scan modes, the block is 112,453 cells as placed (run 16), 78.1% of the core
with the macros.

Release 2.0 keeps release 1.3's netlist on its own outline (section 8). Its
spare grid holds 80 groups (1,040 cells) on the smaller core, its reset net
guard sizes 3,689 drivers and adds 4 buffers, and hold repair adds 1,962
buffers against release 1.3's 2,607, so the block is 111,068 cells as placed
(run 17), 84.2% of the core with the macros.

8 Floorplan
===========

The macros sit at the edges with their pin edges facing logic, and the logic
runs west to east between them, as listed below. The kit's macros have
every pin on the bottom edge in R0, so R0 faces south and MX faces north.

.. table:: Macro placement (release 3.1)

   ============================== =========== ============================================
   Macro                          Orientation Place
   ============================== =========== ============================================
   u_element_buffer.u_mem_3       R0          north-west, pins toward the back of u_mem_2
   u_element_buffer.u_mem_2       R0          below u_mem_3, pins toward the core band
   u_element_buffer.u_mem_1       MX          above u_mem_0, pins toward the core band
   u_element_buffer.u_mem_0       MX          south-west, pins toward the back of u_mem_1
   u_core.u_bank_2, u_bank_3      R0          north edge of the east half, facing south
   u_core.u_bank_0, u_bank_1      MX          south edge of the east half, facing north
   u_output_fifo.u_mem_hi         R0          east edge, above the host channel
   u_output_fifo.u_mem_lo         MX          east edge, below the host channel
   ============================== =========== ============================================

Up to release 3.0 element buffers 2 and 1 faced 3 and 0 across their
channels, so each channel held two pin edges, and the nets of the logic
placed there passed the macros in the 20 um die margin (run 20: 15 gcell
edges over capacity). From release 3.1 each channel beside an element buffer
holds one pin edge, and the element buffers stand 40 um east of the core's
west edge (eb_cut), so that the cut west of them is 60 um wide with the die
margin and free of cells. The output FIFO pair keeps its orientation and its
channel, since its strips toward the outer banks hold those banks' capture
flops at the 10-row minimum, and stands 40 um west of the core's east edge
(fifo_cut) for the nets that pass it there.

The fe pins sit on the west edge between the element-buffer pairs at
mid-height, where the parser is, the host pins on the east edge at the mouth
of the output-FIFO channel, and clocks, resets and test ports on the north
edge in the middle of the centre column, with the four clock pins together.
The floorplan script places each pin group by query from the placed macros,
in the order, layers and shapes of release 1.3, and the scan data groups
keep release 1.3's distances from the clock group. The floorplan check
holds the centre of the fe, host and north clock groups within two routing
tracks of these anchors, and the whole north side inside the centre column.
Each side's pins thus keep release 1.3's gaps and differ from it by one
common shift along the side. Macros sit on the row
grid, inside the rows, and the macro placer aligns their x origins with the
routing tracks.

Each macro keeps a 40 um halo, with one exception. The pinless edge of each
output-FIFO macro faces the pin edge of an outer bank across a strip of
about 90 um that holds that bank's DOUT capture flops, its address and clock
logic. With 40 um on both sides of the strip it would keep two to four rows,
so that FIFO edge keeps 10 um. The floorplan script cuts the rows at each
macro's keep-out itself, since the placer's own row cut takes one halo for
every macro, and each FIFO macro is snapped to the row grid toward the
channel between the two, so that each strip keeps 10 rows.

Release 2.0 had its own outline, derived from the synthesized netlist.
Starting utilization is the synthesized standard-cell area, before the gate
split, the scan flops and the spares, over the core less the macros and
their keep-outs clipped to the core. For each core height in whole rows the
floorplan script takes the width in whole sites nearest 62%, and of these
the outline whose die is nearest 1.40:1 without passing it. Above about
1.42:1 the strips between the output FIFO and the banks would close. The
outline is then a setting, and the floorplan stage stops if it leaves 62%
by more than half a point or differs from the derived die by more than one
database unit. The floorplan check derives the outline again from the
synthesized netlist and holds the layout's die and core to it. The
derivation is listed below (floorplan report of run 17).

.. table:: Outline of release 2.0

   ============================================== ==================================
   Figure                                         Value
   ============================================== ==================================
   synthesized standard-cell area                 1,589,511 um2
   starting utilization                           62%
   free core needed                               2,563,727 um2
   macros and their keep-outs, clipped to core    3,459,706 um2
   core, 548 rows by 6,058 sites                  2907.84 x 2071.44 um
   die, with 20.16 um and 18.9 um margins         2948.16 x 2109.24 um, 6,218,366 um2
   aspect of the die                              1.398
   starting utilization as built                  62.00%
   with the 2,802 gate copies                     65.37%
   ============================================== ==================================

The scan flops, the spares and the placement's buffers and tie cells then
fill about 80% of the free core after the place stage, and the finished
layout about 86% (run 17). Release 1.3's outline, 3043.2 x 2184.8 um
(6.649 mm2), was fixed at the RTL freeze of release 1.0 and gave its smaller
netlist 54.0%; it stays buildable from release 1.3's commit.

The middle band between the bank rows is 817 um high and holds the output
FIFO pair with its 196 um channel, the strips of 10 rows toward the outer
banks, the bank logic and part of the lanes. The centre column between the
element buffers and the inner banks is 573 um wide and holds the window,
geometry tables and the rest of the lanes. The element-buffer channels hold
the parser side of each pair. Signals route on Metal1 to Metal5, the block's
supply pins are vertical TopMetal1 straps, and TopMetal2 stays empty.

The die is 6.22 mm2, above the 5.9 mm2 that the requirements estimate from
1.8 mm2 of cells. The two-port macros are 0.151 mm2 each rather than 0.12
(0.19 mm2 more), and the keep-outs take about 0.58 mm2 of the core. The
40 um halos stay, since 40 um channels between stacked macros of this kit
are known to fail global routing.

Release 3.0 keeps release 2.0's outline, macro plan, pins, supply pins and
spare grid, so the die is a setting again. The floorplan stage no longer
derives it and only reports the starting utilization of the netlist on it,
62.19% for release 3.0's synthesized netlist, and the floorplan check holds
the die to the setting. Release 3.1 keeps the same die, pins, supply pins,
banks and spare grid. Its two cuts take 66,063 um2 more of the core, so the
same netlist starts at 63.84%.

Each signal port but the three functional clocks, which enter their clock
multiplexers, has one buffer (sg13g2_buf_4) as the only cell on its net. The
place stage fixes it in the free row span nearest the pin before the first
placement, so that a port's capacitance in the timing models is that
buffer's pin and a long wire lies on the logic's side. The scan chain ends
take these buffers. Each port buffer's pin must lie within 50 um of its port
pin, along x plus y.

Each tied input is held by a tie cell of its own group: at most 8 inputs
whose pins lie within 25 um of the group's first pin, along x plus y, with
the tie cell at their centre. Tied macro pins share tie cells in the same
way along their pin edge, each tie cell 2 um beyond the edge's keep-out, so
the pin-access band in front of the edge holds no cell. The place stage
makes the groups after the first placement, after repair and after legal
placement, and any buffer or inverter that a tie cell drives gives way to a
tie cell, so no tie net carries a buffer. The tie nets and tie cells are
then fixed, and an input that legalization, the trees or repair move more
than 25 um from its tie cell is moved to a nearer tie cell with room, or
gets one of its own, in the place, tree and route stages. The floorplan
check holds every tie cell within 50 um of the standard-cell inputs it holds.

Placement spreads the cells with one site of padding on each side in
global placement only. Legal placement runs without padding, since with it
the finished layout would ask for about 102% of the rows, and each
legalization reports the rows' occupancy with and without padding.

8.1 Pin edges and cuts
----------------------

Each two-port macro has 376 signal pins and each bank 352, all on Metal2
along the pin edge. The wrapper ties most of them (BIST, masks, the unused
port's data and enables, constant data bits), as listed below for the
placed layout of release 3.1 (``make plan-tracks``). Tied pins share one tie
cell for up to 8 pins within 25 um.

.. table:: Pin edges of the macros

   ======================== ======= ============ ============ ========== ==========
   Macro                    Pins    Tied pins    Tie cells    Live pins  Faces
   ======================== ======= ============ ============ ========== ==========
   element buffers 2 and 1  376     262          45           114        core band
   element buffers 3 and 0  376     262          45           114        back of 2 or 1
   banks 2 and 0            352     209          51           143        core band
   banks 3 and 1            352     209          51           143        FIFO strip
   output FIFO hi and lo    376     256          44           120        host channel
   ======================== ======= ============ ============ ========== ==========

The nets of the cells in a channel beside an element buffer reach the core
band through the cut west of the column or around the macro's east corner.
The tracks that cross each cut are given below, after the supply grid and
the macros' obstructions, and after the share that global routing holds
back on each layer (Metal2 0.55, Metal3 0.40, Metal4 and Metal5 0.15). The
nets counted are those with pins on both sides of the macro.

.. table:: Tracks across the cuts (placed layout of release 3.1)

   ============================= ======== ================= ================= ========
   Cut                           Width    Usable, Metal2/3  Usable, Metal4/5  Nets
   ============================= ======== ================= ================= ========
   west of element buffer 1      60.1 um  55                105               188
   west of element buffer 2      60.1 um  55                105               90
   east of the FIFO pair         60.4 um  55                106               146
   column at element buffer 1    453.6 um 419               792
   mouth of channel 1/0          199.8 um 274               297               425
   mouth of channel 3/2          203.6 um 279               302               248
   mouth of the FIFO channel     196.0 um 279               330               469
   ============================= ======== ================= ================= ========

The 188 nets that pass element buffer 1 share the west cut (160 tracks) with
the column beside the macro's east corner, so neither is sized for all of
them alone, and the east corner of element buffers 1 and 2 is where global
routing runs tightest.

8.2 Fill
--------

The fill stage, after detailed routing, places filler cells and then
floating metal fill on every layer the block owns, Metal1 to Metal5 and
TopMetal1, in the database, so the DEF and the GDS hold it. TopMetal2 is the
SoC's and gets none. Activ has no layer in the technology view, so Activ
fill is drawn in the GDS merge, in the top cell, outside every instance by
2 um, which leaves it in the keep-outs and the die margin. The fill rules
are the project's, from the kit's, and are listed below.

.. table:: Fill rules

   ================= ================= ============ ============= ============ ===================
   Layer             Tiles (um)        Tile space   To metal      To outline   Where
   ================= ================= ============ ============= ============ ===================
   Metal1            5x2, 2x1, 1x1     0.5 um       0.45 um       0.5 um       off the rows
   Metal2 to Metal4  5x2, 2x1, 1x1     0.5 um       0.45 um       0.5 um       off the macros
   Metal5            2x5               1.2 um       1.0 um        0.5 um       everywhere
   TopMetal1         5x5               3.05 um      3.05 um       3.05 um      everywhere
   Activ             3.4x3.4           1.6 um       2 um from     2 um         keep-outs and the
                                                    any instance               die margin
   ================= ================= ============ ============= ============ ===================

The kit's least spaces are 0.42 um from metal fill to metal and between
fill tiles on Metal1 to Metal5, and 3.0 um on TopMetal1. Every space above
stays over them by at least six 5 nm grid steps, because a space at the
minimum itself breaks the rule at random after rounding. The spaces to the
outline keep the kit's fill-to-metal space from any wire that the SoC brings
to the block's edge. Metal1 fill stays off the rows, which the cells and
filler cells hold from end to end, and Metal1 to Metal4 fill stays 1 um off
the macros, whose views block those layers. Metal5 and TopMetal1 fill covers
the macros, whose views leave those layers free: over the 800 um windows
that are mostly bank and FIFO macro, the grid straps alone give Metal5
about 15% against the kit's window minimum of 25%.

Fill keeps 1.5 um from every clock wire on the same layer, three times its
space to other metal. The hand-off parasitics and timing models do not see
fill, so the tree's insertion and skew are judged without it, and the
wider space keeps the clock wires' added coupling below that of the data
nets (section 8.3). At 2 um the Metal3 window at (800, 800) um reached 24.80%
against the 25% minimum.

8.3 Density and extraction
--------------------------

Release 3.0 had no fill, and the kit's density rules failed on every layer
but GatPoly (Activ 32.83%, Metal1 to Metal5 32.90, 23.74, 27.85, 25.75 and
15.14%, TopMetal1 19.33%). With fill, release 3.1 meets every global and
window rule of the kit but Metal2's (33.51%, six windows from 21.50%) and
TopMetal2's global minimum, which is the SoC's (``make density``, run 21).
Metal2 is drawn at 39 to 40% over the macros but at about 10% over the cell
area, where the cells' pin stubs and the Metal2 wires leave few gaps of the
1.9 um that a 1 um tile and its spaces need.

Each 800 um window's expected Metal5 density, wires, grid and fill, is
given below for the release layout (``scripts/window_density.py``, windows
placed as the kit's rules place them, rows from the top). The script counts
about 2.6 points more Metal5 over the die than the kit's deck (43.18%
against 40.55%), so the deck's windows may read that much lower; the lowest
stays over the 25% minimum either way.

.. table:: Metal5 density in each 800 um window, percent

   ========== ======= ======= ======= ======= ======= ======= =======
   y / x (um) 0       400     800     1200    1600    2000    2148   
   ========== ======= ======= ======= ======= ======= ======= =======
   1309       41.2    37.6    38.9    44.1    45.1    45.5    45.1   
   1200       39.4    36.4    37.5    41.8    43.7    45.1    45.1   
   800        36.6    35.1    34.4    33.6    36.0    39.6    40.6   
   400        36.8    35.4    35.1    34.6    36.7    40.1    41.2   
   0          41.4    38.4    39.1    42.9    44.5    45.8    45.9   
   ========== ======= ======= ======= ======= ======= ======= =======

The sign-off extraction does not see fill: every one of 147 nets sampled on Metal2 to Metal5 kept its
capacitance with fill (``make fill-rc``). A windowed extraction of the
filled GDS puts the worst added capacitance of the worst paths', core_clk
trunk and window tap nets at 1.49 times a net's own with the tiles floating
(1.54 with fill as grounded metal), and the median at 1.11. The core_clk
trunk nets reach 1.36 floating, which is why fill keeps 1.5 um from clock
wires. Timing with every capacitance scaled by these factors is given in
run record 21.

9 Verification
==============

The reference model defines every pixel and flag, and writes the cases that
the testbench reads. The testbench, written from the interface document,
has the twelve runs listed in its own README, including the sustained
workload that gives the throughput figure and the power activity, and the
acceptance run. Unit benches check the lanes against an own arithmetic
reference, the core against the model, and the crossings, parser and host
port. Own checks cover the floorplan and scan targets, clock skew and
insertion per domain, a scan shift through every chain and a four-state
reset simulation.

The bank's unit bench (``tests/unit/bank``) drives one accum_bank through its
ports with random overwrites, adds and emissions, updates five cycles apart
and adds to a word six cycles after its write. Every written and emitted word
is compared with a reference of section 2.4. The bench's macro model shows a
random poison word in the cycle after each access and after every write, and
the stored word only from the second edge after a read. A capture one edge
early or an inverted capture enable therefore fails every seed at both
periods on the words alone, with the assertions off (``make unit-negative``),
while both pass the same bench with the kit's model.

Each acceptance sentence of the requirements is mapped below to the run that
shows it, with the figures of the bench at commit 1489662 (``make bench``,
four lanes). The same runs pass at eight lanes (``make bench-lanes``). The
unit benches' figures are those of ``make unit`` at commit f2d6f32.

.. table:: Acceptance

   =============================================== ======================= ===============================================
   Requirement                                     Run                     Result
   =============================================== ======================= ===============================================
   a run of under 50,000 core cycles               test=accept             46,014 core cycles
   stops fe_clk after every ping                   test=accept             24 stops, one after every ping
   gates core_clk at every idle gap                test=accept             24 of 24 idle gaps gated; gate closed at worst
                                                                           8 cycles after core_busy fell
   the core resumes within 16 cycles of ungating   test=accept,            worst 2 cycles over 241 openings (accept), 6
                                                   test=degenerate         over 181 (degenerate), headers with gaps
                                                                           between their beats included
   stalls host_clk at random                       test=accept             214 host_clk stops
   resets each domain alone at least four times    test=accept             fe 4, core 4, host 4
   frames no reset cuts match the model bit for    every run               every frame not touched by a reset matches;
   bit                                                                     frames touched by a reset are cut or missing
   no sample lost or duplicated                    test=fe_full,           buffers filled at full front-end rate, every
                                                   test=workload           frame matches
   each reset alone, in mid-traffic, and an        test=resets,            fe 6, core 9, host 9 resets, each followed by
   access in the first cycle after it ends         test=core_reset_idle    traffic; the packet after a core reset is taken
   resets at their minimum length, alone and       test=resets, periphery  resets around west and east transfers, all
   together, in each cycle of a transfer, from a   unit benches            three together and in pairs; each side alone
   random start state                                                      in every cycle of a frame transfer; a host
                                                                           reset of four host_clk cycles in every core
                                                                           cycle of a frame's pixel writes, each
                                                                           followed by a frame that matches the model;
                                                                           eight seeds, each from a random start state
   each stream port accepts any legal handshake    test=handshake,         random valid and ready, ready low on alternate
                                                   test=stall              cycles and for 1,000 cycles
   sustained throughput                            test=workload           351,341 range cells/s (goal 350,000)
   =============================================== ======================= ===============================================

Release 3.0's bench runs each configuration at its own core period, taken
from its design file: 10.0 ns for the 100 MHz speed grade (``make bench``)
and 11.111 ns for 90 MHz (``make bench BENCH_DESIGN=design.json``). With
the two-cycle bank read the acceptance run takes 49,435 core cycles at
10.0 ns and 45,845 at 11.111 ns, and the workload forms 390,370 and 351,338
range cells/s against goals of 389,000 and 350,000 (commit 91d0a73). The
case ``header_geometry`` sends a geometry packet 0 to 12 beats behind every
transmitter-0 header, with the core idle and the root gate closed, idle with
the gate open, and busy (``make bench-extra``, tb/README.rst). It passes at
both periods and both lane counts: the sequencer decides a transmitter-0
ping in one core cycle, so no packet is taken while it decides.

10 Release 2.1
==============

10.1 Tables applied
-------------------

Release 2.1 gives header bit 26 the meaning *tables applied* (interface,
section 4.2). The sequencer holds it in one register, cleared by the core
reset, with the next state below, where copy_enable is ``copy &&
shadow_valid``, the enable of the geometry copy gate, and host_flush is the
sequencer's host-reset flush input (the top's core_east_flush).

``tables_applied <= copy_enable | host_flush | (tables_applied & !header_write)``

A copy happens only when a transmitter-0 ping starts, a header is written
only when a transmitter-3 ping starts, and desc_free is 0 while the flush is
high, so a set and a clear never meet in one cycle. desc_data[26] takes the
register on a header and pixel_beats[10] on a trailer, as before, and passes
through the descriptor flops of the output FIFO, which already carry bit 26
for trailers, so no new crossing is made. The change is a patch of the RTL
(``eco/rtl.patch``), which ``make eco-src`` applies to a copy of rtl/ with
the bench, model and cases of release 2.1 (``eco/verification.patch``).

10.2 Metal-only change
----------------------

Release 2.1 is made in metal on release 2.0's routed layout, as on a chip
whose base layers are already made. ``make metal-eco`` first checks that the
base DEF equals run 17's, then joins the new logic to spare cells, routes the
changed nets and writes the DEF, GDS, netlist and SPEF of release 2.1. It
does no sizing or buffering repair. The logic is mapped by hand onto the
spare cell types as listed below, and the groups are picked by query: the
nearest group to the pins that the logic joins whose pins a Via1 can reach
past the wires above them.

.. table:: Spare cells used by release 2.1

   ==================== ================ =============================================
   Cell                 Type             Function
   ==================== ================ =============================================
   spare_35_nor2_0      sg13g2_nor2_1    !(copy_enable | host_flush)
   spare_35_inv_0       sg13g2_inv_1     copy_enable | host_flush
   spare_35_and_or_0    sg13g2_a21o_1    next state, tables_applied & !header_write |
                                         copy_enable | host_flush
   spare_35_mux2_0      sg13g2_mux2_1    scan input: scan_en ? chain bit : next state
   spare_35_flop_0      sg13g2_dfrbp_1   tables_applied, on a core_clk leaf of the
                                         sequencer's tree, reset by the core reset
   spare_36_inv_1       sg13g2_inv_1     header_write from its buffered inverse
   spare_36_and_or_0    sg13g2_a21o_1    desc_data[26] | header_write & tables_applied
   spare_79_buf_0       sg13g2_buf_4     scan_out[15] repeater beside the pin
   ==================== ================ =============================================

Each net that the logic reads keeps its wires and gains a stub from the new
pin to its nearest wire on Metal2 or Metal3. The fan-out limit of eight
binds: header_write already drives eight loads, so the logic reads its
buffered inverse, and the clock, reset, scan_en and copy-enable nets are
chosen with room for one more load. A net that the change splits keeps the
part of its wires that joins the pins it keeps (desc_data[26], the chain bit
ahead of the new flop, scan_out[15] and the tie nets of the spares put to
use), and new nets are routed whole. The routes are made in a scratch layout
that holds every other wire as an obstruction, on Metal1 to Metal3 only,
and spliced into the layout; the stage then compares the result with the
base DEF and stops if any other net or any other section changed.

The new flop is a scan cell of the core_clk chain that holds
u_core.u_geometry.apod[729]: its mux takes the chain's previous bit on A1
and its output drives that flop's scan input, so that chain has 1,299 flops
against 1,298. scan_out[15]'s wire is cut at its Metal2 to Metal3 via beside
the pin. The port buffer keeps the 2.3 mm wire, the repeater joins its end,
and a new 147 um wire runs from the repeater to the pin.

Release 3.0 folds this change into the RTL, the model and the bench, and
is laid out anew (section 11).

11 Release 3.0
==============

Release 3.0 is the block signed off with core_clk at 100 MHz (10.000 ns,
setup uncertainty 0.300 ns), with release 2.1's function in the RTL, on
release 2.0's outline, pins and supply pins. fe_clk, host_clk, scan_clk,
the port budgets and the modes are unchanged. The functional constraints
take the core period from the variable CORE_PERIOD (10.000 ns by default,
for the layout), and the setup uncertainty (3%), the status outputs' budget
(half the period), the bounds on the scan ports, the reset pins and the
four crossings follow it. Two sign-off configurations judge the one layout,
each with its own design file and modes: the speed grade's, with its own
locked limits, and the specification's 90 MHz configuration.

The bank read is a two-cycle read (section 2.4) with a multicycle of two
for setup and one for hold in the functional mode only; a trial of release
2.1's RTL at 10 ns showed the bank reads as the one class of paths that the
layout could not close (run 19). The port buffers and tie cells are placed
as section 8 gives, which removes release 2.0's long scan_out[15] port wire
and its tie-net buffer trees at their cause.
