==========================================
Waterline-VCAT verification
==========================================

1 Testbench
===========

The top-level testbench ``vcat_tb`` checks ``vcat_top`` at its pins and
through its registers only. It was written from the Waterline-VCAT
specification and interface description, not from the RTL. Each port has an
STM-16 source on its receive bus and a framer and checker on its transmit bus.
A four-phase register host, nine clock generators and a check of the through
bus complete it. The design stands once, as ``dut``, with its parameters as
delivered, and ``test_mode``, ``scan_en`` and the scan inputs held at 0.

The files are listed in the following table, in compile order.

=========================== ==========================================================
File                        Contents
=========================== ==========================================================
``tb/vcat_tb_pkg.sv``       shared state, register map, stream helpers, error count
``tb/vcat_clock_gen.sv``    clock with settable period, stop, restart and edge placement
``tb/vcat_reg_host.sv``     four-phase register host with latency measurement
``tb/vcat_line_source.sv``  STM-16 source and model of the receive pointer interpreter
``tb/vcat_line_checker.sv`` frame sync, pointer rules, VC-4 extraction and checks
``tb/vcat_tb.sv``           harness, through bus check, helpers and the runs
=========================== ==========================================================

Verilator 5 builds it with ``--binary --timing``, and each run is one
``+test=`` entry, with ``+period_ns=11.764`` setting ``core_clk``. A run ends
with ``BENCH PASS`` only when no check has failed, and a watchdog in simulated
time ends every run.

In the ``workload`` run every line clock runs free from its own start phase,
with offsets from 77.76 MHz of -100, +52, -79 and +63 ppm on ``rx_clk_0`` to
3 and +100, +22, +88 and -17 ppm on ``tx_clk_0`` to 3. Its edges are placed
on a 1 ps time line, so they slip across those of ``core_clk`` throughout the
run, and the FIFOs, synchronizers and clock monitors see every phase. The
fill of ports 0 and 2 falls by up to 0.47 bytes a frame, so the transmit side
makes its own justifications, while each justification pair on ports 1 and 3
still needs two outgoing justifications four frames apart. The offsets were
chosen to drift against each port's incoming justification, because a faster
drift in the direction of a pair can leave the AU-4 held by the four-frame
spacing when ``AU4_FILL`` is read at the end of the run, 4 bytes off the
delay. In the ``registers`` run the line clocks run at exactly 12.858 ns, all
in one phase unless ``+spread_phase`` is given, so that run applies the
stated period of all nine clocks. In the other runs each line clock keeps its
ideal edges at 12.858 ns, or 100 ppm slower where the run asks for it, but
each rising edge is moved to the first rising edge of ``core_clk`` at or
after the ideal one, and the line clock falls with ``core_clk``. Every edge
then shares a time step with ``core_clk``, which saves the design's
evaluation at a time step of its own (section 3.1). ``+exact_clocks`` gives
the exact periods in those runs.

The plusargs in the following table help to debug a failing run.

============================ ================================================================
Plusarg                      Effect
============================ ================================================================
``+errors=N``                print the first N errors (40 by default), count the rest
``+watchdog_frames=N``       end the run after N frames of simulated time
``+exact_clocks``            line clocks at their exact period, not on ``core_clk`` edges
``+spread_phase``            with exact periods, give every line clock its own phase
``+trace=N +trace_port=P``   print N words of port P's transmit bus, pointer words and row ends
``+debug_acquire``           list the written bytes near a failed acquisition
``+debug_source``            print the receive model's pointer decisions for AU-4 0
============================ ================================================================

1.1 Sources
-----------

Each source sends a framed STM-16 with odd parity and 16 AU-4s. Every VC-4
carries J1, a valid B3, C2 and an H4 multiframe with MFI-1, MFI-2 and a
control packet whose SQ, CTRL, GID, MST and RS-Ack differ from member to
member and from packet to packet, closed by a valid CRC-8. Payload bytes come
from a hash of port, AU-4 and byte count, and never take the values 0x00 or
0xFF, which are kept for stuff and AU-AIS. On request a source sends a new
data flag with a new pointer, an increment, a decrement, AU-AIS, an invalid
pointer, a corrupted B3, parity errors, or a missing or misplaced frame start.

A source also models the design's receive pointer interpreter (specification
section 4.3), so it knows which bytes the design writes. Every written byte
is kept by write count with the phase the design gives it and the marks of
realignment and resumption entries. Word-boundary rounding at an outage is
modelled as well, and a queue entry made inside the dropped word, or on the
boundary that the write count returns to, is dropped with it. A misplaced
frame start is modelled as two frame errors, since the engine takes it as
word 0 at once and then meets the true frame start at another word, on
which it aligns. The bench releases a receive direction inside a frame and
confirms it in ``CLOCK_STATUS`` before the next frame start, so the frame on
which the design aligns is known.

1.2 Checkers
------------

Each checker drives ``pN_tx_fsync`` once per frame and expects word 0 three
edges after the edge that samples it. It checks the parity of every word. A
transmit direction that is waiting must send zero words with parity high, and
its first frame must carry 0x00 or 0xFF in rows 0 to 2.

For every AU-4 the checker reads the whole pointer row (H1 with SS = 10, Y =
0x9B twice, H2, 1* = 0xFF twice, H3) and follows the outgoing pointer as a
downstream receiver would. It enforces the justification spacing, the new
data flag after AU-AIS, a jump or a realignment, and the pointer hold of
section 1.3. Section overhead bytes must be zero,
AU-AIS must be 0xFF in the pointer row and payload, and increment stuff must
be zero.

Each VC-4 byte is matched to the stream sent in. After a new data flag the
checker finds the byte at payload position 0 among the bytes written near the
set delay, then follows the stream byte by byte. It checks that the phase the
pointer gives every byte equals the phase of that byte at the input, which
places J1, B3 and H4 exactly. It recomputes B3 over the VC-4 as sent and
derives the expected H4 from the received H4, the context's active copy and
the previous multiframe's MFI-2, including the regenerated or inverted CRC-8.
Bytes after an interruption must be stuff, and a byte already sent before an
outage must never come back. A stuff byte on a word boundary with at most 16
bytes of the AU-4 written after it also ends the valid bytes (section 4).

Once an AU-4 has settled, every byte must have been written between D - 18
and D + 18 bytes before the byte entering the receive pins at the moment it
leaves the transmit pins. The check pauses from an incoming outage to the new
data flag that ends it.

1.3 Pointer hold after a new data flag
--------------------------------------

The bench holds the outgoing pointer of an AU-4 for the three frames after
each new data flag. The rules it checks at the transmit pins are given in the
following table. A frame is counted from the pointer row that carried the
flag, and the hold ends at the pointer decision in row 2 of the fourth frame.

==== =================================================================== ====================================================
Rule Behaviour                                                           Checked as
==== =================================================================== ====================================================
1    No pointer operation is made in the three frames after a new data   any new data flag, justification or pointer change
     flag: no jump, realignment or resumption with its new data flag,    in those three pointer rows fails, AU-AIS is allowed
     and no justification. The pointer value and the new data flag
     bits stay as they were sent.
2    A delay change or map write made inside the hold stays pending and  the jump and its new data flag come in the pointer
     is applied as a jump, with its new data flag, at the first pointer  row of the fourth frame, to the last value written,
     decision after the hold. Several writes make one jump, to the last  and the delay measured from then on is within 18
     value.                                                              bytes of it
3    A realignment that the read side reaches inside the hold ends the   the byte at the entry and up to the next pointer row
     valid bytes there, as an interrupted entry does. The AU-4 sends     must be stuff, AU-AIS follows, and the resumption
     stuff bytes up to its next pointer row and AU-AIS from that row,    must come at the first decision after the hold at
     then resumes by a jump to W - D with a new data flag at the first   which D bytes of the new stream had been written
     decision that is both after the hold and has D bytes of the new     (allowing two rows for the pins)
     stream. AU-AIS may start inside the hold.
4    Outside the hold nothing changes.                                   the checks of section 1.2
==== =================================================================== ====================================================

A write acknowledged within 3.5 frames of the flag is judged under rule 2,
and the deadline of two decisions for any other write is counted from the
end of the hold. A realignment counts as reached inside the hold when its
byte falls before the third pointer row after the flag, since it would
otherwise be announced in one of the three rows that must hold. Each error
names the rule it breaks.

1.4 Registers, clocks and through bus
-------------------------------------

The register host raises its request on its own time base, so requests land
at every phase of ``core_clk``. It checks that every acknowledge comes within
18 core cycles and that a write returns zero data. The through bus check
compares ``through_out`` on every ``core_clk`` cycle with ``through_in`` two
edges earlier, through every reset.

2 Runs
======

The five runs are given in the following table. Findings R1 to R13 and cases
S1 to S6 are those of the design review, sections are those of the
Waterline-VCAT specification unless marked as the interface's, and the
simulated time is that of a run that passes every check.

