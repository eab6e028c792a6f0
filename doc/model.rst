==========================================
Waterline-VCAT port reference model
==========================================

1 Design
========

The reference model describes one ``vcat_port`` at byte level, from received
STM-16 frames, configuration writes and events to transmitted STM-16 frames.
It was written from the Waterline-VCAT specification and the Waterline-VCAT
interface description alone, without reference to the RTL, so that a
testbench can hold the RTL to an independent reading of both documents. It
is a Python package (``model/vcat_model``) that uses the standard library and
numpy.

The package is divided as shown in the following table.

===================== ==================================================== =================
Module                Contents                                             Specification
===================== ==================================================== =================
``frame.py``          frame geometry, byte lanes, pointer row, parity      section 3
``pointer.py``        pointer classes and the NORM, AIS and LOP machine    section 4.3
``write_side.py``     write count, write phase, stream stop, realignment   sections 4.4, 4.5
                      queue
``memory.py``         regions, delay range and clamp                       section 5
``read_side.py``      read count, phase, outage, restart, pointer          sections 6.3 to 6.5
                      decision
``poh.py``            H4 rewrite, control packet CRC-8, B3                 section 7
``events.py``         event format and the firing rule                     interface, section 5
``port.py``           registers, frame alignment, the port as a whole      interface, section 4
===================== ==================================================== =================

The model keeps no ``core_clk``, FIFO or SRAM access. Every byte carries the
time of the line word that holds it, counted in millionths of a nominal line
word period, so that two line clocks 100 ppm apart are exact integers.

The write side never depends on the read side. The model therefore runs the
write side over the whole input first and keeps, for each AU-4, every byte
written with its time and phase, every realignment entry with the times it
was made and removed, and every queue overflow. The read side then runs over
the output frames and asks for the write count, the entries and the data as
they stood at the time of each byte it sends. The stream is kept whole rather
than folded into the region, and a fill above ``8S + 9`` is reported instead
of reading overwritten data.

The pointer generator decides at the first overhead byte of the pointer row.
It makes a decrement frame when the sampled fill plus 6 is at least ``D + 3``
and an increment frame when it is at most ``D - 3``. A jump moves the read
count to ``W - D``, rounded to the nearest count whose phase is a multiple of
3, and a jump whose target lies before the start of the newest stream sends
AU-AIS until that stream holds ``D`` bytes. The three decisions after a new
data flag make no jump and no justification. A delay write that falls due in
them waits for the fourth, and a realignment that one of them would announce
ends the stream at its entry, as an interrupted entry does.

A register write is seen by the logic strictly after its time, so a delay
write in the same instant as a pointer decision applies at the next one. An
event and a software write in the same instant are both applied, the event
first.

2 Operation
===========

2.1 Running a port
------------------

Regions, maps, delays and H4 settings are written with ``PortModel.write``
before the first frame. The input is given in time order with
``receive_frame`` (an aligned frame, or its first words before a clock stop)
and ``receive_reset``, or as words with frame start and parity through
``receive_words``, which applies the frame alignment of the specification,
section 4.2. ``transmit`` then takes the start time of each outgoing frame and
any transmit reset times, fires the event list at each frame start, and
returns the outgoing frames with the number of words sent in each.

A 20-frame run of one port takes about 1 s on one core.

2.2 Testbench parts
-------------------

``model/stm16.py`` holds the STM-16 source and receiver used by the tests.
The source maps 16 VC-4 members, each with J1, a valid B3, C2 and an H4
multiframe whose control packets carry SQ, CTRL, GID, MST, RS-Ack and a valid
CRC-8, around pseudo-random payload. On demand it sends increments,
decrements, a pointer with the new data flag, a new pointer without it,
AU-AIS and invalid pointers. It logs every byte placed in a VC-4 position
with its time and phase.

The receiver is strict. It accepts only the pointer row forms that a
transmitter sends (normal, new data flag, all five I or D bits inverted,
AU-AIS), requires the new data flag after AU-AIS or a transmit reset, and
requires every other overhead byte, the H3 bytes outside a decrement and the
stuff bytes of an increment to be zero. It extracts each VC-4 byte with its
time and its phase under the received pointers.

``model/portcheck.py`` matches each outgoing byte to the source byte it
carries and applies the rules below. Each rule also returns the number of
items it checked, and a test fails if that number is below its floor.

2.3 Commands
------------

The test cases are regenerated with ``python3 model/generate_cases.py`` and
the model is tested with ``python3 -m pytest -q -p no:cacheprovider tests``.

3 Checks
========

The rules applied to every AU-4 of a run are listed in the following table.

=============== ==========================================================================
Rule            Holds when
=============== ==========================================================================
values          every byte is the source byte it stands for, or a zero between an outage
                and the next pointer row
delay           the fill at sending, ``W - R``, is within the tolerance of the
                specification, section 6.6, from the first new data flag plus four frames
phase           every source byte keeps its phase, so J1 falls on ``3P``
justification   no two justifications within four frames, and neither a justification
                nor a new data flag in the three frames after a new data flag
ndf             a jump of the read count or a change of source phase is followed by a new
                data flag in the same or the next pointer row
