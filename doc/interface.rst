.. ============================================================================
.. interface.rst: Bayard-BF ports, packets, arithmetic and reset behaviour
.. ============================================================================

=====================
Bayard-BF interface
=====================

Bayard-BF is the receive beamformer of a diver-held imaging sonar. It takes
sample frames of a 32-element receive array on a 16-bit AXI4-Stream on the
west edge, forms 32 beams over a window of up to 512 range cells for each of
four transmitters in turn, sums the four pings into one frame, and sends the
frame on a 32-bit AXI4-Stream on the east edge. This document gives all that
is seen at the ports, fully enough to verify the block from it.

1 Ports
=======

The ports are listed below by edge. Every output is driven from a flop, and no
combinational path runs from an input to an output.

.. table:: Ports

   ========== ============== ===== ===== ========= ===============================================
   Edge       Port           Dir   Width Clock     Function
   ========== ============== ===== ===== ========= ===============================================
   west       fe_tdata       in    16    fe_clk    packet beats
   west       fe_tvalid      in    1     fe_clk    beat valid
   west       fe_tlast       in    1     fe_clk    last beat of a packet
   west       fe_tready      out   1     fe_clk    beat accepted when high with fe_tvalid
   east       host_tdata     out   32    host_clk  header, pixel or trailer beat
   east       host_tvalid    out   1     host_clk  beat valid
   east       host_tlast     out   1     host_clk  trailer beat
   east       host_tuser     out   1     host_clk  header beat
   east       host_tready    in    1     host_clk  beat accepted when high with host_tvalid
   north      core_clk_on    out   1     core_clk  root clock gate open
   north      core_busy      out   1     core_clk  core holds work
   north      core_clk       in    1     (clock)   core clock, 90 MHz (100 MHz in the speed grade)
   north      fe_clk         in    1     (clock)   up to 50 MHz, forwarded with the front-end data
   north      host_clk       in    1     (clock)   fabric clock, up to 75 MHz
   north      scan_clk       in    1     (clock)   25 MHz, scan shift only
   north      core_rst_n     in    1     async     core domain reset, active low
   north      fe_rst_n       in    1     async     front-end domain reset, active low
   north      host_rst_n     in    1     async     host domain reset, active low
   north      scan_mode      in    1     static    scan clocks and resets from the pins
   north      scan_en        in    1     scan_clk  shift enable
   north      scan_in        in    16    scan_clk  chain inputs
   north      scan_out       out   16    scan_clk  chain outputs
   ========== ============== ===== ===== ========= ===============================================

Both streams follow the AXI4-Stream handshake: a beat moves at a rising edge
where valid and ready are both high. The block never lowers host_tvalid, nor
changes host_tdata, host_tlast or host_tuser, while host_tvalid is high and
host_tready is low. fe_tready may fall at any edge, and the block accepts any
pattern of fe_tvalid.

The sizing parameter ``LANES`` sets the number of beam lanes. It takes the
values 4 and 8 only (4 is built). Any other value stops elaboration.

2 West stream
=============

2.1 Packets
-----------

Every packet ends with fe_tlast. Its first beat is a type code, and the beats
that follow are its payload. The packet types are listed below.

.. table:: West packet types

   ============ ======= ======= ===========================================================
   Packet       Type    Beats   Payload
   ============ ======= ======= ===========================================================
   null         0x0000  1       none
   ping header  0xB001  3       transmitter index (bits 1:0), frame number (16 bits)
   geometry     0xB002  201     table set, section 2.2
   sample frame 0xB003  65      I then Q of each element 0 to 31 (beat 2e + 1 is I and
                                2e + 2 is Q of element e), bits 11:0, two's complement
   ============ ======= ======= ===========================================================

A packet whose length differs from its type's, or whose first beat is no type
code of the table, is dropped whole and sets the packets-dropped flag
(section 4.3). A null packet is ignored. Unused high bits of a payload beat are
ignored. A sample frame is written to the element buffer only when its 65th
beat carries fe_tlast.

2.2 Geometry payload
--------------------

The geometry packet carries the complete table set in the order below. Beat
numbers count from the first beat after the type code.