==================== ============================================================= ======================== =========
Plusargs             Stimulus and checks                                           Covers                   Simulated
==================== ============================================================= ======================== =========
``+test=workload``   four ports at full rate, delays 24, 1,200, 2,600 and 4,090 on 3, 6, 6.4, 7             1.72 ms
                     every lane, H4 rewrites on every member, frame sync every
                     second frame on port 3, an incoming justification on each
                     port, and two in consecutive frames just after the first new
                     data flag on port 1 AU-4 12 and port 3 AU-4 4 (hold-off and
                     spacing of the outgoing ones, fill read back), counters and
                     state registers, ``FIGURE line_bytes_per_cycle`` over two
                     measured frames, all eight line clocks free-running at
                     their own offsets and phases (section 1)
``+test=registers``  every register kind back to back, unused addresses, event     interface 3 to 6         0.69 ms
                     list halves, low half not seen by the scheduler, head write
                     racing the scheduler, event against software write, parity
                     counter cleared while counting, incoming state, all nine
                     clocks at their exact periods
``+test=events``     on port 0, 37 events firing mid packet (MFI-2 offset, SQ,     R1, R2, R3, R9, S2, S4,  3.58 ms
                     CTRL, GID, MST, RS-Ack, corrupted CRC-8), corrupted incoming  S5, S6, 4.3, 5.3, 6.4,
                     B3 on four AU-4s. On port 1, an event waiting for the next    6.5, 7, 8.2, pointer
                     multiframe, two H4 writes before one packet, steps of +1, +2  hold (section 1.3)
                     and +3 bytes on AU-4 1, three rounds of changes on the four
                     AU-4s of lane 0 at once, on AU-4 6 a delay change that jumps
                     over a queued realignment, on AU-4 5 a delay above its
                     region's limit, and map writes, then map reads that must make
                     no jump. On port 1 AU-4 11 (2,000 words, 12,200 bytes), two
                     realignments queued ahead of the read side with the older
                     entry in the second slot. The pointer hold case: within three
                     frames of the first new data flag, a delay write, a map write
                     and a second delay write on port 1 AU-4 9, and an incoming
                     NDF on AU-4 14. On ports 2 and 3, one member at 16,282 bytes
                     (2,036 words) with its lane's other members at the minimum,
                     ``tx_clk_2`` and ``rx_clk_3`` 100 ppm slow, incoming NDF at
                     that delay, then AU-AIS for three frames and a new pointer,
                     map writes on port 2, and on port 3 LOP from invalid pointers
                     and three equal new pointers. On AU-4s without a region, the
                     interpreter goes from NORM through LOP and AIS back to NORM
                     and the other way round, and a pointer steps from 782 to 0
                     and back
``+test=resets``     ``rx_clk_1`` stopped for 2.6 frames with four members of      R4, R5, S1, S3, 2.3,     2.86 ms
                     4,090 bytes per lane (detection time, AU-AIS after the        3.4, 4.2, 4.5, 6, 9,
                     drain, release time, delay after the restart), port 3         interface 3.1
                     transmit enabled late and ``tx_clk_2`` gate closed and
                     reopened, each until settled, and meanwhile on port 0 AU-4s 2
                     and 3 (800 words) new data flags in three frames in a row, a
                     realignment queue overflow that restarts each alone. Then 25
                     receive parity errors with a counter clear and port 0 frame
                     sync moved off word 0, a transmit reset of port 2, and on
                     port 3 a receive reset, 9 parity errors and a missing frame
                     start, all in traffic with accesses right after each release.
                     Last a core reset with a write held across its release, and
                     traffic again on all ports
``+test=restarts``   six cases on the four ports (section 2.2): ``rx_clk_0``       2.1, 4.2, 4.3, 4.4, 4.5, 2.03 ms
                     stopped inside the word of an incoming NDF on AU-4 1 (960     5.3, 6.4, 6.5, 8.2, 9
                     words, 7,600 bytes), on port 1 a frame start misplaced two
                     bytes after incoming NDFs on a word boundary on AU-4s 0 to
                     3 (2,036 words, 7,600 to 7,900 bytes), then its frame sync
                     moved in its sixteenth frame with an event waiting for
                     multiframe 1, a missing frame start on port 2 and then a
                     moved frame sync with ``rx_clk_2`` stopped right after the
                     first decision, and ``rx_clk_3`` paused four times for 14
                     core cycles with every AU-4 at 24 bytes
==================== ============================================================= ======================== =========

Every run checks every port's transmit bus and the through bus throughout,
and compares the status counters with what the sources sent and the checkers
saw. The five runs simulate 10.88 ms in all.

The ``events`` and ``resets`` runs drive several independent steps at once on
different ports, because the cost of a time step hardly depends on how much
traffic the design carries (section 3.1). The steps that measure a time in
core or line cycles are made while no other step uses the register host. For
debugging, ``+test=largest``, ``+test=parity``, ``+test=delay_steps``,
``+test=clocks`` and ``+test=pointer_hold`` run one part alone on ports 0 and
1 (on port 0 for the delay steps, on all four ports for the clock steps, and
on port 1 for the pointer hold case). ``+test=stop_in_word``,
``+test=multiframe_restart``, ``+test=frame_relock``,
``+test=receive_pauses``, ``+test=boundary_stop`` and ``+test=restart_stop``
run one case of the ``restarts`` run alone, on the port it has there.

The pointer hold case takes 8.5 frames from the first new data flag of its
two AU-4s, in parallel with the other steps on port 1. AU-4 14 has no context,
so its delay is 24 bytes. Its incoming new data flag is sent at the source's
next pointer row, at most one frame after that first flag, and the read side
reaches the realignment 24 bytes later, inside the hold. AU-4 14 has 24
bytes of the new stream long before the hold ends, so both AU-4s must make
their one pointer operation in the pointer row four frames after the first
flag. Each must then carry its stream at the set delay within the 4 frames of
settling that follow (specification section 6.6), which bounds the case at
8 frames. It is checked at 8.5 frames, with the AU-4 tracked, settled and its
``AU4_FILL`` within 3 bytes of the set delay.

2.1 Line clock stop and restart on the netlists
-----------------------------------------------

The testbench ``stop_restart_tb`` (``tests/stop_restart``) shows the line
clock requirements of specification section 9 on the routed netlists. It
holds the top netlist with the partition netlist in all four places, uses the
kit's cell models without their timing, and reuses the sources, checkers and
register host of section 1 with every clock at its exact period.
``scripts/stop_restart.py`` builds it in Verilator and runs one case for each
of the eight line clocks. Each case brings all four ports into traffic with
the minimum delay of 24 bytes on every AU-4, stops one clock for 4 us in
traffic, restarts it and runs to 48,000 line cycles, under a watchdog at
50,000. A receive clock stops at its pin in the section overhead of row 8. A
transmit clock is stopped at the partition's gate by clearing its clock
enable in ``PORT_CONTROL`` inside a row's payload, and started again by
setting it.

The figures and checks of a case are listed in the following table. The
synchronizer is the direction's line reset synchronizer, and its clock pin is
that of its last stage.

=========================== ================================================================ ========================
Figure                      Measured as                                                      Limit
=========================== ================================================================ ========================
Detection                   last edge of the stopped clock to the acknowledge of the first   64 core cycles
                            ``CLOCK_STATUS`` read that shows it stopped (an upper bound)
Reset asserted              last edge at the synchronizer's clock pin to the fall of its     64 core cycles
                            output
Held in reset               synchronizer output low, with no rising edge, from that fall to  no rise
                            the restart
Release                     rising edges at the synchronizer's clock pin, the first edge     16 own cycles
                            after the restart counted as 1, to the edge on which the output
                            rises, less one. For a transmit clock the first edge is the
                            first gated edge after the gate opens.
FIFO at release             Gray write and read pointers of the direction's FIFO in the      equal
                            time step in which the synchronizer output rises
Gated phases (transmit)     least high and least low time of the gated clock at the          12.858 / 2 - 0.40 =
                            synchronizer's clock pin and at the ``tx_par`` output register,  6.029 ns
                            over the whole run
Other ports, through bus    checker errors on the three other ports, and ``through_out``     0
                            compare errors
Restarted port              every AU-4 acquired anew and tracked, ``PORT_STATUS`` and        tracked within the run
                            ``AU4_STATE`` as the source and the checker expect, and the      (transmit), delay within
                            delay at the pins to the end of the run                          18 bytes
=========================== ================================================================ ========================

The script finds the probed nets in the partition netlist by name, and
writes them, behind the partition instances ``u_port0`` to ``u_port3``, into
a file that the testbench includes. The synchronizer's stages are the flops
named ``u_clock_monitor.g_direction[d].u_line_reset.*`` (``d`` 0 for receive
and 1 for transmit). They must form one chain from D to Q, and the output is
the Q net of the last, so a stage added or removed moves the probe with it.
Each pointer bit is the Q net of the flop ``u_rx_fifo.write_gray[i]`` and so
on. Synthesis keeps one flop for the top Gray bit and the equal top binary
bit, so bit 3 may come from ``write_binary[3]`` or ``read_binary[3]``. A name
that matches no flop or more than one, stages that are not one chain, or a
pointer flop whose name does not show a reset to 0 fail the run before the
build. The other side of the FIFO is still in reset at the release, so a
pointer that leaves reset at a value other than 0 fails the comparison. The
script writes the figures of every case as a reStructuredText table,
``stop_restart.rst`` in its output folder.