no resend       no source byte sent before an AU-AIS period or a transmit reset is sent
                after it, unless a delay write opened that AU-AIS period (a write
                inside the pointer hold opens the period that starts when it ends)
b3              B3 is the parity of the previous VC-4 as sent
h4              MFI-1 passes, each packet carries the settings active at its first H4,
                other fields pass, the CRC-8 is right and inverted under the corrupt bit,
                and the early nibbles described below pass as received
format          the receiver found no fault in the pointer row or the overhead
=============== ==========================================================================

The delay rule is not applied from an incoming outage (a receive reset,
AU-AIS or invalid pointers at the input) or a queue overflow until the new
data flag that ends it at the output, because the write count does not follow
the input in that time. The phase, B3 and H4 rules skip the bytes from a
realigned byte to the pointer row that announces it, and the stuff bytes sent
after an outage. In that realignment window the values rule accepts any byte
at the J1, B3 and H4 positions of the old pointer, which the specification,
section 6.3, leaves undefined.

Every H4 byte sent before the member's first control packet must pass as
received, because the active copy still holds its reset values. The MFI-2
nibbles must also pass until one whole multiframe has been read after a new
data flag, and the CRC-8 nibbles until one whole packet has been sent after
one.

A delay write whose jump would land before the start of the newest stream
opens an AU-AIS period, and the jump that ends it repeats bytes of that
stream, as any delay increase does. The no resend rule leaves such a period
out. Bytes from before the outage are still held to the rule through the
outage's own AU-AIS period.

The model also records each byte sent with a fill below 9 bytes or above
``8S + 9`` bytes, and any pointer it would send off ``3P`` or change without
the new data flag. The tests require none of these outside the windows above.

Each rule is shown to fail once on a bad input. The values, phase, B3, ndf,
no resend and justification rules are given a corrupted stream, the delay
rule a set delay 19 bytes off, the H4 rule a wrong polynomial, wrong
settings, settings taken mid packet and altered early nibbles, and the
receiver a wrong Y byte. The justification rule also fails on a second new
data flag inside the pointer hold, even after AU-AIS. The no resend rule also
fails when the delay write behind a jump into AU-AIS is hidden from it. Inside a realignment window the
values rule fails on an altered payload byte but accepts an altered J1 of the
old pointer. A read side that jumps without rounding is caught by the phase
rule.

4 Test cases
============

``model/generate_cases.py`` writes the files in ``tests/cases`` listed in the
following table. Each is plain text with one header line naming its
generator, so that an RTL testbench can read it with ``$fscanf``.

=========================== =============================================================
File                        Contents
=========================== =============================================================
``crc8.txt``                32 control packets as 14 nibbles and their CRC-8
``h4_rewrite.txt``          7 sequences of 48 received and sent H4 bytes, with settings
                            written to the pending copy before given bytes, one of them
                            mid packet
``pointer_interpreter.txt`` 23 sequences of H1 and H2 with class, state, active pointer
                            and action after each frame
``delay_steps.txt``         delay steps of 1 to 3 bytes either way at 24, 4,000 and
                            16,279 bytes, from each sampled fill within 2 bytes of
                            ``D - 6``
``pointer_decisions.txt``   decisions without a delay write at 24, 4,000 and 16,282
                            bytes, for sampled fills from ``D - 12`` to ``D``
``delay_range.txt``         delay range of region sizes from 0 to 2,047 words
``event_firing.txt``        firing decisions across the wrap of the multiframe count
=========================== =============================================================

The test compares each file with a fresh run of the generator and checks its
contents against the specification by separate means. The CRC-8 vectors are
checked by long division, the H4 sequences by a rule check written in the
test, the delay steps for a move that is a multiple of 3 bytes and a new fill
within 1 byte of the new delay, and the decisions against the thresholds of
the specification, section 6.4. The decision check fails when the offset of 6
is left out.

5 Results
=========

5.1 Whole-port runs
-------------------

The whole-port runs of ``tests/test_model.py`` gave the results in the
following table. Every rule held in every run. The delay error is the fill at
sending less the set delay, over the bytes held to the delay rule.

============================== ====== ========= =========== ============== ======== =======
Run                            Frames Bytes     Delay error Justifications New data Packets
============================== ====== ========= =========== ============== ======== =======
fixed delay, 200 ppm apart     38     1,315,011 -8 to +14   118            16       19
delay change by write, event   42     1,474,596 -6 to +11   69             22       20
incoming NDF at 16,000 bytes   22     684,304   -8 to +8    15             20       2
AIS then a new pointer         24     727,499   -6 to +10   32             18       4
receive outage, then a jump    25     713,764   -6 to +9    46             33       0
into AU-AIS
transmit restart               17     482,418   -5 to +10   30             32       0
pointer hold                   14     398,496   -6 to +10   27             22       0
16,282 bytes, 100 ppm apart    34     1,169,217 -6 to +9    66             16       16
16,282 bytes, 200 ppm apart,   34     1,174,005 -6 to +14   96             16       17
incoming decrements
============================== ====== ========= =========== ============== ======== =======

