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
``tb/vcat_clock_gen.sv``    clock with settable period, stop and restart
``tb/vcat_reg_host.sv``     four-phase register host with latency measurement
``tb/vcat_line_source.sv``  STM-16 source and model of the receive pointer interpreter
``tb/vcat_line_checker.sv`` frame sync, pointer rules, VC-4 extraction and checks
``tb/vcat_tb.sv``           harness, through bus check, helpers and the nine runs
=========================== ==========================================================

Verilator 5 builds it with ``--binary --timing``, and each run is one
``+test=`` entry, with ``+period_ns=11.764`` setting ``core_clk``. Line clocks
run at 12.858 ns. Every line clock shares one phase unless ``+spread_phase``
is given, because each distinct clock edge costs a full evaluation of the
design's gated clocks (section 3.1). A run ends with ``BENCH PASS`` only when
no check has failed, and a watchdog in simulated time ends every run.

The plusargs in the following table help to debug a failing run.

============================ ================================================================
Plusarg                      Effect
============================ ================================================================
``+errors=N``                print the first N errors (40 by default), count the rest
``+watchdog_frames=N``       end the run after N frames of simulated time
``+spread_phase``            give every line clock its own phase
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
pointer, a corrupted B3, parity errors or a missing frame start.

A source also models the design's receive pointer interpreter (specification
section 4.3), so it knows which bytes the design writes. Every written byte
is kept by write count with the phase the design gives it and the marks of
realignment and resumption entries. Word-boundary rounding at an outage is
modelled as well. The bench releases a receive direction inside a frame and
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
data flag after AU-AIS, a jump or a realignment, and the unchanged pointer in
the three frames after a new data flag. Section overhead bytes must be zero,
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
outage must never come back.

Once an AU-4 has settled, every byte must have been written between D - 18
and D + 18 bytes before the byte entering the receive pins at the moment it
leaves the transmit pins. The check pauses from an incoming outage to the new
data flag that ends it.

1.3 Registers, clocks and through bus
-------------------------------------

The register host raises its request on its own time base, so requests land
at every phase of ``core_clk``. It checks that every acknowledge comes within
18 core cycles and that a write returns zero data. The through bus check
compares ``through_out`` on every ``core_clk`` cycle with ``through_in`` two
edges earlier, through every reset.

2 Runs
======

The nine runs are given in the following table. Findings R1 to R13 are those
of the design review, sections are those of the Waterline-VCAT specification
unless marked as the interface's, and the simulated time is that of a run
that passes every check.

===================== ============================================================= ===================== =========
Plusargs              Stimulus and checks                                           Covers                Simulated
===================== ============================================================= ===================== =========
``+test=workload``    four ports at full rate, delays 24, 1,200, 2,600 and 4,090    3, 6, 7               1.97 ms
                      on every lane, H4 rewrites on every member, frame sync every
                      second frame on port 3, incoming justifications, counters
                      and state registers, ``FIGURE line_bytes_per_cycle``
``+test=resets``      receive reset of port 1 and transmit reset of port 2 in       2.3, interface 3.1, 6 1.65 ms
                      traffic with accesses right after each release, then a core
                      reset with a write held across its release
``+test=registers``   every register kind back to back, unused addresses, event     interface 3 to 6      0.58 ms
                      list halves, low half not seen by the scheduler, head write
                      racing the scheduler, event against software write, parity
                      counter cleared while counting, incoming state
``+test=events``      37 events firing mid packet on port 0 (MFI-2 offset, SQ,      7, 8.2                3.58 ms
                      CTRL, GID, MST, RS-Ack, corrupted CRC-8), an event waiting
                      for the next multiframe on port 1, two H4 writes before one
                      packet, corrupted incoming B3 on four AU-4s
``+test=delay_steps`` steps of +1, +2 and +3 bytes on one AU-4, three rounds of     R1, R2, 6.4           2.86 ms
                      changes on all four AU-4s of a lane at once, a delay change
                      that jumps over a queued realignment
``+test=largest``     one member at 16,282 bytes (2,036 words) with its lane's      R3, R9, 4.3, 5.3, 6.5 3.50 ms
                      other members at the minimum, line clocks 100 ppm apart on
                      ports 0 and 1, incoming NDF at that delay, then AU-AIS for
                      three frames and a new pointer, and on port 1 LOP from
                      invalid pointers and three equal new pointers
``+test=rx_clock``    ``rx_clk_1`` stopped for 2.6 frames with four members of      R4, 6.5, 9            2.22 ms
                      4,090 bytes per lane, detection time, AU-AIS after the drain,
                      release time and delay after the restart
``+test=tx_clock``    port 3 transmit enabled late, ``tx_clk_2`` gate closed and    R5, 6.2, 6.5, 9       1.57 ms
                      reopened, port 0 frame sync moved off word 0