A receive case also counts the words with inverted parity that the port
takes from the first 24 restarted edges. The input register takes its first
word on the edge after the release, so the words refused must equal the edge
of the release. The register bound of the release, the status counters, the
state registers in reset and the transmit pins (reset to a zero word, no
change off a rising ``tx_clk`` edge, the first frame after a transmit
restart) are checked as well.

The cell models carry no delays, so every clock edge reaches all flops of
its tree in the time step of the tree's root, and the phases measured are
those of the testbench clock after the gate's logic. The phase check finds a
runt made by that logic, such as a gate without its latch, but not one made
by cell delays alone. The delay of the restarted port is sampled on each
rising ``tx_clk`` edge, between the checker's steps, and may be one byte off
the checker's own figure.

A port whose receive clock restarts cannot track again within the run. The
ports track from about 27,000 line cycles, the clock stops at about 30,900
and restarts at about 31,200, and the port tracks again about 34,600 line
cycles after the release, at about 65,900 in all (section 3.7). A receive
case therefore reports its own port without judging it, unless the run is
lengthened with ``--run-cycles`` (``+run_cycles``), which moves the watchdog
with it.

The bad inputs of the following table each fail the check named
(``make -f scripts/stop_restart.mk stop-restart-cases``). Each but the last
is an edited copy of the partition netlist, made by
``tests/cases/stop_restart_<name>.py`` with the target's name in
underscores.

=============================== ============================================================ ======== ===========================
Target (``stop-restart-case-``) Bad input                                                    Case     Failing check
=============================== ============================================================ ======== ===========================
``no-detect``                   top bit of the receive idle counter held at 0                rx_clk_0 ``detect``, ``held_reset``,
                                                                                                      ``reset_sync_limit``,
                                                                                                      ``release_words``
``long-sync``                   12 flops added behind the transmit line reset synchronizer   tx_clk_0 ``release_limit``
``fifo-reset``                  bit 0 of the receive FIFO's Gray write pointer set to 1 by   rx_clk_0 ``fifo_empty_release``
                                its reset
``plain-gate``                  both transmit clock gate cells replaced by an AND of clock   tx_clk_0 ``gated_phases``
                                and enable
``no-probe``                    line reset synchronizers renamed                             none     no probe found, before the
                                                                                                      build
``own-traffic``                 the netlist as built, with the receive port judged at        rx_clk_0 ``own_traffic``
                                50,000 line cycles
=============================== ============================================================ ======== ===========================

2.2 Restart cases
-----------------

The ``restarts`` run holds six cases on the four ports, which run at once
and share only the register host. Each drives a legal input after which an
earlier RTL breaks a rule of the specification, and each fails on that RTL.
The first four fail on the RTL of release 1.1 (section 3.8), and
``boundary_stop`` and ``restart_stop`` on the RTL of commit ``6241dee``
(section 3.9). On port 1, ``boundary_stop`` runs before the transmit restart
of ``multiframe_restart``, and on port 2, ``restart_stop`` follows
``frame_relock``. The cases are given in the following table. The simulated
time is that of the case run alone.

============================== ========================================================== ==================== =========
Plusargs                       Stimulus                                                   Covers               Simulated
============================== ========================================================== ==================== =========
``+test=stop_in_word``         port 0 AU-4 1 (960 words, 7,600 bytes) takes an incoming   4.4, 4.5, 6.4, 6.5   1.89 ms
                               NDF with 1 to 5 bytes of its word packed, once the first
                               start's entry has left the queue, and ``rx_clk_0`` stops
                               in the same pointer row two bytes of the AU-4 later, until
                               its receive direction is held in reset, with the transmit
                               side running
``+test=multiframe_restart``   port 1 without traffic, its transmit direction started     6.2, 8.2             2.02 ms
                               first, the frame sync moved off word 0 in the sixteenth
                               frame sent, an event for multiframe 1 in its list. In
                               the ``restarts`` run port 1 carries the traffic of
                               ``boundary_stop``
``+test=frame_relock``         port 2 in NORM on every AU-4 (delays 24 to 600 bytes),     4.2, 4.3, 4.4        1.19 ms
                               the frame start of frame k left out, ``AU4_STATE`` of
                               every AU-4 read after the pointer rows of frames k + 2
                               and k + 3
``+test=receive_pauses``       port 3 with every AU-4 at 24 bytes in 512 words, settled,  2.1, 5.3, 6.5, 9     1.83 ms
                               then ``rx_clk_3`` paused four times, 300, 900, 450 and
                               600 line cycles apart, for 14 core cycles between rising
                               edges
``+test=boundary_stop``        port 1 AU-4s 0 to 3 (2,036 words, 7,600 to 7,900 bytes,    4.2, 4.4, 4.5, 6.5   2.36 ms
                               lane partners at 4 words), steady pointers, an incoming
                               NDF in the frame whose payload position 0 falls on a word
                               boundary (write count 18,792), and ``p1_rx_sof`` high on
                               the word of payload position 2 of the same row
``+test=restart_stop``         port 2 in NORM on every AU-4 (512 words, 24 to 600         4.4, 6.2, 6.5, 9,    1.13 ms
                               bytes), the frame sync moved so that the first decision    interface 4
                               after the restart falls in the section overhead of a
                               receive row whose write count lies inside a word, and
                               ``rx_clk_2`` stopped at word 34 of that row until the
                               receive direction is held in reset
============================== ========================================================== ==================== =========

What each case checks is listed below.

* ``stop_in_word``: the read side ends the old stream at the word boundary
  that the stop leaves, sends stuff and then AU-AIS, and resumes with a new
  data flag inside the new stream at the set delay, with no byte sent across
  the interruption.
* ``multiframe_restart``: ``MF_COUNT_1`` reads 0 in the sixteenth frame and 1
  right after the restart that cut that frame short, and the event for
  multiframe 1 fires then.
* ``frame_relock``: every interpreter reads LOP after the second pointer row
  after the realignment and NORM, with the incoming pointer, after the third,
  and the port then carries traffic again.
* ``receive_pauses``: no assertion fires, the receive clock is never declared
  stopped (status counter 10 stays 0), and every AU-4 that runs out of
  readable bytes ends them on a word boundary and resumes at the set delay,
  with ``AU4_STATE`` and ``AU4_FILL`` as expected 4.5 frames later.
* ``boundary_stop``: the receive engine counts two frame errors, each of the
  four AU-4s sends the old stream up to the entry's write count, then stuff
  and AU-AIS, with no byte sent across the interruption. Run alone, each then
  resumes with a new data flag inside the new stream at the set delay. In the
  ``restarts`` run the transmit restart of port 1 follows within a frame of
  the stuff bytes, so the case ends at the stuff bytes or AU-AIS.
* ``restart_stop``: ``AU4_FILL`` of every AU-4 reads 0 1.25 frames after the
  stop, before the input resumes. No byte written before the parked read
  count is ever sent. Each AU-4 sends AU-AIS until the set delay has been
  written after the parked count, and makes its jump with a new data flag at
  the next decision, within 1.25 frames of the time the source has written
  the delay and two rows more.

The stop of ``stop_in_word`` drops the realignment entry, and the
resumption three frames later adds an interrupted entry at the word boundary
below it. A delay longer than three frames (7,047 bytes) is needed so that the
read side reaches that boundary only after the new stream has begun, about
550 bytes later. The region is kept small enough that the first start's entry
leaves the queue after 7,680 bytes, so that no queue overflow is involved.

In ``boundary_stop`` the entry lies on the word boundary itself, so the stop
returns the write count exactly to it, and it must be removed as well
(specification section 4.4). The write count of a frame without
justification grows by 2,349 bytes, 5 modulo 8, so payload position 0 falls
on a word boundary once in eight frames, 18,792 bytes after the first start.
Regions of 2,036 words let the first start's entry leave the queue after
16,288 bytes, so the new data flag is sent in that frame. The frame start on
the word of payload position 2 is taken as word 0 at once, and the true frame
start of the next frame is misplaced against it, so the engine counts two
frame errors and aligns on that true frame start. The delays exceed three
frames, so the read side reaches the entry after the resumption has written
into it.

In ``restart_stop`` the transmit frame and the source's frame run at one
offset, so the moved frame sync places the first decision after the restart
(in row 2 of the first outgoing frame) at a chosen receive word. The bench
aims row 2 of the transmit pins at word 26 of a receive row, inside its
section overhead, where no AU-4 is written, and picks the row, and so the
shift, whose write count at that point is not a multiple of 8. Each read
count is then parked inside a word. The receive clock stops at word 34 of
the same row, before any payload byte of it, and the receive reset that
follows returns every write count to its word boundary. The fill stays
negative until the write stream resumes, three frames after the engine
aligns again, so ``AU4_FILL`` is read 1.25 frames after the stop.

2.3 Flat skew and insertion on the netlists
-------------------------------------------

The sign-off command measures port skew at the top but not the skew and
insertion of a clock over both levels. ``make flat-timing`` times the final
netlists and SPEFs of the top and of the partition, in all four places,
together in ``sta``, once for each mode and corner, and compares each clock
with its targets (Waterline-VCAT integration, section 3). The sinks, the RC
corners and the figures are given there. A clock over a target in any
session fails the check with a ``FLAT-TIMING FAIL`` line that names the
clock, its figure and the pins that set it.