.. table:: Geometry payload

   ========= ============= ====== ========= ==============================================
   Beats     Field         Bits   Format    Meaning
   ========= ============= ====== ========= ==============================================
   0-31      rx_pos[e]     15:0   signed    receive element position, 1/16 sample
   32-35     tx_pos[t]     15:0   signed    transmitter position, 1/16 sample
   36-67     beam_sin[b]   15:0   signed    sine of the beam angle, scaled by 2^14
   68-195    apod[t][e]    7:0    unsigned  weight, beat 68 + 32 t + e, scaled by 2^-8
   196       start         11:0   unsigned  first range sample S
   197       count         9:0    unsigned  range cells W, 1 to 512
   198       phase_step    15:0   unsigned  carrier phase per sample, 2^-16 turn
   199       out_shift     4:0    unsigned  output scaling shift
   ========= ============= ====== ========= ==============================================

Positions are along the array axis in units of 1/16 of the distance that sound
travels in one sample period. A geometry packet with a count of 0 or above 512
is dropped and discards the shadow set. A geometry packet that is complete and
legal becomes the shadow table set. The shadow set is copied to the active set
when the next ping with transmitter 0 starts (section 4.1), and a table set
thus takes effect whole or not at all. A short, long or interrupted geometry packet discards the shadow
set, so a previous complete set that was not yet applied is lost too. After a
core reset there is no active set, and every ping is dropped until a geometry
packet has been applied.

2.3 Pings and sample frames
---------------------------

A ping is a ping header followed by exactly ``W + 7`` sample frames, where
frame f of the ping holds the samples taken at sample index ``S - 3 + f``. A
frame of the ping is any sample frame between its header and the next header.
The block numbers pings modulo 4 as their headers arrive, so frames that
arrive without a header, or beyond ``W + 7``, are discarded and flagged as
long. A ping with fewer frames is completed with zero samples when the next
ping header arrives, and flagged as short.

2.4 Front-end rules
-------------------

After fe_rst_n is released, the block discards every beat up to and including
the first beat that carries fe_tlast, because it cannot know where a packet
starts. A front end therefore sends one null packet before its first real
packet after any reset of the block's fe domain, including the first. fe_clk
may stop at any edge after the edge that takes the last beat of a ping, and
that edge commits the beat. A ping header's last beat is the exception, since
the parser writes the header's second control entry at the next fe_clk edge
(Bayard-BF specification, section 6). If fe_clk stops after the header of an
empty ping, the core takes that header only when fe_clk runs again. No data is
late, because an empty ping ends only at the next header.

fe_tready is low while fe_rst_n or core_rst_n is asserted, until both domains
have cleared the element buffer and control FIFO after either reset, and
while those buffers have too little room for the next beat.

3 Beamforming arithmetic
========================

The numbers below define every pixel. All operations are on unbounded
integers; ``>>>`` is an arithmetic right shift (rounding toward minus
infinity) and ``isqrt`` the integer square root (the floor of the root).

3.1 Delays
----------

For range cell r (0 to W - 1), beam b, receive element e and transmitter t::

   n    = S + r
   rq   = 8 n                            one-way range, 1/16 sample
   dist(x) = isqrt(max(0, rq*rq + x*x - ((rq*x*beam_sin[b]) >>> 13)))
   tau  = dist(tx_pos[t]) + dist(rx_pos[e]) - 16 n
   pos  = tau + 48
   k    = pos >>> 4                      tap index
   f    = pos & 15                       fraction, 1/16 tap

3.2 Contribution of one element
-------------------------------

Let ``I[j]`` and ``Q[j]`` be element e's samples in frames ``r + j`` of the
ping, for taps j = 0 to 7 (tap 3 holds sample index n). If ``k < 0`` or
``k > 6`` the contribution is zero and the job is clipped. Otherwise::

   ii   = (16 - f) * I[k] + f * I[k+1]
   qi   = (16 - f) * Q[k] + f * Q[k+1]
   p    = ((tau * phase_step) >>> 10) & 1023
   c    = floor(2047 * cos(2 pi p / 1024) + 0.5)
   s    = floor(2047 * sin(2 pi p / 1024) + 0.5)
   ir   = (ii * c - qi * s) >>> 11
   qr   = (ii * s + qi * c) >>> 11
   ci   = ir * apod[t][e]
   cq   = qr * apod[t][e]

3.3 Beam sum and frame
----------------------