``+test=parity``      25 and 9 receive parity errors counted, counter clear, a      3.4, 4.2              0.75 ms
                      missing frame start handled as a receive reset
===================== ============================================================= ===================== =========

Every run checks every port's transmit bus and the through bus throughout,
and compares the status counters with what the sources sent and the checkers
saw. The nine runs simulate 18.7 ms in all.

3 Results
=========

3.1 Simulation speed
--------------------

On the current RTL the bench simulates about 110 to 150 us per second of
processor time with shared line-clock phases, and about 40 us per second with
spread phases. A frame is 125 us, so the nine runs would take about 150 s,
nearly four times the 40 s aimed at. The cost lies in the design's several
hundred gated clocks, which Verilator evaluates in its active region at every
clock edge. The bench itself, driven against a plain behavioural stand-in of
the top level, runs at about 0.8 ms per second.

3.2 Results on the current RTL
------------------------------

Every run fails on the RTL as of this writing, as given in the following
table. Every traffic run stops at 0.54 ms on the read stage's own assertion
(``vcat_read_stage.sv``, a written word must have been fetched before its
first byte is sent), on lane 2 of port 0 and whatever the set delays. The
``registers`` run has no outgoing traffic and runs to its end.

=============== ======== ========= =========================================================
Run             Stops at Processor Failures
=============== ======== ========= =========================================================
``workload``    0.54 ms  6.0 s     parity in reset, first frames and acquisitions, assertion
``resets``      0.54 ms  6.7 s     parity in reset, first frames and acquisitions, assertion
``registers``   0.69 ms  6.1 s     parity in reset, counter 11, ``AU4_STATE`` in reset
``events``      0.54 ms  4.8 s     parity in reset, first frames and acquisitions, assertion
``delay_steps`` 0.54 ms  5.3 s     parity in reset, first frames and acquisitions, assertion
``largest``     0.54 ms  5.8 s     parity in reset, first frames and acquisitions, assertion
``rx_clock``    0.54 ms  5.9 s     parity in reset, first frames and acquisitions, assertion
``tx_clock``    0.54 ms  5.3 s     parity in reset, first frames and acquisitions, assertion
``parity``      0.54 ms  4.1 s     parity in reset, first frames and acquisitions, assertion
=============== ======== ========= =========================================================

The failures seen at the pins before the assertion, and in a diagnostic
workload run with assertions switched off, are as follows.

* ``pN_tx_par`` is 0 while each transmit direction is held in reset from
  power-up until ``PORT_CONTROL`` first enables it. Zero words must carry
  parity 1.
* ``AU4_STATE`` reads 0 (incoming NORM, pointer 0, no AU-AIS) while both
  directions are in reset, instead of incoming LOP and outgoing AU-AIS.
* The receive interpreters leave reset in NORM with pointer 0. The first
  frames are written under pointer 0, the first outgoing new data flags point
  at bytes that were never J1, and an incoming pointer such as 346 is then
  taken as a decrement of 0. The incoming pointers read back for 4 of 16
  AU-4s stay wrong.
* Status counter 11 reads 1 on every port right after the core reset, with
  no traffic.
* On ports 1 to 3 the first frame sent carries normal pointers and VC-4
  bytes without AU-AIS or a new data flag, and some pointers have all ten bits
  inverted.
* The CRC-8 nibbles are regenerated before a whole packet has been sent after
  a new data flag, where the specification now has them pass as received.

3.3 Throughput
--------------

The workload run has not yet reached its measurement on the RTL, so
``FIGURE line_bytes_per_cycle`` has no RTL value. Against the behavioural
stand-in it prints 4.000 on every port.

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
* A delay write inside the three frames after a new data flag would either
  break the unchanged pointer or delay the write. The runs leave four frames
  after every new data flag before writing a delay.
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
* The collisions of interface section 6 cannot be forced into one cycle from
  the asynchronous register port. The bench checks the outcome of writes
  racing the scheduler as closely as the handshake allows.

5 Misses and weaknesses
=======================

The following items are not covered, or only partly.

* No run forces back-to-back justifications, so the spacing rule is checked
  only when the design justifies on its own.
* A realignment queue overflow is not run, although the sources predict one
  and the checkers then accept the restart.
* A misplaced frame start is not sent, only a missing one, and the recovery
  after it is not waited for.
* The multiframe count wrap at 65,536 and events far in the future are not
  run.
* ``test_mode`` and scan are not exercised here.
* The bench was debugged against a behavioural stand-in written from the
  same reading of the specification, so a misreading shared by both passes.
  Of twelve faults injected into the stand-in, eleven failed a run, and a
  second justification within four frames did not.
* The nine runs take about four times the 40 s aimed at (section 3.1).
