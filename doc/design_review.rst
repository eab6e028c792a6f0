==========================================
Waterline-VCAT design review
==========================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a concrete failing case,
restated in the project's terms with the fix that the specification now
carries and the test or run that must show it. Section numbers refer to the
Waterline-VCAT specification.

==== ========= ======================================================== ========================================================== ==============================================
ID   Severity  Failing case                                             Fix                                                        Covered by
==== ========= ======================================================== ========================================================== ==============================================
R1   serious   A delay step of 1 or 2 bytes puts J1 between pointer     The jump is rounded so that the phase at the new read      bench run of delay steps of +1, +2 and +3 bytes
               positions, so the path overhead goes out shifted.        count is a multiple of 3. Realignments are made at         checking J1, H4 and B3
                                                                        payload position 0 and keep that property (6.3, 6.4).
R2   serious   A new delay taken at an arbitrary cycle leaves stale     A new delay is applied at the AU-4's pointer decision, the bench run of repeated delay changes on one
               bytes in the read buffers, and a refill stall empties    buffers are refetched in its 36 overhead word times, and   lane, checking that no frame is lost
               the transmit FIFO, which resets the direction.           the engine never stalls (6.4).
R3   serious   An incoming NDF moves J1 in the stored stream while the  A realignment queue of 2 entries per AU-4 records the       bench run of an incoming NDF at a large delay,
               read side keeps counting the old phase, so H4 and B3     write count and new phase, and the read side takes it when and of AIS then a new pointer
               land on payload bytes for ever.                          it reaches that byte (4.5, 6.3).
R4   serious   A stopped receive clock lets the read side run past the  A region that runs empty is sent as AU-AIS from the next    bench run and netlist runs of a receive clock
               written data and resend old payload under valid          frame, and reading resumes inside the new stream (6.5).    stop and restart
               pointers.
R5   serious   The transmit gate's enable synchronizer was reset by the The enable synchronizer runs on the ungated clock and is    netlist transmit stop/restart runs, bench run
               direction reset, so a gate could never reopen.           reset by ``rst_n`` alone (9).                              enabling transmit long after reset
R6   serious   Too few rows near the south pins of the partition for    The core pins are registered in a 60 um south feed-through placed partition and its floorplan check,
               the pin registers and the reset retiming flop.           with standard-cell rows (10).                              flat timing of top-to-partition paths
R7   moderate  The core side of the transmit direction left reset       The core side leaves reset only after the line release has netlist stop/restart runs, checking an empty
               before the line side, so the FIFO held words at release. been synchronized back (2.3).                              FIFO at release
R8   moderate  The activity divider was cleared by its own domain's     The divider has its own reset synchronizer driven by       netlist stop/restart runs
               reset, so a stopped clock could never be seen to run.    ``rst_n`` alone (9).
R9   moderate  A lone member could reach 0.87 ms only with its lane     Small regions for the three neighbours, so the lone member bench run at the largest single-member delay
               neighbours sent as AIS.                                  keeps nearly the whole lane (5.3, and S5 below).           with the line clocks 100 ppm apart
R10  moderate  Y and 1* sent as zero make an STS-3c receiver declare    Y is sent as ``0x9B`` and 1* as ``0xFF`` (3.2).            bench check of the whole pointer row
               loss of concatenation.
R11  moderate  Feed-throughs of repeaters only were plain channels over Both feed-throughs are 60 um logic channels (10).          floorplan check script on the placed partition
               the 30 um limit.
R12  moderate  Ties, port buffers, enable multiplexers and fanout trees Staging registers load through clock gates, and the cell   cell counts at first synthesis in the runs
               were left out of the cell budget.                        table counts ties, buffers and trees (12).                 record
R13  moderate  SRAM input hold of 0.4 to 1.4 ns at the slow corner      SRAM clock pins lead their input registers by about        hold at both corners in the partition's
               cannot be met by a register beside the SRAM alone.       0.15 ns, and delay cells cover the rest (11).              sign-off run
==== ========= ======================================================== ========================================================== ==============================================

2 Cases from the second reading
===============================

A second reading of the plan, without simulation, gave six further cases. Each
held for the plan as written and changed the specification as shown. The last
column names the test that must show it.