A ping's beam sum adds the 32 contributions, then rounds, shifts and
saturates::

   acc  = sum over e of ci              (likewise for Q)
   v    = acc                           if out_shift = 0
   v    = (acc + 2^(out_shift-1)) >>> out_shift   otherwise
   sum  = min(32767, max(-32768, v))

The pixel of the frame is the saturating sum of the four pings' beam sums,
taken in transmitter order 0 to 3, with saturation to 16 bits after each
addition. A job is clipped when any of its 32 elements is clipped.

4 Pings and frames
==================

4.1 Ping order and table copy
-----------------------------

A frame is four pings with transmitters 0, 1, 2 and 3 in that order. A ping
header with transmitter 0 starts a new frame. If a frame waits for
transmitter 1, 2 or 3 at that header, the waiting frame is dropped and the
out-of-order flag is set, and the flag is reported with the new frame. A
header with any other transmitter continues the frame only if it is the
expected next one. Otherwise the ping is dropped, its frames are discarded,
the out-of-order flag is set, and the block waits for transmitter 0. A ping
with no active table set is dropped without a flag.

After a reset, and after a ping that a reset cut, the block waits for a ping
with transmitter 0 and drops the other pings, with their frames, without a
flag. Frames of a dropped ping, and frames that arrive with no header before
the first ping after a reset starts, are discarded without a flag.

A ping starts, and a ping with transmitter 0 copies the shadow tables to the
active set, only after the previous ping's last beam sum has left the lanes
and been written to its bank or to the output FIFO. The frame number and W of
the frame are those current at its transmitter-0 ping.

4.2 East frame
--------------

Each frame is sent on the east stream as one header beat, ``32 W`` pixel beats
and one trailer beat. The beat formats are given below.

