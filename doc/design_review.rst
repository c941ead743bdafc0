.. ============================================================================
.. design_review.rst: review findings of the plan and their tests
.. ============================================================================

=========================
Bayard-BF design review
=========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it: budgets at the boundaries and corners,
area against the floorplan, clocks, resets and the design's own hazards. Each
finding below was fixed in the plan, and each has a test or run that closes
it. A finding stays open until that test or run passes. A second reading of
the plan added the cases R1 to R5, and the change to four lanes the case L1.

1 Findings
==========

The findings, with their failing case, fix and covering test, are listed
below. Tests named ``test=...`` are runs of the top-level testbench; the
others are the project's own scripts or sign-off checks.

.. table:: Review findings

   ==== ========== ================================================ ================================================ ======================================= ========
   No.  Severity   Failing case                                     Fix                                              Test or run                             State
   ==== ========== ================================================ ================================================ ======================================= ========
   1    serious    window advanced while the next cell's first      next cell starts only with its newest frame in   test=edges (W = 1, 2), test=workload    closed
                   round was already selecting, so edge cells of    staging; window shifts when the first select     (W = 512); assertion that no lane
                   every ping used the wrong window                 register takes element 31 of the last round      uses another cell's window
   2    serious    four banks emitted into the one output FIFO      emission register, bank k writes at edge 4 + k   test=workload, test=stall; assertion    closed
                   port in one cycle, losing three words                                                             on output FIFO write collisions
   3    serious    LANES not dividing 32 splits a pair over two     RTL accepts 4 and 8 only; elaboration stops on   elaboration at LANES = 6 fails; bench   closed
                   rounds and puts two rounds' words in one bank    other values                                     at LANES = 4 and 8; placed cell count
   4    serious    host_tready into one flop repeats a beat or      host_tready drives the output register's load    test=stall, test=handshake with         closed
                   halves throughput                                enables and skid select in its own cycle         protocol assertions; east port timing
   5    serious    one descriptor per frame sent the header late    two descriptors a frame, header at the           test=stall (several frames queued)      closed
                   or stale flags                                   transmitter-3 start, trailer after the last
                                                                    word; 4-entry descriptor FIFO
   6    serious    no end-of-ping marker, so short, long and        2-bit ping number in every element word and      test=errors (short, long, orphan),      closed
                   orphan frames shifted every later ping           header entry; pad, discard and flag              test=accept (core resets)
   7    serious    incomplete geometry packet applied a mix of      first and last marks, exact length check,        test=errors (short, long, illegal       closed
                   old and new tables                               shadow-valid, copy only at transmitter 0         count geometry)
   8    moderate   registered fe_tready let a beat overflow a full  fe_tready computed at the edge that takes the    test=fe_full; assertion that no write   closed
                   buffer                                           beat, with margin for the next beat              reaches a full buffer
   9    moderate   a core reset alone withdrew host_tvalid          host port output stage reset by host_rst_n       test=core_reset_emit                    closed
                                                                    alone; cut trailer after the beat on offer
   10   serious    scan_clk reaches all three trees, which were     clock pins and muxes together at mid-north,      own skew and insertion script at both   closed
                   built apart and missed 0.6 ns skew in shift      all trees in one insertion window                corners; sign-off timing in shift
   11   moderate   flops at 49 to 64 um2 put cell area near         outline sized from the synthesized area at       own floorplan script (utilization,      closed
                   2.1 mm2, so the first outline started above 62%  62%, recomputed at RTL freeze                    outline, aspect ratio)
   12   serious    parser needed four fe_clk edges after the last   every beat committed at the edge that takes it   test=accept and test=zero_tail;         closed
                   beat, so a clock stop lost the last frame                                                         west port timing in sign-off
   R1   serious    a foreign reset asserted asynchronously into a   reset latched in an asynchronously set flag,     periphery unit bench (other clock       closed
                   running FIFO side corrupts it; a synchronous     synchronized, surviving side emptied             stopped during reset); test=resets
                   one is missed while that clock is stopped        synchronously, reset side closed until
                                                                    acknowledged
   R2   serious    after an fe reset cut a frame, the host port     trailer descriptor carries the pixel count; the  test=accept, test=core_reset_emit       closed
                   could not tell where its pixels ended            port sends the trailer after exactly that many
   R3   serious    a host reset left a frame open that no unit      the port sends a trailer with the cut flag after test=accept (host resets)               closed
                   could close                                      every host reset; receivers ignore a trailer
                                                                    with no frame open
   R4   moderate   after an fe reset in mid-packet the parser took  discard through the first fe_tlast after an fe   test=accept (fe resets in mid-packet)   closed
                   a payload beat as a type code                    reset; front end sends a null packet first
   R5   moderate   a backlog let a new table set be copied while    a ping starts, and copies tables, only once the  test=stall (geometry change behind a    closed
                   the previous frame's last round was in the       previous ping's last sum has been written        host stall)
                   lanes
   L1   moderate   at eight lanes the block synthesized to 165,588  LANES = 4, the accepted value nearest the        test=workload (at least 350,000 range   closed
                   cells and placed to 184,473, 1.8 times the       planned size; outline derived again at 62%;      cells/s); bench at four and eight
                   planned 101,000                                  planned size corrected to the placed count       lanes; placed count (run 11)
   ==== ========== ================================================ ================================================ ======================================= ========