==== ========= ======================================================== ========================================================== ==============================================
ID   Severity  Failing case                                             Fix                                                        Covered by
==== ========= ======================================================== ========================================================== ==============================================
S1   serious   A transmit clock stopped for 8 frames while the receive  Every transmit reset restarts each AU-4: AU-AIS until the  bench run of a transmit clock stop and restart
               side writes on laps the stopped read pointer, so the     fill reaches the set delay, then a jump with the phase     checking delay and pointers on that port
               kept pointer and J1 count are wrong after restart.       from the write side and the new data flag (6.5).
S2   serious   A receive outage shorter than the delay is taken up by   A resumption adds an interrupted entry. The read side      bench run of an outage shorter than the delay
               the fill, so the delay stays short by the outage for     sends AU-AIS on reaching it until the new bytes have aged
               about a second, and J1 can fall between pointer          by the set delay, then jumps with the new data flag (4.5,
               positions.                                               6.5).
S3   serious   After a long receive outage the read pointer set to      The read side resumes inside the new stream only (6.5).    bench run of a receive clock stop longer than
               ``W - D`` points at bytes sent before the outage, which                                                             the delay
               go out again as valid payload.
S4   moderate  A delay change that jumps over a queued realignment      Entries are kept by write count until overwritten, and a   bench run of a delay change across a queued
               keeps the old J1 phase, and a later lap takes a wrong    jump takes its phase from the oldest kept entry after the  realignment
               one.                                                     new read count (4.5, 6.4).
S5   moderate  The largest delay filled the region and both read        The set delay is capped at ``8S - 6`` bytes and the        bench run at the largest single-member delay
               buffers, so with the incoming and outgoing overhead      minimum region is 4 words, from the fill excursion of      with unaligned receive and transmit frames
               gaps apart a word is written over before it is read.     ``D +/- 15`` bytes (5.3). A lone member then reaches
                                                                        16,282 bytes (0.866 ms), and four equal members 0.218 ms.
S6   moderate  An event landing between the two H4 frames of one        H4 settings go to a pending copy that is loaded at the     bench run of an event landing mid control
               field sends half the old and half the new value          start of the member's next control packet (7.1).           packet
               under a valid CRC-8.
==== ========= ======================================================== ========================================================== ==============================================

Case S5 changes the plan's minimum region from 2 to 4 words and its largest
single-member delay from 16,352 to 16,282 bytes. Both still meet the
requirement of 0.87 ms for one member (to two figures) and 0.21 ms each for
four.

3 Release 1.1 review
====================

Release 1.1 adds clear on read to the status counters (8.4) and is made as a
functional ECO on the routed top of release 1.0. Its plan was reviewed ahead
of the ECO and gave the five cases below, each with its fix and the test or
run that must show it. A case stays open until that test or run has passed.

==== ========= ====================================================== ====================================================== ========================================== ===========
ID   Severity  Failing case                                           Fix                                                    Covered by                                 Final state
==== ========= ====================================================== ====================================================== ========================================== ===========
E1   serious   The plan gave the read clear a one-bit next value. A   A read with the bit set widens each counter's existing equivalence of the ECO'd netlist with the  closed
               counter at 5 that is read with the bit set and no      clear term, which enables its clock gate and clears    patched RTL in the ECO's sign-off, the
               event loads 0 into bit 0 and bits 31:1 of 5 + 1 into   all 32 bits, and bit 0 takes the event on a read       cells-added goal of its frozen check, and
               bits 31:1, so it holds 6, and every later read returns (8.4). The edit is made at those nets with a predecode the unit test's read-clear case
               6. Made correct by copying the fan-in cone of each     and fanout buffers, about 200 to 300 cells, and is
               changed register, the ECO would copy all 48 counters,  proved by equivalence with the resynthesized patched
               about 5,800 cells against 150 to 300.                  RTL.
E2   serious   Routing only the changed nets stopped with DRT-1010 in Clock nets keep their wires. The changed nets are      the nets-rerouted goal of the frozen       closed
               runs 16, 25, 28 and 30. With the wires that hold an    routed in a scratch session with every other net held  check, and flat timing and skew on the
               extended point also taken up, the router rerouted      as special wiring, and the new wires are spliced into  ECO'd netlists
               every net over the old wires (380,967 violations at    the database. If that fails as well, every signal net
               60% of its first pass in run 28, 655,124 in its first  is rerouted with the clock nets held, and the targets
               pass in run 30, both on copies of the partition). The  and the run record say so.
               ECO stage now takes up every signal wire, clock nets
               included (24,220 on the top in run 32), so it reroutes
               the whole top and its ``core_clk`` tree, whose flat
               skew has 0.024 ns of margin (10.3).