.. table:: East beats

   ======== ============ ============ ==============================================
   Beat     host_tuser   host_tlast   host_tdata
   ======== ============ ============ ==============================================
   header   1            0            {5'b0, tables_applied, W[9:0], frame_number[15:0]}
   pixel    0            0            {Q[15:0], I[15:0]}
   trailer  0            1            {pixel_beats[15:0], 8'b0, flags[7:0]}
   ======== ============ ============ ==============================================

Pixels are sent in range-cell order, with beams ascending within a cell.
pixel_beats is the number of pixel beats sent since the header, which is
``32 W`` for a frame that no reset cut. The header of a frame is written when
its transmitter-3 ping starts, and the trailer after its last pixel.

Header bit 26, tables_applied, tells the host which frame is the first one
computed with a new table set. It is set in a header when a table set has
been copied to the active set since the previous header was written, and in
the first header after every host reset, because a header that carried it
may have been discarded with the descriptor FIFO. A copy takes place when a
transmitter-0 ping starts while a complete shadow set waits (section 4.1). A
frame whose transmitter-0 ping copied a table set and which an fe reset or
an out-of-order header ended before its header was written passes the bit on
to the next header. A core reset clears the bit with the tables, and no ping
starts after it until a table set has been copied, so the first header after
a core reset carries the bit as well. The bit is 0 in releases up to 2.0 and
is given from release 2.1 on. Header bits 31:27 are 0.

4.3 Flags
---------

The trailer's flags are listed below. Each is set by an event after the
previous trailer was written (or after the last core reset) and before this
trailer is written, so an event between frames is reported with the next
frame. The port's cut trailers (after a host or core reset) carry the cut flag
alone. The core's cut trailer after an fe or host reset carries the cut flag
with the flags gathered before the cut, and events from the cut on, the
dropped flag of a geometry packet that an fe reset discards included, go with
the next trailer. An fe reset while the core has no frame open (its header
not yet written) discards the flags gathered so far.

.. table:: Trailer flags

   ===== ============= ==================================================================
   Bit   Name          Set when
   ===== ============= ==================================================================
   0     cut           a reset cut this frame; pixel_beats tells how many pixels were sent
   1     ping short    a ping of the frame had fewer than W + 7 frames and was padded
   2     ping long     frames were discarded beyond W + 7 or with no header
   3     out of order  a ping header arrived out of transmitter order
   4     clipped       a delay fell outside the window for some job (section 3.2)
   5     dropped       a west packet was dropped (section 2.1)
   7:6   reserved      never
   ===== ============= ==================================================================

Some events are found only when the next ping starts, after the trailer of
the frame they belong to may have been written. Frames beyond ``W + 7`` of a
transmitter-3 ping, and a header out of order after a transmitter-3 ping, are
therefore reported with the next frame. A dropped packet that arrives after a
frame's transmitter-3 header is reported with that frame or with the next one,
depending on when the core reads it.

A receiver ignores a trailer beat that arrives with no frame open (no header
since the previous trailer).

5 Resets and clock stops
========================

5.1 Reset of one domain
-----------------------

Each of core_rst_n, fe_rst_n and host_rst_n is asserted asynchronously and
released through a synchronizer on its own clock, and any one may be asserted
while the others run. The effect of each reset alone is given below.

.. table:: Reset effects

   =========== ===========================================================================
   Reset       Effect
   =========== ===========================================================================
   fe_rst_n    parser cleared, element buffer and control FIFO emptied on both sides, a
               geometry packet that the core has not wholly taken discarded (dropped
               flag), so the front end sends its tables again after an fe reset; the core
               abandons its ping, and a frame already being sent is closed by a trailer
               with the cut flag after the pixels already written; the core resumes at the
               next ping with transmitter 0
   core_rst_n  core cleared, active and shadow tables cleared, element buffer, control
               FIFO and output FIFO emptied on both sides; the host port completes the
               beat it offers and, if a frame is open, sends a trailer with the cut flag;
               a west packet cut by the reset is discarded to its last beat without a
               flag, and the next packet after a packet boundary is taken; pings are
               dropped until a geometry packet is applied
   host_rst_n  host port and output FIFO emptied on both sides; the port then sends one
               trailer with the cut flag and pixel_beats 0 before any header, which closes
               a frame left open at the receiver; the core writes no further pixels of the
               frame whose header it has written and closes it with a trailer with the cut
               flag; a frame whose trailer the core had already written is closed only by
               the port's trailer, whose pixel count is then 0
   =========== ===========================================================================

No port accepts a transfer while the logic behind it is in reset: fe_tready is
low while fe_rst_n or core_rst_n is asserted, and host_tvalid is low while
host_rst_n is asserted.

5.2 Minimum reset length
------------------------

Each reset must stay asserted for at least four cycles of its own clock. A
reset is latched asynchronously in the other domains, so it is not missed when
their clocks are stopped. fe_tready rises again by the 12th fe_clk edge after
the later of the releases of fe_rst_n and core_rst_n and fe_clk's restart.

5.3 Clock stops
---------------

fe_clk may stop at any edge after the last beat of a ping (section 2.4), and
host_clk at any edge. core_clk is gated at the root inside the block. The gate opens when a
ping header arrives, when the control FIFO or the element buffer holds an
entry or frame, or when a reset of another domain flushes a crossing, and it
closes after eight core_clk cycles with none of these and no work in hand.

Both status outputs come from flops on the free-running core_clk, so they
change only just after a rising edge of core_clk, and core_clk_on keeps
changing while the gate is closed. An edge of core_clk reaches the core
exactly when core_clk_on, as sampled at that edge, is high. core_busy follows
the core's work one cycle late: it rises in the cycle after the core takes a
control entry or a sample frame, or after a flush for a reset of another
domain starts, and falls once the core waits for an entry or frame again with
nothing in flight. core_busy is never high while core_clk_on is low.

The gate opens at a ping header's last beat, together with the header's first
control entry. The core has resumed at the first edge after core_clk_on rises
at which core_busy is sampled high. Counted in core_clk edges from the edge at
which core_clk_on rises, the core resumes within 16 cycles, whether the gate
opened for a header, an entry, a frame or a flush. Whenever no port transfer,
reset or pending work is left, core_clk_on falls within 16 cycles of
core_busy falling, and stays low until the next header, entry, frame or
flush.

While core_rst_n is asserted, core_clk_on is high and core_busy is low: both
are set asynchronously when the reset is asserted, so they may change between
edges then. The gate then closes as above once the reset is released and
nothing is pending.

6 Throughput
============

Each range cell takes ``1024 / LANES`` core cycles, 256 at four lanes, or
351,562 range cells per second at 90 MHz (703,125 at eight lanes). A ping adds
a fixed overhead for filling the window and draining the lanes. The sustained
rate stays at or above 350,000 range cells per second at ``W = 512`` while that
overhead is below 585 cycles a ping; the workload run measures 84.