The bad inputs of the following table each fail the line named
(``make flat-timing-cases``), in one session of mode ``func`` at the slow
corner on the netlists of run 35. Each is an edited copy of the partition netlist or SPEF, made by a
script in ``tests/cases`` (``flat_timing_slow_clock.py`` for the last two).
The last two delay clock pins and leave the targets as they are.

================= ====================================================== =======================================
Case              Bad input                                              Failing line
================= ====================================================== =======================================
``cut_spef``      25 driven nets taken out of the partition SPEF         loaded drivers in ``u_port0``
                                                                         unannotated
``rename_module`` partition module renamed                               no module ``vcat_port`` in the
                                                                         partition netlist
``cut_clock``     partition's two ``tx_clk`` input buffers fed from an   no register clock pin of ``tx_clk_0``
                  undriven net                                           has an arrival
``slow_pin``      wire into one ``rx_clk`` register's clock pin raised   ``rx_clk_0`` skew over its 0.6 ns limit
                  to 400 kohm, which delays it by about 0.95 ns          (0.978 ns)
``slow_root``     wire from the partition's ``tx_clk`` pin raised to     ``tx_clk_0`` insertion over its 2.7 ns
                  20 kohm, which delays every ``tx_clk`` sink by 1.83    limit (3.040 ns)
                  ns
================= ====================================================== =======================================

3 Results
=========

3.1 Simulation speed
--------------------

Verilator evaluates the design's several hundred gated clocks, and the logic
behind their enables, at every time step in which any clock changes, whether
or not the design carries traffic. The cost is therefore set by the number of
time steps and not by the activity. The ``registers`` run, with one receive
port in traffic, is no faster than a run with four ports at full rate.

The following table compares the bench before and after it was reworked for
speed, from the sign-off command's bench check (``rtl_simulation_s``, the sum
of the runs' seconds, three runs at a time).

============================================ ==== ========= =========
Bench                                        Runs Simulated Processor
============================================ ==== ========= =========
nine runs, line clocks at exact periods      9    18.7 ms   362 s
four runs, line clocks on ``core_clk`` edges 4    8.79 ms   110 s
============================================ ==== ========= =========

Placing the line clock edges on ``core_clk`` edges about halves the time
steps and raises the speed from about 55 to about 85 us per second, since a
shared step costs about 1.5 times a step of ``core_clk`` alone. Running
independent steps on different ports of one run removes five start-ups of
about a millisecond each. The ``registers`` run keeps exact periods and runs at about 57 us per
second.

With free-running line clocks in the ``workload`` run, each line clock edge
is a time step of its own again. That run then takes 72.2 s for 1.73 ms of
simulated time instead of 21.3 s, and the four runs take 165 s instead of
124 s (sign-off command's bench check, three runs at a time, on a loaded
machine).

The 40 s aimed at is not reached, and the ``events`` run alone takes 43 s
for 3.58 ms. A packet of the H4 multiframe takes 16 frames. The event list
fires on port 0 once its members have settled, 4 frames after their first new
data flag, and the run then waits for the end of the first whole packet under
the new settings, 19.5 frames later. The largest member on ports 2 and 3 needs
as long, since it fills twice to 16,282 bytes (7 frames each). The
``resets`` run is set by the 9 frames that port 1 needs to settle again after
its receive clock restarts, and the ``workload`` run by the 10 frames its
members of 4,090 bytes need to settle.

3.2 Results on RTL
------------------

The four runs pass on the RTL of commit ``307d856`` (sign-off command, bench
check, three runs at a time), as given in the following table.

============= ========= ========= =================================================
Run           Simulated Processor Result
============= ========= ========= =================================================
``workload``  1.66 ms   18.5 s    pass, 4.000 bytes per line cycle on every port
``registers`` 0.69 ms   12.2 s    pass, 1,203 register accesses of 4 to 16 cycles
``events``    3.58 ms   43.4 s    pass, 37 events fired at MFI-1 4 of AU-4 0
``resets``    2.86 ms   35.6 s    pass, clock stop seen after 35.5 core cycles
============= ========= ========= =================================================

On the RTL and bench of commit ``4d0ede0`` the four runs pass again in both
levels' sign-off (run 26), and on the gate-level netlists from three random
starts and from all ones. The bench there judges nothing before reset has
acted, and its added register, reset and event checks raise the runs' total
to between 103 s and 161 s, depending on the machine's load.

Run by hand from the same build with ``+exact_clocks``, the ``workload``,
``events`` and ``resets`` runs pass as well, in 32 s, 97 s and 61 s.

The pointer hold case and the checks of section 1.3 were then added to the
bench, and the AU-4 with two queued realignments on port 1 moved from 7 to
11. The sign-off command's bench check, two runs at a time, gives the
results in the following table on the RTL of commit ``962ea81``, before
and after that change of the bench.

============= ========= ====== ====== =================================================
Run           Simulated Before After  Result after
============= ========= ====== ====== =================================================
``workload``  1.73 ms   23.9 s 22.3 s pass
``registers`` 0.56 ms   18.6 s 17.8 s pass
``events``    3.58 ms   52.6 s 55.1 s fail, 7 errors, all of the pointer hold case
``resets``    2.86 ms   39.1 s 39.7 s fail, rule 1 on port 0 AU-4s 2 and 3
============= ========= ====== ====== =================================================

The four runs take 134 s before and 135 s after. The case runs beside the
other steps of port 1, so the simulated time does not change. In the
``events`` run, AU-4 9 jumps 1, 2 and 3 frames after its first new data flag
for the three writes, and AU-4 14 sends the realignment reached at once as
valid bytes, with its new data flag one frame later.

::

  ERROR 543.192 us: port 1 AU-4 14: pointer hold rule 3: realignment at write count 2349 reached 0 frame(s) after a new data flag sent on as valid bytes, stuff bytes then AU-AIS expected
  ERROR 579.696 us: port 1 AU-4 9: pointer hold rule 1: new data flag with pointer 21 sent 1 frame(s) after the previous one, the pointer must hold for three frames
  ERROR 1017.215 us: pointer hold rule 2: port 1 AU-4 9 sent 3 new data flag(s) in 4.5 frames after writes inside the hold, the last 3.00 frames after the first, one jump 4 frames after expected

In the ``resets`` run the AU-4s that overflow their queues resume after the
restart with a new data flag 3 frames after that of the realignment before
it, which rule 1 forbids.