E3   serious   The new flop, copied from the resynthesized netlist,   The flop is clocked from an ungated leaf beside the    flat timing and skew on the ECO'd          closed
               would hang on the ``core_clk`` pin net ahead of the    register port that has room under the fanout limit and netlists, and the slack and electrical
               trunk and the buffers that align the top's tree, about an arrival inside the skew window, and is placed       checks of the ECO's sign-off
               4 ns earlier than every other register (the top's own  beside that leaf's sinks. It is listed as an exception
               insertion is 4.307 ns in run 31). Flat skew would be   to the frozen clock tree, with its reason (8.4).
               about 4.5 ns against 0.8 ns, with a hold miss into the
               enables of the 48 counter clock gates. A leaf that
               already drives 8 sinks, the fanout limit, cannot take
               it.
E4   moderate  The top-level testbench cannot reach saturation (2^32  A unit test of the patched ``vcat_status`` drives      the unit test, which must fail on the      closed
               events, 9 to 10 days of simulation at the rate of the  requests and events in chosen cycles and starts a      ``vcat_status`` of release 1.0, and the
               bench runs in run 32), cannot place an access and an   counter near saturation. The top-level testbench keeps top-level testbench's sum check
               event in one cycle through the request synchronizer,   its check that the values read add up to the events,
               and cannot preload a counter in the netlist runs.      with the phase of the request swept. Cases that
                                                                      neither reaches are listed.
E5   minor     A core reset during a read held with the bit set       The specification states that a core reset clears the  bench case of a read held across a core    closed
               clears the bit, so the read is served after the        bit and that software sets it again (8.4). The         reset with the bit set
               release without a clear. Software that does not expect Waterline-VCAT interface description gives the case in
               this adds that value twice.                            its section 6.
==== ========= ====================================================== ====================================================== ========================================== ===========

The states are those of run 34. E3 is closed by the ECO'd netlists: the new
flop hangs on a register port leaf that had 3 sinks, the frozen clock tree
check passes with that one sink excepted, sign-off slack passes in both modes
at every corner, and flat core skew stays at 0.776 ns over 48,320 registers
(runs 33 and 34). E4 and E5 are closed by the unit test and the
``clear_on_read`` run, which pass on the patched RTL and fail on release
1.0's. E1 is closed by run 34's sign-off of ``vcat_top_eco``: the
equivalence check proves the next state of all 3,063 registers against the
patched synthesis, the 48 counters and ``reg_rdata[0]`` included, with 262
cells added against a bound of 262. In run 33 ``reg_rdata[0]`` had differed,
because its read-back was ORed into the old D pin with a state decode that
differs in state codes that the register port never reaches; the script now
copies that one bit's cone from the patched synthesis. E2 is closed by the
same run: the changed nets were routed in the scratch session with every
other net held (five rounds, 1,266 nets, and one antenna round of 23 nets),
every clock net but the new sink's leaf kept its wires, the sign-off routing,
LVS, DRC and antenna checks pass, 1,235 nets count as rerouted against a bound
of 1,371, and flat timing passes 16 of 16 with core skew 0.776 ns. In run 33
the held nets had lost the router's patches, which gave 12 shorts and 119
spacing violations, and rerouted held nets broke the antenna ratio.

4 Release 1.2 faults
====================

Six faults of the partition's RTL were found by cases worked through the
specification and run on the RTL, F1 to F4 in release 1.1 and F5 and F6 in
the first RTL of release 1.2 (commit ``6241dee``). Each is mended at its
cause in release 1.2, and each has a case in the ``restarts`` run of the
top-level testbench that fails on the RTL where it was found and passes on
release 1.2's (verification plan, sections 2.2, 3.8 and 3.9). The faults
are given in the following table.