A finding is closed when every test or run in its row passes. Findings 4
and 12 closed with the whole sign-off run of run 09, which times the east and
west ports in both modes at every corner. Finding 5 closed once the stall run
held the host across several whole frames. Findings 10 and 11 closed with run
11: every tree meets 0.6 ns of skew and its insertion limit at both corners
(scan_clk 2.10 to 2.50 ns at the slow corner, on the sign-off extraction),
sign-off timing passes in shift, and the layout starts at 61.8% utilization
on the outline derived in the specification (section 8). Row L1 closed with
the same run: the workload gives 351,341 range cells/s at four lanes, the
bench passes at four and eight lanes, and the block places at 134,583
cells.

2 Review of the four-lane change
================================

The sections changed for four lanes (specification sections 7 and 8,
interface sections 1, 5.3 and 6, and row L1) were read again against the
requirements by a reviewer who had no part in the change. Its findings and
their outcomes are listed below.

.. table:: Findings on the four-lane change

   ==== ========== ================================================ ================================================
   No.  Severity   Failing case                                     Outcome
   ==== ========== ================================================ ================================================
   C1   moderate   the gate opened at a header's first beat, so a   wake toggle moved to the header's last beat in
                   legal front end that spaced out the header's     the RTL; the resume rule holds for every opening
                   beats broke the 16-cycle resume rule             and the bench times every opening
   C2   moderate   the status outputs' values in a core reset and   interface section 5.3 gives both values in the
                   the rule for openings caused by a flush were     reset and their asynchronous setting, and the
                   not given                                        rule for every kind of opening
   C3   minor      "stays low until the next header or entry" left  wording corrected to every cause of opening
                   out frames and flushes
   C4   minor      run 10 was not recorded, and its east macros     runs/run10_four_lanes.rst; the floorplan check
                   ended 0.10 um outside the rows                   passes on run 11 with every macro inside
   C5   minor      macro x origins are not on the site grid         specification states the row grid and the
                                                                    track-aligned x origins
   C6   minor      weakness W2 still gave eight lanes               W2 updated
   C7   minor      the throughput pass mark had no bound on the     interface section 6 gives the 585-cycle bound
                   per-ping overhead                                and the measured 84 cycles
   C8   minor      the 6.65 mm2 die was not compared with the       specification section 8 gives the causes (SRAM
                   requirements' 5.9 mm2                            size, 40 um halos)
   ==== ========== ================================================ ================================================

The reviewer recomputed the cell table, the outline, the throughput and the
gate timing and found them right.

3 Weaknesses found later
========================

The weaknesses below were found after the review, by runs, mutants and
reading. Each stays listed until it is fixed or accepted with its reason.

.. table:: Later weaknesses

   ==== ======================================================= =================================================
   No.  Weakness                                                Outcome
   ==== ======================================================= =================================================
   W1   the lanes and distance pipelines had no reset on their  control bits reset; core_reset_emit and random
        control bits, so stale jobs crossed a core reset        starts pass
   W2   the first synthesis gives 165,000 cells, 1.6 times the  four lanes built instead (row L1); planned size
        plan, because lanes, window and tables are larger       corrected in the specification, section 7
   W3   core scan chains hold 1,550 flops, above the planned    limit taken as 1,650 in the floorplan check,
        1,500, with one chain each for fe and host              since fourteen core chains are planned
   W4   seven mutants survived the eight-lane draw: a           29 of 30 and 20 of 20 caught in the four-lane
        descriptor pointer bit, a reset handshake term, the     draw. The pointer bit is caught by test=stall (a
        core clock inverted at its mux, two clock-gate terms,   host reset after a header, then single beats at
        a lane table control bit and a header-take term         frame boundaries with the FIFO full); the
                                                                inverted clock by the status-edge check; the
                                                                gate terms by the resume and idle-gap checks of
                                                                test=accept and test=core_reset_idle. The lane
                                                                bit and the header term were not drawn again.
                                                                The acknowledge term of the east bridge's core
                                                                side survives: it differs only while a core
                                                                reset holds that side's synchronizer after a
                                                                host reset ended, when both FIFO sides are empty
                                                                and the core writes nothing, so no beat, status
                                                                output or clock edge can show it
   W5   the grid generator stopped on Metal5 straps over the    straps given a grid of their own between the
        cell rows                                               rails; IR drop 0.19%
   W6   a ping with no sample frames stopped the core, and a    both fixed; test=degenerate passes
        bare geometry type code kept the pending table set
   W7   the periphery unit benches started from zeroed state    the model now discards only a packet that the
        with one seed. Run from random start states over more   reset cut, as interface section 5.1 states, and
        seeds, tb_parser's model discarded the packet after a   the benches assert the resets just after time
        core reset that fell between packets, and tb_host_port  zero. Eight seeds run in CI (``make unit``), and
        counted a beat of the random state, because resets held 60 seeds of each bench passed once. No RTL
        low from time zero gave no edge                         change
   W8   a mutant draw with another seed (--seed 2) left nine    19, 25, 93 and 98 are caught: every run now ends
        survivors of 50, within the bars: the host clock mux    with a scan-clock phase, test=zero_tail has an fe
        held on host_clk (19), the root gate's clock input      reset before any pixel of a transmitter-3 ping,
        inverted (25), bank 2 reading its address two stages    test=degenerate a core reset as a ping starts,
        late (29), frame_words loaded on the wrong descriptor   after which core_busy must stay low, and every
        (93), request_active without reset (98), and four       run checks that the edge at which core_clk_on
        sequencer and host port terms (99, 100, 102, 104)       rises does not reach the core. The others change
                                                                nothing at the ports. 29 reads an address that
                                                                has not changed for at least a round. 99 sets a
                                                                term that already holds 0. 100 needs a dropped
                                                                ping while the core follows a frame with no
                                                                active tables, which cannot occur. 102 keeps an
                                                                internal abort flag one cycle longer, which only
                                                                delays an internal discard. 104 concerns the
                                                                core's cut trailer after a host reset, whose
                                                                pixel count of 0 stops every early read
   W9   a draw with --seed 3 left three survivors: the root     24 and 31 are caught: the first-edge check of W8
        gate's test enable inverted (24), the host flush's      fails on a gate held open, and test=handshake
        first cycle missed (31), and the descriptor write       sends a one-beat packet with no type code during
        pointer without reset (90)                              a long host reset, whose dropped flag must reach
                                                                one of the next two trailers (interface section
                                                                4.3). 90 changes nothing at the ports: every core
                                                                reset raises the core-side hold, which clears the
                                                                pointer at the first edge after the release,
                                                                before any descriptor is written
   W10  with eight flops a register group gate drove up to      four flops a gate; no clock pin over 150 ps at
        43 fF, and 356 clock pins passed the 150 ps slew limit  the typical corner (run 14 sign-off, clocks)
        at the typical corner (worst 181 ps), since the kit's
        gates come in drive 1 only
   W11  the staging frame's gates group by element, while the   each gate is placed as one cluster with its
        placer groups those flops by bit next to their tap,     flops; gated flops at most 28 um from their gate
        so one gate's flops spread over up to 850 um            (run 14 tree stage)
   W12  the gates' test enables came through synthesis          the test pins join the scan_en port net, which
        buffers that no repair sees, since scan_en is constant  repair buffers with the flops' test pins; slew
        in both modes: 2.7 ns of slew at 37 test pins           passes (run 14 sign-off, electrical)
   W13  the pin placer put the pins by the netlist, so the      every signal pin from a table of release 1.0's
        gated netlist moved core_clk by 61 um                   layout; make check-abstract passes (run 14)
   W14  timing repair took out the input buffer of fe_tvalid    port nets held from repair after the scan
        (sign-off port_buffers)                                 stitch; electrical passes (run 14)
   W15  the netlist writer of the equivalence proof stopped on  port nets freed in the writer's copy; the placed
        the held port nets                                      netlist proves equal in 58 s (run 14)
   W16  on the gated RTL the draws moved: the sign-off draw     the bench is locked, so each is listed in
        left 9 (W4), and the control mutants 109 (a header's    tb/pending with its reason. Read from the RTL:
        first entry not taken in S_HEADER) and 110 (the east    109 cannot occur, since a west reset that drops
        bridge's hold without its acknowledge term); the        a header's second entry moves the sequencer to
        ``--seed 2`` draw left 29, 99, 100, 102 and 104 (W8)    S_IDLE; 110 shows only when host_clk stands
        and 1 (a lane sum saturated at 31,743); the ``--seed    still across a core reset; 1 shows with a beam
        3`` draw left 90 (W9) and 11 (a bit of a bank total     sum between 31,744 and 32,767; 11 changes no
        stuck at 1 in its saturation test)                      verdict, since setting bit 2 cannot carry. The
                                                                rows of 110 and 1 give the bench change that
                                                                would catch them. The draws pass their bars
                                                                (29 of 30 and 18 of 20; 28 of 30 and 16 of 20;
                                                                29 of 30 and 19 of 20)
   W17  with a gate for every four flops in the RTL, Verilator  one gate for each enable in the RTL (258), split
        ran the locked bench about 30 times slower than on      into leaves of four flops at the floorplan; the
        release 1.0 (accept run 21.1 s against 0.69 s), 88% of  twelve runs take 49 s, the mutant check 404 s
        it in the 3,060 gate latches and their triggers, and    (run 15). The default draw leaves 8 (9 before)
        the mutant check took 2,841 s of CI's 3,327 s           and 110 (109 before); 110 of release 1.1 is no
                                                                longer drawn and stays listed in tb/pending
   W18  the first layout with split gates read the latest       fe_clk and host_clk padded 0.13 ns below the
        scan_clk sink at 2.736 ns (limit 2.7), at an fe_clk     core window, a late subtree's buffers one size
        sink padded to the end of the core window, and the      up, and pads counted at their measured delay;
        latest core_clk sink at 2.518 ns (goal 2.50)            run 15 reads the values of the run record
   W19  the scan_in buffers stood beside their chains' first    each buffer stands at its pin, held there through
        flops, up to 1,800 um from their pins, and the held     the incremental placement; no antenna fault
        port net of scan_in[15] broke the Metal5 antenna rule   (run 15 sign-off)
        (ratio 1,057, at most 200), which repair could not
        mend
   W20  mutants 1 of the ``--seed 2`` draw (a lane sum          the edges case gains frame 27, in which one
        saturated at 31,743) and the east bridge hold without   transmitter alone drives lane sums into 31,744 to
        its acknowledge term (W16) could not be caught by the   32,767 and above, and the edges run stops
        locked bench                                            host_clk across a core reset and sends a frame
                                                                of over 512 words meanwhile (interface section
                                                                5.3). Both are planted as faults of the sign-off
                                                                configuration and caught in every run; the
                                                                ``--seed 2`` draw catches 29 of 30 (run 16)
   W21  with four timing modes in one session, a clock pin's    the trees are balanced in functional mode, and
        arrival reads the latest over all of them, so the       the scan modes are loaded for the last hold
        tree stage measured its windows on scan_clk and put     repair of the tree stage and every later repair
        in no pads after repair (core_clk window 2.204 to
        2.668 ns on the flow's estimate)
   W22  routing left an SRAM data pin at +0.009 ns of hold at   the ECO mends hold up to the 0.05 ns stage
        the fast corner once the spares were in, less than      margin: 792 buffers, 1,695 nets routed again
        the gap between the flow's extraction and sign-off's    with no router violation (run 16)
   ==== ======================================================= =================================================

With the runs of W8 and W9 the sign-off command's own draw catches 29 of 30
and 20 of 20 mutants, as before, the draw of ``--seed 2`` 29 of 30 and 16 of
20, where it caught 27 and 14, and the draw of ``--seed 3`` 30 of 30 and 19
of 20, where it caught 28 and 19 (run 13 record). Survivors 99, 100, 102 and
104 were also traced at every port in 89 runs, eight seeds of each test,
with the same result as the design.

4 Review of the clock-gating change
===================================

The clock-gating change of release 1.1 (specification sections 4.1, 7 and
8, the gated RTL and the layout scripts that place and balance the gates)
was read against the requirements by a reviewer who had no part in it. Its
findings and their outcomes are listed below. W10 to W15 above were found
by the runs before the review.

.. table:: Findings on the clock-gating change

   ==== ========== ================================================ ================================================
   No.  Severity   Failing case                                     Outcome
   ==== ========== ================================================ ================================================
   G1   moderate   the clock arrivals of every clock moved (mean    the release 1.1 figures are given in the
                   core_clk 1.974 to 2.09 ns at the slow corner),   integration notes (section 3.2) and the clock
                   fe_clk and host_clk too, since every tree is     and reset note, with the advice to rebalance;
                   padded to the gated end of core_clk, and the     scan_clk holds 2.576 ns against 2.7 (run 14)
                   drop-in check does not compare them; scan_clk
                   kept little margin to 2.7 ns
   G2   minor      section 4.1 cited the floorplan section for the  cites the clock and reset note, which now
                   balance, and the clock and reset note named no   describes the gates and scan_en
                   group gates
   G3   minor      scan_en missing from the beam_core and beam_lane rows added
                   port tables
   G4   minor      section 7 gave only release 1.0's netlist        both netlists listed, text in the past tense
   G5   minor      section 8 said the outline is computed from the  the outline and pins are settings; both
                   netlist, and gave only 61.8%                     utilizations given (61.8% and 57.1%)
   G6   minor      the out_shift reason ("fewer flops than a gate   reason restated as this release's rule of no
                   pays for") does not hold by area                 gate below eight flops, with the saving
   G7   minor      the ungated list left out the sequencer's frame  listed with their reasons
                   numbers (reset asynchronously) and the host
                   port's descriptor and skid registers
   ==== ========== ================================================ ================================================

The reviewer checked every gate's enable against release 1.0's load
condition, the widths of the joined outputs, the gate and flop counts
(12,196 flops, 3,060 gates, at most four flops a gate), the latch-based
gate against enable changes while the clock is high and against the root
gate, and the scan modes, and found them right.

5 Review of the gate split
==========================

The change to one gate for each enable in the RTL, split at the floorplan,
with its tree and equivalence changes (specification section 4.1, the
layout scripts and the equivalence targets), was read by a reviewer who had
no part in it, on its first signed-off layout. Its findings and their
outcomes are listed below.

.. table:: Findings on the gate split

   ==== ========== ================================================ ================================================
   No.  Severity   Failing case                                     Outcome
   ==== ========== ================================================ ================================================
   S1   moderate   the scan_clk port buffer, swapped to buf_8       the swap is removed; the buffer stays as repair
                   before the trees, was buf_1 again in every       leaves it
                   later stage, since timing repair resized it
   S2   moderate   pads were counted at 0.20 ns, but take about     the first pad of a chain counts 0.19 ns ahead of
                   0.14 ns ahead of a buf_4, buf_8 or another pad   a buf_16 and 0.14 ns otherwise; scan_clk skew
                   and 0.19 ns ahead of a buf_16, so subtrees came  0.430 ns on the flow's extraction (run 15)
                   out short: 314 pads went in after repair and
                   scan_clk skew rose to 0.508 ns
   S3   minor      the reason given for the lower fe_clk and        the comment gives the measurement that set it:
                   host_clk window (their sinks set the latest      2.736 ns at an fe_clk sink in the first split
                   scan_clk sink) did not hold in that layout       layout
   S4   minor      the README, the clock and reset note and the     updated with run 15's figures and names
                   integration notes still gave 3,060 gates in the
                   RTL, two equivalence proofs, reference flops
                   named ``g_part`` and every tree padded to the
                   end of core_clk
   ==== ========== ================================================ ================================================

The reviewer replayed the split rule on the synthesized flop names and found
exactly the 258 u_core gates split, every flop parsed, no bit lost or
doubled, and the same 3,060 four-flop groups as release 1.1's leaves. Every
copy shares its gate's enable and clock, every gate's test enable is on
scan_en, and all 18,985 scan flops are in chains. The RTL enables were
proved equal to release 1.0's (``make -k equiv-release``), the equivalence
chain carries the RTL to the finished netlist, and a copy with one gate
copy wired to another enable failed the split proof.

6 Review of release 1.3
=======================

The changes of release 1.3 (the capture mode and its flow and checks, the
spare cells, the capture simulation and the new bench cases) were read by a
reviewer who had no part in them, on the trial layout of run 16. Most
findings were confirmed by a measurement on a copy of the database or of the
constraints. They are listed below with their outcomes.

.. table:: Findings on release 1.3

   ==== ========== ================================================ ================================================
   No.  Severity   Failing case                                     Outcome
   ==== ========== ================================================ ================================================
   R1   serious    scan_en was timed in no mode, since every mode   scan enable constraints free scan_en and budget
                   holds it by case analysis, so its edges into     it like the other scan inputs; the flow repairs
                   22,045 test enables had no check; hold read      them and make scan-enable holds them at both
                   +0.018 ns at the fast corner                     corners
   R2   moderate   the drop-in check compared only capture's        every line of capture is held to shift's but
                   budget lines, so false paths added to capture    scan_en's case value; a line with no value had
                   passed                                           counted as absent on both sides, in every mode,
                                                                    and now counts; check-abstract-negative
   R3   minor      capture times nothing that shift does not, but   comments corrected; R1 gives the scan modes the
                   the constraint and ECO comments said otherwise   paths that differ
   R4   moderate   the equivalence netlists dropped every cell      only spares with open outputs and tied inputs
                   named as a spare, used or not                    are left out, and a used one stops the proof;
                                                                    equiv-spares-negative
   R5   minor      the spare groups' reach was measured at the      the floorplan check measures it on its DEF and
                   place stage only, with no limit                  fails above 250 um; check-floorplan-negative
   R6   minor      the routed-stage check had no committed          check-route-negative
                   negative test
   R7   minor      the ECO's margin made a large edit after         accepted: the router cleared its 282 first-pass
                   routing (792 buffers)                            violations and the stage ends clean
   R8   minor      the capture check's reset class could find       see the run 16 record
                   nothing, it set no ceiling on unknowns, and it
                   exempted spare flops by a loose name pattern
   R9   minor      stage folders kept reports of earlier runs       every stage starts from an empty folder
   R10  moderate   the trial run failed its record check:           capture brings both: run 15's own layout read
                   exceptions 20 against 18, timed endpoints        20 and 126,000 with capture added and nothing
                   126,000 against 84,003                           else changed; recorded again (run 16)
   ==== ========== ================================================ ================================================

The reviewer also confirmed by measurement that repair sees all three modes,
that a hold repair made for capture alone cost no functional setup, that
every spare input stands on its group's tie net with every output open, and
that both planted bench faults fail the edges run at several seeds.

7 Review of the release 2.0 plan
================================

Release 2.0 puts release 1.3's netlist on its own outline at 62% starting
utilization (specification, section 8). The plan for it was reviewed before
the layout work, by working the outline, the macro plan and the flow's
legalization through with the release 1.3 figures. The findings are listed
below with the check or run that covers each.

.. table:: Findings on the release 2.0 plan

   ==== ========== ================================================ ================================================ ======================================= ========
   No.  Severity   Failing case                                     Fix                                              Test or run                             State
   ==== ========== ================================================ ================================================ ======================================= ========
   A1   serious    at the derived core each output FIFO macro       the FIFO's pinless edge toward the bank keeps a  check-floorplan counts the rows of each  closed
                   stands about 90 um from the outer bank whose     10 um keep-out with its own row cut; the aspect  strip and fails below 10; run 17
                   pins face it, so 40 um halos on both leave 2 to  stays at or below 1.40:1
                   4 rows for that bank's capture flops
   A2   serious    legalization with one site of padding on each    no padding at legalization; padding spreads      every stage's legalize.rpt; run 17      closed
                   side of every cell asks for about 101% of the    cells in global placement only; each             (102.2% with padding, 86.4% without)
                   rows, so the tree stage cannot legalize          legalization reports its row occupancy with
                                                                    and without padding
   A3   moderate   the floorplan stage summed the area after the    the outline is derived from the synthesized      floorplan.rpt, check-floorplan and      closed
                   gate split (86,400 um2 more), which at "62%"     netlist's area; both figures are reported        its derived-negative; run 17
                   gives a 6.40 mm2 die, over the 6.3 mm2 limit
   A4   minor      the plan counted on fewer hold buffers in a      lever removed: hold repair is expected to add    run 17: 1,962 hold buffers against      closed
                   smaller die, but fast-corner hold is set by the  cells as before                                  run 16's 2,607, since the trees are
                   macros' own hold times, the shared clock                                                          earlier and shorter
                   windows and the scan paths between trees
   A5   moderate   the plan put the fe pins at the mouth of a       the fe pins stay between the element-buffer      check-floorplan holds each pin group    closed
                   west element-buffer channel, about 1,440 um      pairs at mid-height, where the parser sits       to its anchor; check-floorplan-pins-
                   from the far pair, and the abstract check                                                         negative; run 17
                   compares only sides and order
   ==== ========== ================================================ ================================================ ======================================= ========

The reviewer also checked the outline at 61.9% on the row and site grid
against the die limit over the utilization band and an aspect range of 1.35
to 1.45, the fit of the macro plan, the spare grid's reach, the north pins in
the narrower column, and the regenerated supply feed points, and found them
sound.

8 Review of release 2.0
=======================

The release 2.0 changes (outline derivation, keep-outs and row cut, pins by
query, legalization without padding, the reset net guard, the shared spare
search and the checks) were read by a reviewer who had no part in them, on
the layout of the second trial run (run 17b). Each finding was shown on that
layout or on a copy of a check's input. They are listed below with their
outcomes.

.. table:: Findings on release 2.0

   ==== ========== ================================================ ================================================
   No.  Severity   Failing case                                     Outcome
   ==== ========== ================================================ ================================================
   B1   moderate   six spare groups (78 cells) stand in the two     kept on purpose and written down: within 40 um
                   output FIFO strips, where a comment said none    of the FIFO the rows stay free; the groups take
                   would, and the strips end 99% to 100% full       2.4% of each strip's rows, and without them
                                                                    1,954 cells lie over 250 um from a group
   B2   moderate   no check held a pin's place along its side: fe   check-abstract holds each side's pins to one
                   pins moved 716 um, a group moved 880 um and one  common shift within a track; check-floorplan
                   pin pulled 800 um out of its group all passed    holds each group to its anchor between the
                                                                    macros within two tracks; both have negative
                                                                    cases
   B3   moderate   another outline inside the utilization band,     the floorplan stage stops, and the check fails,
                   the aspect and the strip rows (2852 x 2185 um)   unless the die equals the one derived from the
                   passed every check                               synthesized netlist to one dbu;
                                                                    check-floorplan-derived-negative
   B4   minor      the reset net guard swapped a hold delay cell    delay cells and dont-use patterns are no choice
                   for a plain buffer, which hold repair then       for a driver, and the guard stops at
                   padded again, matched dont-use entries as plain  multiplexer selects
                   names, and spaced scan_mode as a reset net
   ==== ========== ================================================ ================================================

The reviewer also confirmed the starting utilization to the specification's
definition in the stage and the check, the rows against every keep-out and
the ten rows of each strip, the pins' sides, layers, shapes, order and gaps
against release 1.3's layout, the rows' occupancy reports against the DEFs,
that the guard touches no clock tree cell, spare or synchronizer first stage
and keeps the scan chains whole, and every supply feed point on a strap of
its own net.

9 Review of the release 2.1 plan
================================

Release 2.1 gives header bit 26 the meaning tables applied and puts a
repeater on scan_out[15], both in metal on release 2.0's spare cells
(specification, section 10). The plan was reviewed before the work, by
working resets, the bench's expectations, the own checks and the sign-off's
frozen check through it. The findings are listed below with the check or
run that covers each.

.. table:: Findings on the release 2.1 plan

   ==== ========== ================================================ ================================================ ======================================= ========
   No.  Severity   Failing case                                     Fix                                              Test or run                             State
   ==== ========== ================================================ ================================================ ======================================= ========
   D1   serious    a copy sets the bit, the transmitter-3 header    the next state also takes the host-reset flush;  bench: a header carrying the bit waits  closed
                   carrying it is written and the bit cleared;      desc_free is 0 during the flush, so it never     with host_tready low, and with host_clk
                   the host holds host_tready low and resets the    meets a header write; the interface says the     stopped, then a host reset, and bit 26
                   host domain, which empties the descriptor FIFO   bit is set in the first header after a host      is 1 in the first header after the
                   and loses that header, so every later header     reset                                            reset trailer; ``make
                   carries 0                                                                                         eco-bench-negative`` fails the bench on
                                                                                                                     an RTL without the flush term
   D2   serious    the own scan shift, scan capture and floorplan   the ECO's scan cell (its mux2 and dfrbp) is      ``make checks-eco`` on run 18's layout; closed
                   checks follow chains only through the kit's      named once in the ECO's settings; the checks     the negative cases (select on another
                   scan flops and fail on every spare in use, and   take the mux as the flop's scan input where its  net, data inputs swapped) fail
                   the netlist writer stops on a spare in use       select is on scan_en and it drives only that
                                                                    flop, and still fail on any unlisted spare
   D3   minor      after each fe or core reset the bench re-sends   the bench derives the expected bit from what it  every bench run, the acceptance run     closed
                   the last geometry packet, whose copy sets the    drove (each complete geometry packet sent ahead  included, compares bit 26 on every
                   bit in a frame that the reset-free model gives   of a transmitter-0 header and each host reset    header
                   0; masking the bit near resets would hide D1     set it, each header received clears it)
   D4   minor      the plan called 2.1 a drop-in with an identical  2.1 keeps 2.0's footprint, pins, layers and      ``make check-abstract-eco`` and its     closed
                   abstract, but the repeater changes scan_out[15]  supply pins; scan_out[15]'s antenna figures,     negative cases; integration notes,
                   antenna figures, and a core chain grows from     the timing models, the shift count (1,299) and   introduction and section 8
                   1,298 to 1,299 flops                             the patterns change
   D5   minor      [frozen] exceptions for the spares used would    no exception; base layers, ports, pins, pin      the frozen check and goals of every     closed
                   excuse a resize of those cells, and the 2.0      order and outline kept; a goal of no cell        sign-off run; the planted resize of one
                   eco stage repairs by sizing, so an a21o_1        resized; no sizing or buffering repair in the    used spare fails the frozen check in
                   swapped for an a21o_2 would pass as metal-only   ECO script                                       every run
   ==== ========== ================================================ ================================================ ======================================= ========

10 Review of release 2.1
========================

The release 2.1 ECO stage, its sign-off configuration and its documents
were read by a reviewer who had no part in them, on run 18's layout. Each
finding was shown with a probe on a copy of the stage's inputs or outputs.
None changes run 18's layout; the guards were made stricter after the
release commit, and the stage gives the same DEF with them. They are
listed below with their outcomes.

.. table:: Findings on release 2.1

   ==== ========== ================================================ ================================================
   No.  Severity   Failing case                                     Outcome
   ==== ========== ================================================ ================================================
   E1   moderate   the stage's comparison allowed any change to     the comparison holds each net that gains a stub
                   the ECO's own nets: a Metal2 segment taken from  to every wire it had, and each split net to
                   copy_enable passed                               exactly the wires that the trim step removed;
                                                                    metal-eco-negative takes one wire from a stub
                                                                    net and must fail
   E2   moderate   the check for kept wires on pins that left a     every split net is checked, on the wires' real
                   net looked at wire ends only, and only on tie    shapes, against each pin that left it or joined
                   nets: a segment across a departed pin, or a via  it or the net taking its wires; a tie net
                   on a departed driver, was kept                   crossing one is routed whole, any other stops
                                                                    the stage; eco-trim-negative
   E3   moderate   a wire joined to its trunk by overlap alone was  the kept wires must join all the pins they keep
                   pruned away, leaving two pins unwired            in one piece, or the stage stops;
                                                                    eco-trim-negative takes a segment from the
                                                                    middle of a kept wire
   E4   minor      FIXED, COVER and SHIELD routing and non-default  routing that the steps do not handle stops them;
                   rules in an edited net passed unread             eco-trim-negative makes a split net FIXED
   E5   minor      the run record named the wrong resized spare     corrected: the planted fault resizes
                                                                    spare_35_and_or_0
   E6   minor      comments said the pin keeps its Metal2 end,      corrected; dead code removed
                   the stub report's join point and the fan-out
                   wording were wrong, and some code was dead
   E7   minor      nothing compared the 2.1 GDS with 2.0's          ``make eco-gds-compare``: cells, their places
                                                                    and definitions, and every layer but Metal1 to
                                                                    Metal3, Via1 and Via2 equal on run 18's GDS
                                                                    (24 s); its negative case adds one Metal4 box
   ==== ========== ================================================ ================================================

The reviewer also traced the joined nets in the ECO's netlist (host_flush
through two inverters from its synchronizer, copy_enable as the copy gate's
enable, scan_en with positive polarity, the core reset after the test-mode
bypass, and the clock from the same core clock gate as the sequencer's
state register), confirmed that the new flop's clock runs whenever a copy,
a flush or a header write can happen, that the frozen check has no
exception and catches the planted resize, that every stub forms one
connected network in both extractions, and that the run record's figures
match the reports.

11 Review of the release 3.0 plan
=================================

Release 3.0 adds a 100 MHz speed grade beside the 90 MHz configuration. Both
are signed off from one RTL and one layout on release 2.0's outline, and each
image bank reads its macro over two core cycles (specification, section 2.4).
The plan was reviewed before the work, by working the bench, the timing
modes, the hand-off views, the floorplan and the power budget through at both
core periods. The findings are listed below with the check or run that covers
each.

.. table:: Findings on the release 3.0 plan

   ==== ========== ================================================ ================================================ ======================================= ========
   No.  Severity   Failing case                                     Fix                                              Test or run                             State
   ==== ========== ================================================ ================================================ ======================================= ========
   S1   serious    a speed grade sharing the design file runs the   a design file for each configuration             the bench of each configuration with    closed
                   bench at 11.111 ns and misses its goal of        (design_100.json at 10 ns), modes of its own     the two-cycle read: 390,370 range
                   389,000 range cells/s; modes with no period      whose functional SDC takes CORE_PERIOD, and a    cells/s and 49,435 acceptance cycles at
                   variable and a status budget in one shared file  status budget of its own                         10 ns, 351,338 and 45,845 at 11.111 ns
                   cannot serve two configurations                  (signoff/bayard_bf_100.modes.toml,
                                                                    signoff/bayard_bf.modes.toml)
   S2   serious    a bank capture at the first edge after the       assertions in accum_bank that u_stored loads     make bench-multicycle-negative: on a    closed
                   access in place of the second passes simulation, exactly two cycles after an access, with no      copy whose capture enable comes one
                   equivalence and the multicycle timing check      macro access at the edge between; the multicycle cycle early
                   alike                                            is set in the functional mode only               (tests/faults/bank_capture_early.patch)
                                                                                                                     all three assertions must fire
   S3   serious    the SDC comparison of the hand-off views would   these four are expected differences of the       check-abstract against release          closed
                   fail the 100 MHz views on the period, the        comparison; the integration notes name the       2.1's views
                   uncertainty, the bounds that follow the period   bank-read exception
                   and the multicycle
   S4   moderate   a designed clock offset at the capture registers no offset is used; the two-cycle read of S2 is   as S2                                   closed
                   cannot close the bank read at 10 ns              the design
   S5   moderate   the floorplan stage derived the outline again at the stage keeps release 2.0's die and reports    check-floorplan and                     closed
                   62% from the 3.0 netlist, which no longer gives  the starting utilization (62.19% for the         check-floorplan-die-negative
                   release 2.0's die, and would stop                synthesized 3.0 netlist); the floorplan check
                                                                    holds the die to that outline
   S6   moderate   at 100 MHz the workload's power exceeds the      the 90 mW bound holds in the 90 MHz              power figures of run record 20          closed
                   90 mW bound, which was set at 90 MHz             configuration; the 100 MHz configuration aims at
                                                                    236 nJ per range cell
   S7   minor      the plan did not state the recovery check in the recovery in the functional mode is a full-cycle  sign-off timing of both configurations; open
                   functional mode, the acceptance cycles at the    check; acceptance cycles recorded for both       the acceptance figures of S1;
                   new period, the cause of the global-route        configurations, each under 50,000; the           run record 20
                   overflow or CI's time                            global-route overflow removed at its cause; CI's
                                                                    time recorded
   ==== ========== ================================================ ================================================ ======================================= ========

Rows S1, S2, S4 and S5 were closed by runs on the RTL and scripts of commit
91d0a73. ``make bench`` gave the figures of S1 with each configuration's
design file, and every run of both lists, the header_geometry run included,
also passed at eight lanes (``make bench-lanes``). The negative run of S2
(``make bench-multicycle-negative``) saw each of the three read assertions
fire. ``make place`` kept release 2.0's die (2948.16 x 2109.24 um) at a
starting utilization of 62.19% for the synthesized netlist,
``check-floorplan`` passed on that placement, and
``check-floorplan-die-negative`` failed the check on the die alone. The
sign-off timing named in S7 was not run for this review. S3, S6 and S7 stay
open until check-abstract, the power figures and the global-route fix are
recorded in run record 20.

Run 20 (runs/run20_release30.rst) closes S3 and S6: ``make check-abstract``
holds the 100 MHz views to release 2.1's with exactly the listed constraint
changes, and the workload takes 81.51 mW at 90 MHz (bound 90 mW) and
90.12 mW at 100 MHz, 230.9 nJ per range cell against the aim of 236 nJ. Of
S7, recovery in the functional mode reads +5.339 ns at 100 MHz and the
acceptance cycles are those of S1; global routing still ends with 15 edges
over capacity, with nine trials recorded in run 20, so S7 stays open.

The geometry-packet finding of the plan review is settled. It asked whether,
at the shorter period, the core could read a table set sent right behind a
transmitter-0 header before that header's copy. The case
tests/cases/header_geometry (``make bench-extra``) passes at 10 ns and
11.111 ns, at four and eight lanes, and the sequencer decides a
transmitter-0 ping in one core cycle, so the suspected race does not occur
(Bayard-BF top testbench, section 4.6).

12 Review of the release 3.1 plan
=================================

Release 3.1 is release 3.0's netlist on a macro plan whose pin edges each
face their own channel or the core band, with metal fill in the block and
the kit's density and extra rules judged on the filled layout. The plan was
reviewed before the work against the macros' views and layouts, the kit's
density, fill and extra rule decks, the flow's fill rules and the project's
scripts at release 3.0. The findings are listed below with the check or run
that covers each, all on the release 3.1 layout (run record 21).

.. table:: Findings on the release 3.1 plan

   ==== ========== ================================================ ================================================ ======================================= ========
   No.  Severity   Failing case                                     Fix                                              Test or run                             State
   ==== ========== ================================================ ================================================ ======================================= ========
   T1   serious    fill kept off the macros cannot meet Metal5's    Metal1 to Metal4 fill stays off the macros,      the fill configuration's density rules; closed
                   window minimum, since the windows at the east    Metal5 and TopMetal1 fill covers them; each      window_density.py on the finished GDS
                   corners are 83 to 84% macro and the grid straps  window's expected Metal5 density is in the
                   give Metal5 about 15% there                      specification (section 8.3)
   T2   serious    the fill configuration turns density on, and     it runs as --only drc, not at --release, with    make drc-extra, verdict SIGNOFF         closed
                   TopMetal2's global minimum (TM2.c) fails on      TM2.c as an open row whose reason gives          PARTIAL
                   every block, so at --release it fails by         TopMetal2 to the SoC
                   construction
   T3   serious    the flow's extraction uses the sign-off's rules, the sign-off extraction is measured with and     make fill-rc                            closed
                   so it cannot stand in for timing with fill       without fill, and the effect is bounded by a
                                                                    windowed extraction that reads the filled GDS,
                                                                    with timing taken again at the worst ratio
   T4   serious    Activ needs fill for its 35% global minimum but  metal fill goes into the database from the       the density rules (Activ), make         closed
                   the technology view has no Activ, and the        project's own rules without TopMetal2; Activ     check-fill
                   flow's fill rules also fill TopMetal2            fill is drawn in the GDS merge in the keep-outs
                                                                    and the die margin only
   T5   moderate   make drc-extra switched a key that release 3.0   the fill configuration switches the extra rules  make drc-extra in the release run       closed
                   had moved into an included file, and stopped;    on and includes no file that sets them; every
                   TopMetal1 fill at 3.0 um sits on TM1Fil.b        fill space stays above the kit's minimum by at
                                                                    least six grid steps (TopMetal1 3.05 um)
   T6   moderate   the output FIFO pair cannot be turned without    the pair keeps its orientation and channel and   check-floorplan (strip rows), make      closed
                   closing the 10-row strips toward the outer banks moves 40 um west, leaving a 60 um cut            plan-tracks
   T7   moderate   fill reached the outline, within the SoC's       fill keeps 0.5 um (3.05 um on TopMetal1) from    make check-fill and                     closed
                   wire spacing of the block's edge                 the outline; the integration notes state it      make check-fill-negative
   T8   minor      the plan quoted run 15's densities and 220 tied  density run on release 3.0's GDS before fill;    make density on release 3.0, make       closed
                   pins per two-port macro                          pin counts from the placed netlist (262 tied,    plan-tracks
                                                                    114 live)
   ==== ========== ================================================ ================================================ ======================================= ========

Two targets of the plan were missed after three attempts each, and are open
in tb/pending and the README. Global routing ends with no edge over
capacity at the release's placer seed and the next, and with one edge one
track over at a third. Metal2's global density stays under the kit's 35%,
since the pin stubs of the cell rows leave too few gaps for fill tiles.

The release run found two faults that the review had not named. The north
pin group is centred on the logic column, so the element buffers' move
shifted it 19.68 um east, and one TopMetal1 strap now ends over a keep-out
and is trimmed 0.41 um at each end: ``make check-abstract`` fails, and the
release is not the planned drop-in. The view writer's extraction appears to
read part of the fill, which the sign-off's does not, and ``make
check-handoff`` fails on fe_tready's output arc. Both stay open.