With the RTL of commit ``9c869de``, which holds pointer operations for the
three frames after a new data flag, the four runs pass with this bench (the
sign-off command's bench check, four runs at a time, 155 s in all, run 29).

::

  ERROR 1611.116 us: port 0 AU-4 2: pointer hold rule 1: new data flag with pointer 325 sent 3 frame(s) after the previous one, the pointer must hold for three frames

Both failures stand until the RTL holds the pointer. To see that the checks
pass a design that keeps the rules, the bench was also run on a copy of the
RTL changed by hand to make no pointer operation while a three-frame count
after each new data flag runs, and to drain a realignment that the read side
reaches meanwhile. All four runs and ``+test=pointer_hold`` pass on it. With
the count made one frame longer, ``+test=pointer_hold`` fails rules 2 and 3 on
both AU-4s at the pointer row four frames after the first flag. That copy is
not part of the project.

3.3 Throughput
--------------

The ``workload`` run prints ``FIGURE line_bytes_per_cycle 4.000``, the least
of the four ports, each measured over two frames in which all 16 AU-4s were
settled, with an incoming justification on each port.

3.4 Coverage
------------

The sign-off command's coverage check over the four runs reaches 98.9% of
the RTL's lines (1,683 of 1,701) and 96.2% of its branches (675 of 702),
against a bar of 90% for each, with no exclusion. The points not reached
fall into the groups below.

* The ``test_mode`` arms of the reset multiplexers, since every run holds
  ``test_mode`` at 0.
* The pointer generator's jump that parks an AU-4 in AU-AIS because its
  target lies before the newest interrupted entry, its jump out of the drain
  state, and some residues of the phase arithmetic.
* In the read stage, stuff bytes held across a word, a restart during a
  restart, and a read buffer returned while stale.

3.5 Mutants
-----------

On the final build the mutant check runs to its end at both levels and
passes both bars, as given in the following table (``make signoff`` from a
clean checkout, run 32, the same figures as runs 30 and 31).

========== ============================ ============================ =========================================
Level      All modules                  Control logic                Survivors
========== ============================ ============================ =========================================
partition  27 of 30 (90%), bar 85%      14 of 20 (70%), bar 70%      2, 22, 25; 91, 92, 98, 99, 108, 109
top        26 of 30 (86.7%), bar 85%    16 of 20 (80%), bar 70%      7, 15, 17, 22; 93, 94, 101, 109
========== ============================ ============================ =========================================

The numbers are those of each level's mutant list in that run, and differ
from the earlier draws below. The mutant check repeated on the same RTL and
bench, before the checks below were added, drew the same mutants at both
levels, with the same figures and the same seventeen survivors.

Each of the seventeen now has a check aimed at it, or has none for the
reason given after the following table. Each change with a check was written
by hand into a copy of the RTL, behind a plusarg of its own so that one copy
served all five, and the run named fails on that check there. The mutant
check's own mutants fail the same checks at the same times. The unchanged
RTL passes all four runs with the new checks (the sign-off command's bench
check, four runs at a time).

========= ====== ============================================== =====================================================
Level     Mutant Change                                         Outcome
========= ====== ============================================== =====================================================
partition 2      lane 3 counts 7 bytes packed, not 6, in the    ``events``, port 0 AU-4 15: no byte of the jump's
                 boundary phase of a realignment                phase near the delay of 24 matches the pointer
                                                                (1861.325 us)
partition 22     lane 1 fetch round robin goes on from another  no test: changes the order of fetches only
                 group after each pick
partition 25     AU-4 3 goes to AU-AIS, not RESTART, on a       ``events``, port 2 AU-4 3: no byte near the delay
                 queue overflow                                 of 5,000 matches the resumed pointer (1798.235 us)
partition 91     a realignment that overflows the queue also    no test: equivalent
                 loads slot 1
partition 92     transmit gate's reset synchronizer reads as    no test: releases the direction two line cycles
                 released                                       later, within the specification
partition 98     lane 3 return flag loses its reset             no test: equivalent
partition 99     lane 2 return buffer bit loses its reset       no test: equivalent
partition 108    a draining lane 1 AU-4 reads as AU-AIS at      no test: equivalent
                 every slot, not only at H1
partition 109    monitor's activity history loses its reset     no test: equivalent
top       7      port 2 AU-4 15 always names slot 1 as its      ``events``, port 2 AU-4 15: realigned bytes sent
                 oldest entry                                   without a new data flag (1548.073 us)
top       15     port 1 AU-4 14 map context loses its reset     no test: equivalent
top       17     port 3 transmit divider's reset synchronizer   ``resets``, port 3: ``CLOCK_STATUS`` shows
                 output loses its reset                         ``tx_clk_3`` running while it is stopped after a core
                                                                reset (2979.358 us)
top       22     port 0 receive FIFO write pointer's first      no test: equivalent at the stated clock periods
                 synchronizer stage loses its reset
top       93     port 0 counter 8 increments as if bit 28       no test: needs 2\ :sup:`28` counted events
                 were 0
top       94     port 2 restart action makes no decision        no test: needs a region change outside reset
top       101    port 1 receive activity divider bit 1 stuck    ``registers``, port 1: ``rx_clk_1`` at 102.864 ns
                 at 1                                           never declared stopped (133.352 us)
top       109    port 2 lane 0 current buffer after a decision  no test: the two buffers swapped
                 is the held slot's, not buffer 0
========= ====== ============================================== =====================================================

The checks run beside the other steps of their runs. On port 0 AU-4 15 of
the ``events`` run (delay 24, lane 3), a new data flag is sent in the first
frame whose write count at the pointer row is 6 mod 8, which the source
model predicts, since the count grows by 2,349 bytes (5 mod 8) in a frame
without justification. The AU-4's map is written again 4.2 frames after the
realignment has gone out, which makes a jump to the same delay that takes
its phase from the write side. On port 2 of the same run, lane 3 is laid out
again (640, 448, 480 and 480 words), AU-4 3 takes a delay of 5,000 bytes,
longer than the 4,698 bytes between the first and third of three flags in
consecutive frames, and AU-4 15 shares context 11 and its 3,000 bytes. AU-4
3 then overflows its queue before its read side reaches any entry, so no
new data flag holds its pointer at the next decision, where the change
resumes it on bytes of an older stream. AU-4 15 takes two flags in
consecutive frames, which leave two realignments ahead of its read side with
the older in slot 0. In the ``registers`` run, ``rx_clk_1`` runs at eight
times its period for 2 us, where its activity bit changes every 35 core
cycles (every 17.5 with the change), and its stop counter must rise. At the
end of the ``resets`` run, ``tx_clk_3`` is stopped during a core reset,
opened at its gate and run for exactly ten edges, which leave its divider at
6, and held stopped through a second core reset, after which six reads of
``CLOCK_STATUS`` must show it stopped.

Partition 25 was caught in the ``resets`` run before the pointer hold was
added (survivors of run 26, below), but not in run 32. On port 0 AU-4 3 of
that run the delay of 2,500 bytes lets the read side reach the first entry
before the overflow, and the hold that its new data flag starts lasts until
the new stream holds more than the delay, so the early resumption lands on
the right bytes.

Partition 98, 99 and 109 and top 15 drop the reset of a flop that is loaded
from flops which the same reset clears. These are the return flag of lane 3
(loaded from ``access_read``), the return buffer bit of lane 2
(``access_buffer``), the monitor's activity history (the synchronized
activity bit) and port 1 AU-4 14's map context (the pin register of
``cfg_wdata``, through the map gate that the reset holds open). The port's
core reset falls with ``rst_n``, or on a ``core_clk`` edge through the
retiming flop, and rises only on a ``core_clk`` edge through that flop, so
every core reset holds over at least one ``core_clk`` edge. On the first
such edge each of these flops loads 0, its reset value. Before that edge it
is read only by logic in reset, namely the read stage and pointer generator
through the transmit core reset, which the port's core reset clears at
once, the monitor's idle counter and the register read flop. From then on
the mutant and the RTL hold the same values in every cycle.

Top 22 drops the reset of the first stage of the write pointer synchronizer
in port 0's receive FIFO, which ``core_clk`` loads from the write pointer.
The core side of the receive direction and its line reset assert together,
on the ``core_clk`` edge where the line run request falls, and the line
reset clears the write pointer at once, so from the next edge the stage
holds zero as in reset. The core side is released on the third ``core_clk``
edge after the line release, at most 35.3 ns later, and the second stage
first takes the first stage on the edge after that. The first word enters
the FIFO on the third ``rx_clk_0`` edge after the line release, at least
38.6 ns later, so the first stage still holds zero then, and both designs
read the FIFO from the same cycle. This holds while ``rx_clk_0`` is slower
than ``core_clk``, as stated.

With ``test_mode`` high each reset tree root takes ``rst_n`` directly, and a
reset pulse with no clock edge would show these five lost resets. The
interface raises ``test_mode`` only in scan shift, with ``rst_n`` held high,
so no stated mode reaches them.

Partition 91 adds an entry also when both entries are kept, which happens
only with the realignment that overflows the queue. The overflow clears both
valid flags in the same cycle, with priority over the add, so slot 1 takes
the new fields while invalid. Every reader of a slot (the read side's
lookup, the pointer generator's reference entry, retirement and the pending
flags) is gated by its valid flag, and the next two realignments write slot
0 and then slot 1. No output changes.

Partition 108 makes a draining lane 1 AU-4 read as AU-AIS at every slot of
its lane, not only at its H1 slot. The pointer row flags reach the pins only
at the pointer row's overhead bytes, and at H1 both designs agree. An AU-4
enters the drain state only at one of its payload slots and leaves it for
AU-AIS at its next H1 slot, and that update lands two cycles before its next
slot. In the pointer row no payload slot of the AU-4 lies between H1 and its
last overhead byte, since H3 carries payload only in a decrement frame,
after the Y, H2 and 1* bytes, and the stuff bytes of an increment frame come
before any payload. Decisions, which could set the state in between, land
in row 2. So the state is never the drain state at those bytes, and they
are the same.

Partition 22 only changes the order in which lane 1's waiting AU-4s are
picked for a fetch. Which word a buffer fetches, and which buffer a byte is
read from, follow from the read count and the current buffer, not from the
order. The AU-4 held in the arbiter's first stage is left out of its scan,
and urgent fetches come first in both designs, so a waiting AU-4 is picked
within six cycles in the mutant as in the RTL, against the 32 line cycles in
which a buffer's eight bytes are sent. A byte needed before its word returns
would also fail the read stage's own assertion. This was reasoned from the
RTL and not proved.

Top 109 sets port 2's lane 0 current buffer after a decision to the value
that the lane's held slot carries, not to buffer 0. A decision invalidates
both of the AU-4's buffers, and the fetch, the byte select and the release
all name a buffer through that bit, so the mutant is the RTL with the two
buffers swapped. The swap can only delay the first fetch when the named
buffer still waits for a stale return, and the RTL meets the same case when
that buffer is buffer 0. This was reasoned from the RTL and not proved.

Top 94 drops the decision of port 2's restart action, which the pointer
generator takes for an AU-4 with no region. Such an AU-4 stays in RESTART
from its transmit reset on and sends AU-AIS with a fill of zero in both
designs. The decision only moves its read count to the write count, which
nothing reads while the AU-4 has no region. Specification section 5.1 lets a
region change only while both directions of the port are held in reset,
which clears the read side, so the change shows only if a region is taken
from a running AU-4.

Top 93 makes bit 28 read as 0 in the increment of port 0's counter 8
(outgoing decrements), which shows only once the counter reaches
2\ :sup:`28`. Software can only clear a counter, and a port counts at most
four outgoing decrements a frame, one for each group of four AU-4s, so the
first wrong count comes after at least 2.3 hours of line time, about
10\ :sup:`8` s of simulation.