==== ========= ====================================================== ====================================================== ==========================================
ID   Severity  Failing case                                           Fix                                                    Covered by
==== ========= ====================================================== ====================================================== ==========================================
F1   serious   A receive clock stop inside the word of an incoming    A stream stop (stop event, frame error, receive        ``stop_in_word`` of the ``restarts`` run
               new data flag drops the word's bytes but keeps the     reset) clears every entry made in the dropped word,
               realignment entry made in it. The read side takes the  one on its boundary included (F5), and an entry made
               stale entry, runs from the old stream into the new one in the cycle of a frame error is not kept (4.4).
               and, after a transmit restart, jumps to before the
               interrupted entry and sends bytes from before the
               outage.
F2   serious   A transmit restart clears ``MF_COUNT_N``, so every     The frame and multiframe counts run on the port's      ``multiframe_restart`` of the ``restarts``
               later event of the port's list fires late by the       core reset, and a frame cut short by a transmit reset  run
               multiframes counted before it.                         counts at the reset (8.2).
F3   moderate  After a frame error every AU-4 reaches NORM one frame  The bypass of the pointer interpreter at the first H2  ``frame_relock`` of the ``restarts`` run
               late, because the first aligned pointer row is         after a frame error is removed. The frame error
               discarded, so AU-AIS goes out one frame longer.        already returns every interpreter to LOP (4.3, 4.4).
F4   moderate  Receive clock pauses too short to be declared a stop,  The assertion is removed. The read stage drains such   ``receive_pauses`` of the ``restarts`` run
               or close incoming increments, at the least delay take  an AU-4 at the late word's boundary and resumes it at
               the fill below 9 bytes, and the read stage's assertion the set delay (6.5).
               that a written word is fetched before its first byte
               is sent stops the simulation on legal input.
F5   serious   An incoming new data flag in the frame whose payload   Every entry made in the word being written is marked   ``boundary_stop`` of the ``restarts`` run
               position 0 lies on a word boundary makes an entry      open, the one on its boundary included, so a stop
               there, and a frame error two bytes later keeps it.     drops it with the word (4.4).
               The read side takes it in place of the resumption's
               interrupted entry at the same count and sends the new
               stream 633 bytes after it was written, not 7,671.
F6   serious   A transmit restart parks ``R`` on ``W`` inside a word, A negative fill counts as below every set delay, so    ``restart_stop`` of the ``restarts`` run
               and a stream stop then takes ``W`` back below ``R``.   there is no jump and no decrement, and ``AU4_FILL``
               The negative fill counted as reaching ``D``, so the    reads 0. The AU-4 waits until ``D`` bytes are
               AU-4 jumped at once into bytes written before the      written after ``R`` (6.5).
               restart.
==== ========= ====================================================== ====================================================== ==========================================

5 Release 1.2 clock review
==========================

The clock changes of run 39 (the SRAM clock lead, the trunk's routing rule
and the top's alignment offsets) were reviewed once, by a reviewer who had
the requirements, the specification and the change. The findings are given
in the following table. None fails run 39's layout.

==== ========= ====================================================== ====================================================== ==========================================
ID   Severity  Failing case                                           Fix                                                    Covered by
==== ========= ====================================================== ====================================================== ==========================================
C1   minor     The alignment ceiling compares the top's latest        None in run 39, where the ceiling did not bind and the flat timing of the next top, against the
               register on the global route estimate with the         flat insertion check governs. The ceiling is to take   tree step's latest
               partitions' latest (pins plus the view's latest, less  the estimate's errors as the target does, or be
               0.05 ns). On run 39's first top the estimate put the   removed, in the next flow change (10.3).
               top's latest register 0.386 ns early against flat
               timing and the pins 0.33 ns late, so the ceiling lets
               the top's latest reach about 0.24 ns past the
               partitions' flat latest.
C2   minor     The top's event SRAM keeps a clock lead of 0.35 ns. In None in run 39, whose earliest sink is a partition     flat timing of run 39's ECO'd top, the
               run 37's trial its clock pin was the earliest flat     SRAM at 4.053 ns. The top's lead is to be 0.15 ns as   event SRAM's clock pin
               sink (4.032 ns, flat skew 1.090 ns). With run 39's     well in the next flow change (10.3).
               latest sink at 4.706 ns it breaks the 0.8 ns skew once
               its input registers average below about 4.26 ns, and
               the top's registers start at 4.248 ns.
C3   minor     The alignment offset of -0.25 ns takes the partitions' None in run 39, whose top lies inside the partitions'  flat timing by level of the next top,
               register mean as 0.15 ns above their view's mean. The  window. The offset is to be fitted again on run 39's   against the tree step's means
               view's earliest path is now an SRAM pin, so its mean   figures, or the partitions' mean taken from registers
               rose from 1.983 to 2.094 ns, and the target came about only, in the next flow change (10.3).
               0.1 ns late. On run 39's first top the estimate's
               errors were 0.325 ns (pins) and 0.183 ns (top's
               registers), not the trial's 0.357 and 0.046 ns.
==== ========= ====================================================== ====================================================== ==========================================