The fixed delay run also carries incoming increments and decrements,
including an increment from pointer 85 and a decrement from pointer 682. The
AIS run also carries a member without a region, which is checked to send
AU-AIS only. In the outage run one member, with a region of 1,528 words, is
given a delay of 12,000 bytes just after it resumes. The write waits for the
pointer hold to end, and the member then sends AU-AIS until the new stream
holds 12,000 bytes. In the pointer hold run, four members take an incoming
new data flag one or two frames after acquisition. The realignment falls
inside the hold of the resumption's new data flag, so each member sends
AU-AIS and resumes four frames after that flag. A fifth member takes two delay
writes inside its hold and makes one jump, to the second value. Bytes,
justifications, new data flags and packets are summed over the 16 AU-4s.
Justifications and new data flags are those sent, and packets are the control
packets checked whole.

5.2 Fill and delay error
------------------------

The generator holds the sampled fill near ``D - 6``, where the mean fill over
a frame is close to ``D``. A jump, however, leaves the sampled fill at ``D``
and the mean fill about 6 bytes above it, and two decrements are needed to
work this off. The second decrement comes 8 frames after the jump at the
earliest. With the outgoing line slower, drift adds to the fill between
decrements, and at 200 ppm with incoming decrements the sampled fill was
still 4 bytes above ``D`` when the run ended 24 frames after the jump. The
delay error is split in the following table at 16 frames after the latest
new data flag.

============================================ ===================== ===================
Runs                                         Within 16 frames      Later
============================================ ===================== ===================
delay change, incoming NDF, AIS, 16,282      -8 to +11             -8 to +6
bytes at 100 ppm
fixed delay, 200 ppm apart                   -8 to +14             -7 to +12
16,282 bytes, 200 ppm apart, incoming        -5 to +14             -6 to +13
decrements
============================================ ===================== ===================

The fill at the smallest and the largest set delay is compared with the
limits of the specification, section 5.3, in the following table.

=================================== ============== ======== ================= ================
Run and member                      Region (words) D        Fill              Limit
=================================== ============== ======== ================= ================
fixed delay, 200 ppm apart          512            24       18 to 35          at least 9
incoming NDF, transmit 80 ppm fast  4              24       16 to 28          at least 9
fixed delay, 200 ppm apart          512            4,090    4,084 to 4,101    at most 4,105
16,282 bytes, 100 ppm apart         2,036          16,282   16,276 to 16,291  at most 16,297
16,282 bytes, 200 ppm apart,        2,036          16,282   16,281 to 16,296  at most 16,297
incoming decrements
=================================== ============== ======== ================= ================

In the runs of the first row of the delay error table, where the jump has
been worked off within 16 frames, the fill then stays within ``D - 8`` and
``D + 6``. That is inside the ``D - 12`` to ``D + 12`` of the specification,
section 5.3. At the largest delay the highest fill comes within 1 byte of
``8S + 9``, in the frames after the first jump, and the lowest fill at 24
bytes leaves 7 bytes above the limit of 9.

The whole pytest run takes about 15 s on one core.

6 Readings of the specification
===============================

Where the specification is silent or could be read two ways, the model takes
the readings in the following table.

========= ================================================================================
Section   Reading taken by the model
========= ================================================================================
4.2       A misplaced frame start is itself taken as the next frame start, so the engine
          realigns on it at once.
4.3       The SS bits are not checked.
4.4, 4.5  Entries made within the incomplete word that a stream stop drops are removed with
          it. A third entry that overflows the queue is not kept either.
6.4       The decision and the fill sample are taken at the first overhead byte of the
          pointer row, and ``W`` in ``W - D`` is the write count at that instant.
6.4, 6.5  The start of the newest stream is the latest interrupted entry, or the read count
          at an outage or a restart if that is later. A jump before it sends AU-AIS. Among
          counts at the same distance from ``W - D`` the lower one is taken.
6.4       A realignment whose entry sits at the read count when a decision is taken is
          announced at that decision, so it falls inside the pointer hold when that
          decision is one of the three after a new data flag. A transmit reset ends the
          hold.
6.5       A queue overflow drains with stuff bytes up to the next pointer row, as an outage
          does. After a transmit reset the AU-4 sends AU-AIS from its first frame.
7.1, 7.3  An AU-4 without a context passes every field and regenerates the CRC-8
          uncorrupted.
7.2       The received MFI-2 of the previous multiframe is that of the delayed stream.
7.3       A packet counts as sent whole when its 14 covered nibbles were all sent after the
          new data flag, so the CRC-8 of that first whole packet is already regenerated.
8.2       A frame cut short by a transmit reset counts as an outgoing frame.
========= ================================================================================

7 Limits
========

The following are outside the model:

* ``core_clk``, the FIFOs, the SRAM word accesses and the read prefetch. The
  fill margins of the specification, section 5.3, are checked on byte counts
  instead.
* The register port handshake, the global registers, the status counters as
  counts of core cycles, the clock monitors and clock gates, the through bus
  and scan.
* The top level and the other three ports. The event list is modelled for one
  port, with every due event fired at the start of the frame in which the
  count is reached.
* Region changes after the first frame, and parity errors beyond counting
  them.