Partition 92 makes the transmit gate's reset synchronizer read as released.
The RTL holds the gate open while ``rst_n`` is low and for two edges after,
which releases the activity divider's own reset synchronizer. The mutant
leaves the gate to its enable synchronizer, which ``rst_n`` no longer clears
and which follows the cleared enable within two edges. Every flop behind the
gate has an asynchronous reset, so nothing differs in reset. Only at the
first opening of the gate after a reset does the divider count two gated
edges later, and the direction then leaves reset about 12 rather than 10
line cycles after the gate opens, within the 16 of specification section 9.
A check would have to time that release to a line cycle against a figure
that the specification does not give, so none was added. By the same
reasoning, a check of the idle transmit pins before the gate first opens
would see the change only from a start of zeros, where the shut gate leaves
``tx_par`` at its start value, while the mutant check starts every flop at
one, so it was not added either.

The checks add 3 us of simulated time to the ``registers`` run, 2 us to the
``events`` run and 4 us to the ``resets`` run, and none to the ``workload``
run. The sign-off command's bench check, four runs at a time on a machine
shared with other jobs, took 280 s before them and 307 s after, the runs
104 s and 111 s in all. Run in pairs under the same load, the ``registers``
run took 14.3 s before and 14.7 s after, the ``events`` run 44.9 s and
43.1 s, and the ``resets`` run 34.6 s and 34.8 s.

The mutant check on the bench with these checks, before the ``workload`` run
took free-running line clocks (run 33), gives the results in the following
table.

========== ============================ ============================ =========================================
Level      All modules                  Control logic                Survivors
========== ============================ ============================ =========================================
partition  29 of 30 (96.7%), bar 85%    14 of 20 (70%), bar 70%      22; 91, 92, 98, 99, 108, 109
top        28 of 30 (93.3%), bar 85%    17 of 20 (85%), bar 70%      15, 22; 93, 94, 109
========== ============================ ============================ =========================================

The draws are those of run 32. Partition 2 and 25 and top 7 and 17 are now
caught among all modules, and top 101 in control logic, each by the check
and run of the table above. The check took 3,382 s for the partition and
4,034 s for the top, two runs at a time each.

The sign-off command's mutant check was run on the four runs before the
interpreter rows and the delay above the region's limit were added, and was
stopped after 60 minutes, before it had written its verdicts. The outcome
of each mutant's last run is given in the following table. Some of the
mutants that passed every run will have been proved equivalent or set aside
and drawn again, which the 33 mutants tried for a draw of 30 suggest.

============== ===== ======= ========================== ================= =======
Draw           Tried Caught  Passed every run           Not finished      Bar
============== ===== ======= ========================== ================= =======
all modules    33    20      0, 4, 5, 7, 11, 13 to 17,  none              26 of 30
                             21, 22, 31
control logic  21    11      90, 91, 93 to 96, 101, 103 109, 110          14 of 20
============== ===== ======= ========================== ================= =======

Both bars are missed on that count. The changes behind the numbers are not
known, since the check writes them only at its end, so no survivor has had
a test aimed at it yet.

The survivors of run 26 were then read from the check's list, and checks were
aimed at those whose effect the specification defines. Each change in the
following table, numbered as in the mutant list of the top or the port
level, was applied by hand to a copy of the RTL, where it fails the run
named, while the unmutated RTL passes all four runs.

======== ====== =============================================== ============ ==============================================
Level    Mutant Change                                          Run          Failing check
======== ====== =============================================== ============ ==============================================
top      0      port 3 AU-4 4 justification hold-off never ends ``workload`` ``AU4_FILL_4`` 30 against a set delay of 24
top      14     port 1 lane 0 H1 slot also taken at H2          ``workload`` justification within three frames of a new
                                                                             data flag, two within four frames
top      90     port 1 map read or idle bus makes a jump of     ``events``   new data flag with no cause on AU-4 4
                AU-4 4, map write does not
top      91     port 1 AU-4 11 takes its newer entry as the     ``events``   realigned bytes sent without a new data
                oldest when it fills slot 0 beside slot 1                    flag on AU-4 11 (1829.492 us)
port     25     port 0 AU-4 3 leaves RESTART at once after a    ``resets``   no byte near the delay matches the resumed
                queue overflow                                               pointer
port     102    port 0 AU-4 6 restarts on any lane 2 overflow   ``resets``   AU-AIS bytes on AU-4 6 while it had data
======== ====== =============================================== ============ ==============================================

The other survivors were left. The lost resets of the lane return flags, the
activity history, the map context and the FIFO pointer stages are loaded from
cleared flops on the first clock edge in reset, and the current read buffer
after a jump (top 109) only names the two buffers. The lost reset of the
transmit divider's synchronizer (top 17) shows only if ``tx_clk_3`` is held
through the first reset. The divider then keeps its start value in simulation
whenever that synchronizer starts at zero, since its reset sees no edge
(section 9 of the specification), so from a random start the correct RTL
counts a transmit restart as well, and the run was not kept. Top 94 needs
an AU-4 that loses its region outside a reset, which specification section
5.1 rules out. Those of them that survived again in run 32 are taken up in
the table of its survivors above.

Top 91 survived run 28 although the ``events`` run queued two realignments
with the older in slot 1 on port 1. The change sits in the netlist's copy of
that logic for lane group 2 of lane 3 alone, that is AU-4 11, while the run
used AU-4 7. With the two queued realignments on AU-4 11, the read side
looks only for the newer entry and passes the older one. Applied by hand to
port 1 AU-4 11 of a copy of the RTL, the change passes the ``events`` run of
the bench before the move, as in run 28, and fails the run after it on AU-4
11. On the RTL of ``962ea81`` the unmutated run fails the pointer hold case
as well, so the mutant was also applied to a copy that keeps the hold rules,
where AU-4 11 gives the only error. The sign-off command's mutation run has
not been repeated with this bench.

3.6 Clear on read (release 1.1)
-------------------------------

The release 1.1 patch adds the ``clear_on_read`` run to the top-level
testbench and a unit test of the patched ``vcat_status``. Both were written
from the function in specification section 8.4 and interface sections 3.4
and 6, and both fail on the RTL of release 1.0, as given in the following
table (``make eco-unit``, ``make eco-unit-cases`` and the patched bench).

======================= ========================= ===================================================
Check                   Patched RTL               Release 1.0 RTL
======================= ========================= ===================================================
``+test=clear_on_read`` BENCH PASS, 0.137 ms      BENCH FAIL, 14 errors (``STATUS_CONTROL`` reads 0,
                                                  reads add up to 260,724 against 800 events sent)
unit test               STATUS-UNIT PASS,         STATUS-UNIT FAIL, 313 errors (read clear, event in
                        3,755 cycles, 881 reads   the same cycle, saturated read clear)
======================= ========================= ===================================================

The run sets the bit, reads it back, and sends 800 receive parity errors on
port 0 while reading counter 0 back to back with the request phase swept over
eight eighths of ``core_clk`` (641 reads, the values read add up to 800). It
then holds a read across a core reset with the bit set (served 691 core
cycles after the release, the bit reads 0 and later reads do not clear),
checks that setting 0 keeps counts across reads and that a write clears, and
reads indices 12 to 15 and another address with the bit set, which clear
nothing. The unit test compares all 48 counters with a model in every cycle,
with requests and events in chosen cycles: an event in the cycle of a read
clear (1) and of a write clear (0), read clears of values with many bits set
(all 32 bits clear), a counter started at 0xFFFFFFFD that saturates and is
then read clear, and unused indices and addresses.

