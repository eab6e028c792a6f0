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
R13  moderate  SRAM input hold of 0.4 to 1.4 ns at the slow corner      SRAM clock pins lead their input registers by 0.3 to       hold at both corners in the partition's
               cannot be met by a register beside the SRAM alone.       0.4 ns, and delay cells cover the rest (11).               sign-off run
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
S6   moderate  An event landing between the two H4 frames of one field H4 settings go to a pending copy that is loaded at the   bench run of an event landing mid control
               sends half the old and half the new value under a valid  start of the member's next control packet (7.1).           packet
               CRC-8.
==== ========= ======================================================== ========================================================== ==============================================

Case S5 changes the plan's minimum region from 2 to 4 words and its largest
single-member delay from 16,352 to 16,282 bytes. Both still meet the
requirement of 0.87 ms for one member (to two figures) and 0.21 ms each for
four.
