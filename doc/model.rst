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
the model is tested with ``python3 -m pytest tests/test_model.py``.

3 Checks
========

The rules applied to every AU-4 of a run are listed in the following table.

=============== ==========================================================================
Rule            Holds when
=============== ==========================================================================
values          every byte is the source byte it stands for, a stuff byte ahead of a
                realigned byte, or a zero between an outage and the next pointer row
delay           the fill at sending, ``W - R``, is within the tolerance of the
                specification, section 6.6, from the first new data flag plus four frames
phase           every source byte keeps its phase, so J1 falls on ``3P``
justification   no two justifications within four frames, none in the three frames after
                a new data flag
ndf             a jump of the read count or a change of source phase is followed by a new
                data flag in the same or the next pointer row
no resend       no source byte sent before AU-AIS or a transmit reset is sent after it
b3              B3 is the parity of the previous VC-4 as sent
h4              MFI-1 passes, each packet carries the settings active at its first H4,
                other fields pass, the CRC-8 is right and inverted under the corrupt bit
format          the receiver found no fault in the pointer row or the overhead
=============== ==========================================================================

The delay rule is not applied from a receive outage, AU-AIS or invalid
pointers at the input, or from a queue overflow, until the new data flag that
ends the outage at the output, because the write count does not follow the
input in that time. The phase, B3 and H4 rules skip the bytes from a
realigned byte to the end of its pointer frame and the stuff bytes sent after
an outage (specification, section 6.5).

The model also records each byte sent with a fill below 9 bytes or above
``8S + 9`` bytes, and any pointer it would send off ``3P`` or change without
the new data flag. The tests require none of these outside the windows above.

Each rule is shown to fail once on a bad input. The values, phase, B3, ndf,
no resend and justification rules are given a corrupted stream, the delay
rule a set delay 19 bytes off, the H4 rule a wrong polynomial, wrong settings
and settings taken mid packet, and the receiver a wrong Y byte. A read side
that jumps without rounding is caught by the phase rule.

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
                            16,279 bytes, from each sampled fill within 2 bytes of D
``delay_range.txt``         delay range of region sizes from 0 to 2,047 words
``event_firing.txt``        firing decisions across the wrap of the multiframe count
=========================== =============================================================

The test compares each file with a fresh run of the generator and checks its
contents against the specification by separate means. The CRC-8 vectors are
checked by long division, the H4 sequences by a rule check written in the
test, and the delay steps for a move that is a multiple of 3 bytes and a new
fill within 1 byte of the new delay.

5 Results
=========

The whole-port runs of ``tests/test_model.py`` gave the results in the
following table. Every rule held in every run. The delay error is the fill at
sending less the set delay, over the bytes held to the delay rule.

============================= ====== ========= =========== ============== ======== =======
Run                           Frames Bytes     Delay error Justifications New data Packets
============================= ====== ========= =========== ============== ======== =======
fixed delay, 200 ppm apart    38     1,314,918 -3 to +14   87             16       18
delay change by write, event  42     1,474,473 -1 to +12   28             22       21
incoming NDF at 16,000 bytes  22     684,214   -3 to +9    15             20       1
AIS then a new pointer        24     727,415   -1 to +10   3              18       5
receive outage                25     716,023   -1 to +9    2              32       0
transmit restart              17     482,328   -2 to +10   0              32       0
16,282 bytes, 100 ppm apart   22     718,065   0 to +12    18             16       1
16,282 bytes, 200 ppm apart,  34     1,173,912 0 to +15    65             16       16
incoming decrements
============================= ====== ========= =========== ============== ======== =======

The fixed delay run also carries incoming increments and decrements,
including an increment from pointer 85 and a decrement from pointer 682. The
AIS run also carries a member without a region, which is checked to send
AU-AIS only. Bytes, justifications, new data flags and packets are summed over
the 16 AU-4s. Justifications and new data flags are those sent, and packets
are the control packets checked whole.

The delay error is biased upwards because the fill is sampled just before the
pointer row, where the outgoing overhead pause begins and the fill is near
the low point of its swing within a row. The mean delay is therefore about
4 bytes above D, and the fill spans about D - 3 to D + 15 rather than the
D - 15 to D + 15 derived in the specification, section 5.3. At the largest
delay the last run reaches a fill of 16,297 bytes, which is ``8S + 9`` with no
byte to spare, while 12 bytes of the lower margin go unused.

The whole pytest run takes about 14 s on one core.

6 Readings of the specification
===============================

Where the specification is silent or could be read two ways, the model takes
the readings in the following table.

========= ================================================================================
Section   Reading taken by the model
========= ================================================================================
4.3       An increment or decrement is recognised before the range check. Inverting the I
          or D bits of a valid pointer can give a value above 782 (85 gives 1,023), and the
          classification table would otherwise call that justification invalid.
4.3       In NORM, invalid pointers and new pointers count together towards the 8 frames,
          and a new pointer of another value restarts only the count of 3. In AIS only
          invalid pointers count. The SS bits are not checked.
4.2       A frame error ends every write stream and returns the interpreters to LOP, as a
          receive reset does. A misplaced frame start is itself taken as the next frame
          start.
4.4, 4.5  Entries made within the incomplete word that a stream stop drops are removed with
          it. A third entry that overflows the queue is not kept either.
6.3       A realignment entry is always made at payload position 0, whose phase is a
          multiple of 3 under both the old and the new pointer. The 1 or 2 stuff bytes
          are therefore never needed, and the model, which implements them, never sends
          one.
6.3       A realigned byte that is sent before the J1 of its pointer frame leaves that J1
          position, and any B3 or H4 position after the realigned byte, holding bytes of the
          new alignment until the new data flag in the next pointer row.
6.4       The decision and the fill sample are taken at the first overhead byte of the
          pointer row, and W in ``W - D`` is the write count at that instant.
6.4       The new data flag of a jump is sent in the pointer row that follows the decision.
          That of a realignment is sent in the next pointer row after the realigned byte.
6.4       The step is rounded so that the phase at the new read count places J1 on a
          pointer position. This equals rounding the step to a multiple of 3 bytes when the
          stream is continuous, and also covers a jump after an outage or restart, or
          across a realignment entry.
6.4       Every write to ``CTX_DELAY_c`` causes a jump with the new data flag, even with an
          unchanged value, and so does a write to ``AU4_MAP_a``.
6.4, 6.5  A jump whose target lies before the start of the newest stream (the latest
          interrupted entry, outage or restart point) sends AU-AIS and waits until D bytes
          of that stream have been written, so that no byte sent before an outage is sent
          again.
6.5       The stuff bytes after an outage run to the end of the pointer frame, through rows
          0 to 2 of the next frame, and AU-AIS begins at the next pointer row. A queue
          overflow does the same. After a transmit reset the AU-4 sends AU-AIS from its
          first frame.
6.6       The tolerance cannot hold while the write stream is stopped, since W does not
          advance. The checks leave out the bytes sent from the input outage to the new data
          flag that ends it.
7.1, 7.2  The active copy holds the reset values (no rewrite) until the first control
          packet. An AU-4 without a context passes every field and regenerates the CRC-8
          uncorrupted.
7.2       The received MFI-2 of the previous multiframe is that of the delayed stream. Until
          one whole multiframe has been read since a new data flag the MFI-2 nibbles pass
          as received.
7.3       Until one whole packet has been sent since a new data flag, the CRC nibbles pass
          as received.
8.2       The multiframe count is the number of outgoing frames since the core reset,
          divided by 16. A transmit restart does not clear it.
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