The following cases are not reached at the pins and rest on the unit test
alone: saturation, a write clear with an event in the same cycle, and a read
clear in the same cycle as an event, which the sweep reaches only through
the sum (about 66 of its 800 events fall in a read's cycle). The sweep uses
one counter. With the bit at 0, the writes and the unused indices behave as
in release 1.0, so those checks cannot fail on release 1.0, and were seen to
fail on deliberately broken copies of the patched RTL instead (five for the
run, six for the unit test). A core reset clears the counter as well as the
bit, so a clear by the held read cannot be told at the pins from the reset.

The sign-off command's mutant check of the patched design (``vcat_top_eco``,
run 33) caught 28 of 30 mutants over all modules and 16 of 20 in control
logic, against bars of 85% and 70%. Survivor 96 inverted bit 30 of the value
that port 1 counter 4 loads on a clear, and no run read that counter after a
read clear. The ``clear_on_read`` run now reads every counter twice with the
bit set and fails when the second read reaches 2^16. Applied by hand to a
copy of the patched RTL, the change fails the run ("port 1 status counter 4
reads 40000000 right after a read clear"), while the patched RTL passes. In
run 34's sign-off of ``vcat_top_eco``, with that check, the mutant check
catches 28 of 30 and 17 of 20. Its survivors (15, 22, 93, 94 and 109) are
those of release 1.0's top, section 3.5.

3.7 Line clock stop and restart
-------------------------------

The eight cases pass on the final netlists of run 28, as given in the
following table, which the script writes (``make -f scripts/stop_restart.mk
stop-restart`` with the partition and top netlists of run 28). Detection is
the register bound, while the reset and the release are taken at the
synchronizer. The delay is that of the restarted port at its pins, from its
tracking to the end of the run, against the set delay.

============ ======================= ============================ ==== =============== ==================== ===================== ====================== =============================== ================== ======
Case         Detection (core cycles) Reset asserted (core cycles) Held High / low (ns) Release (own cycles) FIFO at release (W/R) Errors other / through Port tracks again (line cycles) Delay then (bytes) Result
============ ======================= ============================ ==== =============== ==================== ===================== ====================== =============================== ================== ======
``rx_clk_0`` 33.1                    26.1                         yes  n/a             6                    empty (0000/0000)     0 / 0                  not within the run              -                  pass
``rx_clk_1`` 33.1                    26.1                         yes  n/a             6                    empty (0000/0000)     0 / 0                  not within the run              -                  pass
``rx_clk_2`` 33.1                    26.1                         yes  n/a             6                    empty (0000/0000)     0 / 0                  not within the run              -                  pass
``rx_clk_3`` 42.1                    26.1                         yes  n/a             6                    empty (0000/0000)     0 / 0                  not within the run              -                  pass
``tx_clk_0`` 32.9                    24.9                         yes  6.429 / 6.429   6                    empty (0000/0000)     0 / 0                  13,098, registers agree         -4 to +6           pass
``tx_clk_1`` 32.9                    26.9                         yes  6.429 / 6.429   7                    empty (0000/0000)     0 / 0                  13,106, registers agree         -6 to +7           pass
``tx_clk_2`` 40.8                    25.8                         yes  6.429 / 6.429   6                    empty (0000/0000)     0 / 0                  13,107, registers agree         -5 to +8           pass
``tx_clk_3`` 39.7                    25.7                         yes  6.429 / 6.429   6                    empty (0000/0000)     0 / 0                  13,109, registers agree         -4 to +6           pass
============ ======================= ============================ ==== =============== ==================== ===================== ====================== =============================== ================== ======

Every direction leaves reset 6 or 7 of its own cycles after the first
restarted edge, against 16, so no release needs a change. Each receive port
refused the words of the first 7 restarted edges, which agrees with a
release on edge 7. Every other port checked at least 81,572 bytes with no
error, and ``through_out`` showed no error. The gated transmit clocks kept
their full 6.429 ns phases, above the 6.029 ns limit. Before these checks
the transmit release was bounded only from the register port, at 16.5 to
24.7 line cycles from the write that opened the gate.

The four receive cases were run again with the same bench to 70,000 line
cycles (``--run-cycles 70000``), beyond the budget, and pass. Their ports
track again 34,633 to 34,638 line cycles after the release, with the
registers as expected and a delay of -6 to +3 bytes from the set delay.

3.8 Restart cases
-----------------

The cases of section 2.2 were run on the RTL of release 1.1 and on that of
release 1.2, which differs in five files. In release 1.2 a stop clears every
queue entry made inside the word that it drops, the multiframe count runs on
the port's core reset and counts a frame cut short by a transmit reset, a
frame error no longer holds each interpreter in LOP up to its next H2, and
the read stage's check that a written word was fetched before its first byte
is sent is removed. Each case fails on release 1.1 and passes on release
1.2, as given in the following table (the sign-off command's bench build,
each case run alone).

======================== ================================================== ==============================================
Case                     Release 1.1 RTL                                    Release 1.2 RTL
======================== ================================================== ==============================================
``stop_in_word``         BENCH FAIL, 4 errors. AU-4 1 sends the new stream  BENCH PASS, 1.89 ms
                         on from the stop's word boundary (write count
                         11,744), and the checker loses it to the end
``multiframe_restart``   BENCH FAIL, 3 errors. ``MF_COUNT_1`` reads 0       BENCH PASS, 2.02 ms
                         after the restart and the event for multiframe 1
                         does not fire
``frame_relock``         BENCH FAIL, 16 errors. Every ``AU4_STATE`` reads   BENCH PASS, 1.19 ms
                         LOP after the pointer row of frame k + 3
``receive_pauses``       assertion ``g_check`` of the read stage fails at   BENCH PASS, 1.83 ms, 16 AU-4s drained at
                         1,042.768 us and stops the run                     a late word, fill at the pins up to 13 bytes
``restarts``             the 16 errors of ``frame_relock``, then the        BENCH PASS, 2.03 ms, 31 s
                         assertion at 1,056.556 us stops the run
======================== ================================================== ==============================================

The first lines that each case prints on release 1.1 are as follows.

::

  ERROR 1446.173 us: port 0 AU-4 1: byte 03 sent across the interruption at write count 11744
  ERROR 1449.206 us: port 0 AU-4 1: no AU-AIS after the old stream ran out at write count 11744 (checker state 5)
  ERROR 2020.321 us: MF_COUNT_1 reads 0 after a transmit restart that cut the sixteenth frame short, 1 expected
  ERROR 2050.908 us: EVENT_HEAD_1 stays at 0, expected 1
  ERROR 1043.015 us: port 2 AU4_STATE_0 11910db2 after the pointer row of frame k + 3, incoming state 0 pointer 219 expected
  [1042768000] %Error: vcat_read_stage.sv:611: Assertion failed in vcat_tb.dut.u_port3.u_read_stage.g_check[0]: 'assert' failed.

In ``stop_in_word`` the realignment was taken at write count 11,745, with
one byte of its word packed, and the stop left the write count at 11,744. On
release 1.1 the read side passes the interrupted entry there and goes on into
the new stream. In ``frame_relock`` the interpreters of release 1.1 reach NORM one
frame late. The stream checks alone do not show it, because the write stream
then starts one frame late and the bytes sent still lie at the set delay, so
the register check is the one that fails. The ``restarts`` run stops at the
assertion before its first two cases reach their checks, so the cases are
judged from their own runs.

On the RTL of release 1.2 all five runs pass in the sign-off command's bench
check (``--only design,bench``, two runs at a time, 341 s for the five), as
given in the following table.

============= ========= ========= ======
Run           Simulated Processor Result
============= ========= ========= ======
``workload``  1.73 ms   138.2 s   pass
``registers`` 0.56 ms   26.9 s    pass
``events``    3.58 ms   81.5 s    pass
``resets``    2.98 ms   63.0 s    pass
``restarts``  2.03 ms   31.3 s    pass
============= ========= ========= ======

On the RTL of release 1.1 the other four runs pass with this bench as well,
and the ``restarts`` run stops at the assertion (the sign-off command's bench
check, 390 s for the five).

3.9 Boundary entry and negative fill cases
------------------------------------------

``boundary_stop`` and ``restart_stop`` were run alone on the RTL of commit
``6241dee`` and on the present RTL, which differs from it in two files. In
the present RTL a stop also removes a realignment entry made on the boundary
of the word that it drops, and the pointer generator takes a negative fill
as below every set delay and reads it as 0 in ``AU4_FILL``. The bench is the
same in both, including the source model's rule for entries on the boundary.
The ``6241dee`` runs used the sign-off command's Verilator options with the
C++ built at ``-O0``, and the present runs the same options at ``-Os``. The
``restarts`` run as a whole was not run on the RTL of ``6241dee``. The
results are given in the following table.

================== ==================================================== ============================
Case               RTL of ``6241dee``                                   Present RTL
================== ==================================================== ============================
``boundary_stop``  BENCH FAIL, 16 errors. Each of AU-4s 0 to 3 sends a  BENCH PASS, 2.36 ms
                   byte of the new stream at write count 18,792, where
                   stuff is due, and is lost to the end of the run
``restart_stop``   BENCH FAIL, 38 errors. Every AU-4 jumps one frame    BENCH PASS, 1.13 ms
                   after the restart into bytes written before it, and
                   ``AU4_FILL`` reads 1 to 4 on every AU-4
================== ==================================================== ============================

The first lines that each case prints on the RTL of ``6241dee`` are as
follows.

::

  ERROR 1821.186 us: port 1 AU-4 0: byte 34 sent across the interruption at write count 18792
  ERROR 1838.356 us: port 1 AU-4 0: no AU-AIS after the old stream ran out at write count 18792 (checker state 5)
  ERROR 875.490 us: port 2 AU-4 2: byte 86 in an AU-AIS payload (and 260 more in row 2)
  ERROR 875.690 us: port 2 AU-4 0: no byte of phase 615 near delay 300 matches pointer 578 (byte dd)
  ERROR 893.636 us: port 2 AU4_FILL_0 reads 4 with the read count ahead of the write count, 0 expected

In ``boundary_stop`` the read side of ``6241dee`` reaches the entry 405 to
421 us after it was made, 30 to 46 us after the resumption has written the
new stream there. It keeps the entry as a realignment and sends a byte of
the new stream where stuff is due, and the checker loses the AU-4 from
there. In ``restart_stop`` the frame sync was moved by 3,694 words, which
put the first decision in the overhead of receive row 8 at write count
6,003, 3 bytes into a word. At the next decision ``6241dee`` takes the fill
of -3 bytes as reached and jumps to ``W - D + C``, below the parked read
count. With set delays of 24 and 120 bytes the bytes there run out inside
row 2, and the pointer row that follows is AU-AIS. With 300 and 600 bytes
the new data flag is sent and no byte at or after the parked count matches.

On the present RTL all five runs pass in the sign-off command's bench check
(``--only bench``, two runs at a time, 388 s for the five on a loaded
machine), as given in the following table. The ``restarts`` run still ends
with ``multiframe_restart``, so the two cases add no simulated time. The
bench without them took 346 s for the five on the same machine shortly
before (``restarts`` 37.9 s), and an earlier build of the bench with them
307 s (``restarts`` 31.7 s), so the load, not the cases, sets these
differences.

============= ========= ========= ======
Run           Simulated Processor Result
============= ========= ========= ======
``workload``  1.73 ms   165.9 s   pass
``registers`` 0.56 ms   32.4 s    pass
``events``    3.58 ms   86.0 s    pass
``resets``    2.98 ms   62.9 s    pass
``restarts``  2.03 ms   41.6 s    pass
============= ========= ========= ======

4 Readings of the specification
===============================

Where the specification leaves a case open, the bench takes the reading a
user of the block would expect, as listed below.

* Rows 0 to 2 of the first frame after a transmit start precede any pointer.
  Each byte there may be 0x00 or 0xFF, and row 2 may carry data when the
  pointer row that follows carries a new data flag.
* The payload of an AU-AIS frame, through rows 0 to 2 of the next frame, is
  0xFF, except row 2 of a frame whose pointer row carries a new data flag
  after a jump.
* A delay or map write inside the three frames after a new data flag (the
  pointer hold of section 6.4) stays pending. It is applied as one jump, with
  the new data flag, at the first pointer decision after the hold, to the
  value of the last write made inside it.
* A realignment whose new data flag would fall inside the pointer hold, as
  after an incoming new data flag just after acquisition, ends the valid bytes
  at its entry as an interrupted entry does (sections 6.4 and 6.5). The AU-4
  sends stuff bytes up to its next pointer row and AU-AIS from that row, and
  resumes with a jump to ``W - D`` and the new data flag at the first decision
  after the hold at which ``D`` bytes of the new stream exist.
* The pointer hold case of section 1.3 drives both of the cases above. The
  other runs keep their waits of four frames after a new data flag before a
  delay write, and of 2.5 frames after acquisition before an incoming new
  data flag.
* The delay is measured at the pins, so the receive and transmit latencies
  count against the 18-byte tolerance.
* A clock that counts as stopped from the core reset is not a declaration,
  so status counter 11 must read 0 after reset.
* Events on several AU-4s in one cycle count once, but the cycle an event
  falls in is not visible at the pins. A counter must lie between the number
  of frames with such an event and the number of events.
* ``AU4_STATE`` may show the outgoing pointer one justification ahead of the
  pins, since the decision comes first.
* The MFI-2 nibbles are rewritten once MFI-1 0 to 15 have been read without
  a break since the last new data flag.
* A pending H4 copy written within 2 us of a member's MFI-1 = 8 at the pins
  may be taken by that packet or by the next one.
* A byte that the design writes under a pointer which the source has already
  left (a new pointer not yet accepted) carries no H4. At the H4 position only
  its MFI-1 bits are checked, and the CRC-8 of that packet is not judged.
* The collisions of interface section 6 cannot be forced into one cycle from
  the asynchronous register port. The bench checks the outcome of writes
  racing the scheduler as closely as the handshake allows.
* A restart after a queue overflow takes effect in the next byte (section
  6.5), so the checker accepts AU-AIS from any payload byte of an AU-4 whose
  overflow the source predicts.
* A fill below the 9 bytes of section 5.3, as after short receive clock
  pauses at the least delay, is legal input. The read side can then reach a
  word that was written too late to be fetched, and the AU-4 ends its valid
  bytes at that word's boundary and resumes as after an outage (section 6.5).
  The checker takes a stuff byte on a word boundary as that end when at most
  16 bytes of the AU-4 have been written after it, since the pins see the
  fill higher than the read side does by the receive and transmit latency.
  The ``restarts`` run reaches 14 bytes.
* A queue entry made inside a word that a stop drops, or on the boundary
  that the write count returns to, is dropped with it (section 4.4), so it is
  never announced and takes no place in the queue.
* A misplaced frame start makes two frame errors, its own and that of the
  true frame start that follows, on which the engine aligns (section 4.2).

5 Misses and weaknesses
=======================

The following items are not covered, or only partly.

* Back-to-back justifications are forced on two AU-4s only, one each on
  ports 1 and 3 of the ``workload`` run.
* A realignment queue overflow is run only with the read side between the
  two kept entries. Two entries ahead of the read count with the older one in
  the second slot need new data flags four frames apart and a region of more
  than 1,175 words. They are run on port 1 AU-4 11 alone, so the same logic
  of the other 63 AU-4s is not reached that way.
* No bad input of the project's own is kept for the pointer hold checks. The
  RTL before the hold (``962ea81``) is the input that was seen to fail them
  (section 3.2).
* The ``resets`` run checks AU-AIS on port 1 a fixed 2.6 frames after
  ``rx_clk_1`` stops. From section 6.5 the drain can take the fill of 1.75
  frames plus up to one frame to the next pointer row, so the check holds
  only for the frame phase that the run happens to have. Moving the steps
  before it by a quarter of a frame makes it fail.
* A misplaced frame start is sent once, in ``boundary_stop``, two bytes
  into a pointer row's payload, and a missing one once in each of the
  ``resets`` and ``restarts`` runs. ``AU4_STATE`` is followed through the
  recovery after a missing one only.
* A stop inside a word is driven by a stopped receive clock and by a
  misplaced frame start. A stop on an entry at a word boundary is driven by
  the misplaced frame start only, and a stopped receive clock there is not
  run. A receive disable inside a word is not run either. AIS and LOP stop it only at a pointer row, where no entry of
  an incoming new data flag is open.
* The multiframe count is followed across one transmit restart, by a moved
  frame sync, and not across a closed transmit clock gate. The count after
  that restart is not followed to the next multiframe.
* The end of the valid bytes at a word written too late is accepted with up
  to 16 bytes written after it (section 4), so at the least delay an AU-4
  that drains up to that many bytes early passes. The ``restarts`` run is the only one
  that reaches it.
* The multiframe count wrap at 65,536 and events far in the future are not
  run.
* ``test_mode`` and scan are not exercised here, so the ``test_mode`` arms of
  the reset multiplexers stay uncovered (section 3.4).
* The bench was debugged against a behavioural stand-in written from the
  same reading of the specification, so a misreading shared by both passes.
  Of twelve faults injected into the stand-in, eleven failed a run, and a
  second justification within four frames did not.
* The ``events`` and ``resets`` runs place every line clock edge on a
  ``core_clk`` edge. Only the ``workload`` and ``registers`` runs have line
  clocks with phases unrelated to ``core_clk``.
* The ``workload`` run's offsets were chosen so that no AU-4 is held by the
  four-frame justification spacing when ``AU4_FILL`` is read back. A readback
  window after the last outgoing justification would allow any offsets. With
  the first offsets tried, each justification pair needed only one outgoing
  justification and the spacing check lost its case without failing. No
  outgoing decrement comes from drift alone.
* The five runs take 307 to 388 s in the sign-off command's bench check on
  the present RTL, two runs at a time on a loaded machine, of which the
  ``restarts`` run takes 32 to 42 s. The aim is 40 s (section 3.1).
* Twelve of the seventeen survivors of run 32's mutant draws have no check
  (section 3.5). The cases of partition 22 and top 109 were reasoned from the
  RTL and not proved, partition 92 shows only as a transmit release two line
  cycles later, which no check times, and top 93 needs 2\ :sup:`28` counted
  events.
* The checks aimed at the survivors were not run on the gate netlists, and
  they shrink the regions of port 2 AU-4s 7, 11 and 15 in the ``events`` run
  and take AU-4s 3 and 15 out of its map rewrites.
* A bench process that waits on ``rst_n`` with ``wait (rst_n === 1'b0)``
  keeps the design's asynchronous resets from acting on that edge in
  Verilator 5.046, so the bench waits on its own reset flag instead.
* A port whose receive clock restarts is not seen tracking again within the
  budget of 50,000 line cycles, only in the longer runs of section 3.7.
* The stop and restart cases use cell models without delays, so a runt made
  by cell delays at the transmit clock gate is not seen. The phases are timed
  at one leaf of each of the two gate cells' trees.
* The checks ``own_registers`` and ``own_delay`` have no bad input that makes
  them fail. ``AU4_FILL`` is read after a restart only in ``restart_stop``,
  while the fill is negative, because it otherwise holds the fill from
  before the resumption jump until the next decision.
* ``restart_stop`` places the first decision after the restart from the
  offset of the transmit frame at the pins, and assumes that the engine
  decides at most about 20 words ahead of the pins. A design that decides
  much earlier would park the read counts on the previous row's last bytes,
  still inside a word in most rows, but the case would no longer choose
  that row. A read count parked on a word boundary is not run, and neither
  is a stop by a frame error or a receive disable after a restart.
* The restart with a negative fill is run only with set delays of 24 to 600
  bytes, where the jump target of the faulty decision still lies after the
  newest interrupted entry. A set delay longer than the stream after that
  entry, which would park the faulty AU-4 at the entry, is not run.
* In the ``restarts`` run the transmit restart of port 1 follows the stuff
  bytes of ``boundary_stop`` within a frame, so the resumption at the set
  delay after a stop on a boundary entry is checked only when that case runs
  alone.
* Each clock is stopped once, for 4 us, at one place in the frame.
