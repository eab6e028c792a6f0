==========================================
Waterline-VCAT specification
==========================================

1 Design
========

Waterline-VCAT is a four-port STM-16 virtual-concatenation differential-delay
emulator. Each port receives a framed STM-16, delays up to 12 of its 16 AU-4s
by a set number of bytes and the others by the least delay, rewrites the H4
byte of each VC-4 member as software and a scheduled event list direct,
recomputes B3 and sends the stream out again with fresh AU-4 pointers. The
block is built in IHP SG13G2 at 85 MHz as a top level, ``vcat_top``, that
holds four copies of one hardened partition, ``vcat_port`` (``u_port0`` to
``u_port3``). The whole design runs from one supply pair (``VDD``, ``VSS``) at
1.2 V.

Almost all logic runs on ``core_clk``. Each line clock drives a thin shell that
registers the bus and feeds an asynchronous FIFO, so the receive engine, the
pointer processing, the delay memory and the transmit engine all share the
clock of the SRAMs.

The pins, registers and event format are given in the Waterline-VCAT interface
description. This document gives the behaviour behind them and derives the
main sizes and margins.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The design has nine mutually asynchronous clocks, listed in the following
table. No clock is divided or generated. The line period is that of the
+100 ppm limit.

=================== ================= ========================== ============ ================
Clock (top)         Clock (partition) Source                     Period (ns)  Uncertainty (ns)
=================== ================= ========================== ============ ================
``core_clk``        ``core_clk``      west pin, 85 MHz           11.764       0.35 setup, 0.05 hold
``rx_clk_0`` .. 3   ``rx_clk``        receive SERDES, 77.76 MHz  12.858       0.40 setup, 0.05 hold
``tx_clk_0`` .. 3   ``tx_clk``        transmit synthesizer       12.858       0.40 setup, 0.05 hold
=================== ================= ========================== ============ ================

A receive clock can stop at any time (loss of signal). Software can stop a
transmit clock at the partition's clock gate, which opens and closes only
while the clock is low.

2.2 Modes
---------

Two modes are timed. In ``func`` the clocks run as above. In ``shift`` all
nine clocks come from their pins at 25 MHz (40 ns), ``test_mode`` and
``scan_en`` are held at 1, the transmit clock gates pass the clock, and every
reset is held from the ``rst_n`` pin. No scan chain crosses a clock domain or
a level.

2.3 Resets
----------

The resets are listed in the following table.

============================ ============================== ========================================= ===========================================
Reset                        Asserts                        Releases                                  Clears
============================ ============================== ========================================= ===========================================
``rst_n`` pin (core reset)   asynchronously                 2-stage synchronizer at the top, then one every core flop, and holds every line domain
                                                            retiming flop in each partition and in    in reset
                                                            each region of the strip
receive reset of a port      asynchronously, clock stopped  2-stage synchronizer on ``rx_clk``        receive shell, write side of its FIFO
transmit reset of a port     asynchronously, clock stopped  2-stage synchronizer on gated ``tx_clk``  transmit shell, read side of its FIFO
monitor reset of a line      with ``rst_n`` only            own 2-stage synchronizer on that clock    clock activity divider, transmit gate
clock                                                       (ungated ``tx_clk`` for the gate enable)  enable synchronizer
============================ ============================== ========================================= ===========================================

The core reset reaches every core flop through the same number of flops, so
every core flop leaves reset on the same ``core_clk`` edge, and each hop is a
one-cycle recovery path.

A line direction is held in reset while any of these holds: the core reset,
its software enable bit is 0, or its clock monitor reports the clock stopped.
The core side of that direction (its FIFO port and its engine) is cleared with
it, and leaves reset only after the line domain's own release has been
synchronized back to ``core_clk``. The FIFO is therefore empty when both sides
leave reset.

A receive reset ends the write stream of every AU-4 of the port as an outage
(section 5.3). A transmit reset restarts every AU-4 of the port (section
6.5). Neither clears the delay memory, the write counts or the configuration.

With ``test_mode`` high each reset tree root takes ``rst_n`` directly,
bypassing the synchronizers and the clock monitors.

No port accepts a transfer while the logic behind it is in reset. During a
receive reset the receive bus is ignored, during a transmit reset
``pN_tx_fsync`` is ignored and the bus sends zero words, and during the core
reset ``reg_ack`` stays low. The through bus has no reset and passes data
through every reset.

3 Bus and frame format
======================

3.1 Byte lanes
--------------

A port's bus carries one 32-bit word in each line cycle. Byte ``l`` of the
word (bits ``8l+7`` to ``8l``) is lane ``l``. Byte ``4c + l`` of a row of the
STM-16 is carried on lane ``l`` of word ``c`` of that row. A frame has 9 rows
of 1,080 words, 9,720 words in all, and ``pN_rx_sof`` is high with word 0 of
row 0.

Byte ``k`` of a row belongs to AU-4 ``k mod 16``, so lane ``l`` carries AU-4s
``l``, ``l+4``, ``l+8`` and ``l+12`` in turn, and each AU-4 gets one byte in
every 4 line cycles. Byte ``k`` lies in column ``j = k div 16`` (0 to 269) of
its AU-4. Columns 0 to 8 (words 0 to 35 of a row) are section overhead, and
columns 9 to 269 are the AU-4's payload area.

3.2 Pointer row
---------------

Row 3 carries each AU-4's pointer in its overhead columns, as given in the
following table.

======= ======== =========================================================
Column  Byte     Sent
======= ======== =========================================================
0       H1       ``NNNN SS PP``: new data flag, ``SS = 10``, pointer bits 9 and 8
1, 2    Y        ``1001 SS 11`` (``0x9B``)
3       H2       pointer bits 7 to 0
4, 5    1*       ``0xFF``
6 to 8  H3       ``0x00``, or VC-4 bytes in a decrement frame
======= ======== =========================================================

The new data flag ``NNNN`` is ``0110`` normally and ``1001`` when enabled.
The 10-bit pointer value ``P`` (0 to 782) places J1 at payload position
``3P``. Payload position 0 is the first byte after the last H3 byte, and
positions count through rows 3 to 8 and then rows 0 to 2 of the next frame,
261 to a row, 2,349 in all. The I bits of the pointer are bits 9, 7, 5, 3 and
1, and the D bits are bits 8, 6, 4, 2 and 0.

In an increment frame the I bits are inverted, payload positions 0 to 2 carry
stuff bytes, and the pointer is one higher from the next frame. In a decrement
frame the D bits are inverted, the three H3 bytes carry VC-4 bytes, and the
pointer is one lower from the next frame. An AU-4 in AIS sends ``0xFF`` in
every byte of its pointer row and payload area.

The transmitter sends every other section overhead byte as zero.

3.3 VC-4 phase
--------------

The phase of a VC-4 byte is its index from J1 (0 to 2,348). The path overhead
bytes are those at phases ``261 i`` (``i`` = 0 to 8): J1, B3, C2, G1, F2, H4,
F3, K3 and N1. B3 is at phase 261 and H4 at phase 1,305.

3.4 Parity
----------

``pN_rx_par`` makes the number of ones in ``pN_rx_data``, ``pN_rx_sof`` and
``pN_rx_par`` odd. ``pN_tx_par`` makes the number of ones in ``pN_tx_data`` and
``pN_tx_par`` odd. A receive parity error is counted and the word is used as
received.

4 Receive direction
===================

4.1 Receive shell and FIFO
--------------------------

The receive shell registers the bus on ``rx_clk``, checks parity and writes
each word with its frame start bit and parity result into an 8-word
asynchronous FIFO with Gray-coded pointers. Since ``core_clk`` is 9.3% faster
than the fastest line clock, the receive engine reads the FIFO whenever it is
not empty and the FIFO stays nearly empty.

4.2 Frame position
------------------

The receive engine counts words from the frame start bit. It aligns on the
first frame start after its reset. A frame start at any word but word 0, or a
word 0 without frame start, is counted as a frame error. A misplaced frame
start is taken as word 0 at once. After a missing one the engine realigns on
the next frame start. Until it has aligned it writes nothing.

4.3 Pointer interpretation
--------------------------

Each AU-4 has a pointer interpreter with three states: NORM, AIS and LOP. It
starts in LOP after a receive reset. Once in each frame it reads the AU-4's H1
and H2 and classifies them as follows.

============== ====================================================================
Class          Condition
============== ====================================================================
AIS            H1 and H2 all ones
NDF enabled    ``NNNN`` within one bit of ``1001``, pointer value 0 to 782
normal         ``NNNN`` within one bit of ``0110``, pointer value 0 to 782
invalid        anything else
============== ====================================================================

In NORM, a pointer whose new data flag is normal is first compared with the
active pointer. It is an increment when at least 3 of its 5 I bits and at most
2 of its D bits differ from the active pointer, and a decrement when the
reverse holds. This test comes before the range check, because inverting the
I or D bits of a valid pointer can give a value above 782. Otherwise it is a
new pointer when its value is valid and differs from the active one.

The transitions are given in the following table. Counts are of consecutive
frames. In NORM, invalid and new pointers count together towards LOP, and a
run of the same new pointer also counts towards its acceptance. Where the
third equal new pointer is also the eighth invalid or new one, it is accepted.
Any other class restarts a count.

============ ================================================ ====================================================
State        Input                                            Action
============ ================================================ ====================================================
NORM         normal, equal to the active pointer              none
NORM         increment or decrement                           active pointer +1 or -1 (modulo 783), justification
NORM         NDF enabled                                      active pointer := value, realignment
NORM         the same new pointer in 3 frames                 active pointer := value, realignment
NORM         AIS in 3 frames                                  to AIS, outage
NORM         invalid or new pointers in 8 frames              to LOP, outage
AIS          NDF enabled, or the same normal pointer 3 times  to NORM with that pointer, resumption
AIS          invalid in 8 frames                              to LOP
LOP          the same normal pointer in 3 frames              to NORM with that pointer, resumption
LOP          AIS in 3 frames                                  to AIS
============ ================================================ ====================================================

The active pointer of the frame in which it is accepted governs the payload
from position 0 of that frame. An NDF-enabled pointer in NORM or AIS and a
pointer accepted from LOP are counted as new data events.

4.4 Write side
--------------

In NORM an AU-4's VC-4 bytes are written into its region of the lane memory
in order: every payload position, less the stuff bytes of an increment frame,
plus the H3 bytes of a decrement frame. In AIS and LOP nothing is written.

Each AU-4 has a write count ``W``, the number of its bytes accepted so far
(modulo 65,536), and the phase of the next byte to be written. Bytes are packed
into one 8-byte accumulator for each AU-4. A full accumulator is written to
the lane SRAM as one 64-bit word at the AU-4's next word address, which wraps
inside its region.

When the write stream of an AU-4 stops (it leaves NORM, the receive
direction is reset, or the receive engine loses frame alignment), the bytes of
its incomplete word are dropped and ``W`` returns to the last word boundary.
Realignment entries made within the dropped bytes, or at the boundary that
``W`` returns to, are removed with them.
A frame error is handled as a receive reset: every interpreter returns to LOP.

4.5 Realignment queue
---------------------

A change of J1 in the stored stream is recorded in the AU-4's realignment
queue as an entry that holds the write count of the first byte of the new
alignment, the new phase of that byte, the phase that the old alignment would
have given it, and whether the stream was interrupted there.

* A realignment (a new pointer accepted in NORM) adds an entry at the current
  write count, not interrupted. The new phase is that of payload position 0
  under the new pointer, ``(2349 - 3P) mod 2349``.
* A resumption (NORM entered from AIS or LOP, including the first start after
  a reset) adds an interrupted entry at the current write count.

An entry is kept until its bytes have been overwritten, that is until ``W``
has moved a full region past it. The queue holds two entries. A third entry
while two are still kept is an overflow: the queue is emptied, the third
entry is dropped, and the AU-4 restarts (section 6.5).

5 Delay memory
==============

5.1 Regions
-----------

Each lane has one 2048x64 single-port SRAM, shared by the four AU-4s of the
lane. Software gives each AU-4 a region of its lane's SRAM as a base and a
size in words. A region may run past word 2047 and continues at word 0.
Regions on a lane must not overlap. The minimum region is 4 words. An AU-4
given a size below 4 has no region and is sent as AU-AIS. A region must only
be changed while the port's receive and transmit directions are both held in
reset.

5.2 Access schedule
-------------------

On each lane each AU-4 needs one write and one read in every 32 line cycles,
so the lane has at most 8 accesses in 32 line cycles, about 35 ``core_clk``
cycles (23% of the SRAM). Writes have priority. A word completes at most once
in every 4 line cycles on a lane, and it is written before the same AU-4's
next byte arrives. Reads take the free cycles and are made a full word ahead.
The SRAM's read data is registered right at its ``A_DOUT`` pins.

5.3 Delay range
---------------

The delay of an AU-4 is its fill ``F = W - R`` in bytes, where ``R`` is the
count of bytes the transmit side has taken. The set delay ``D`` comes from the
AU-4's member context, and is 24 bytes for an AU-4 without one. A set delay
outside ``[24, 8S - 6]`` for a region of ``S`` words is clamped to that range.

The fill moves around its mean during a frame. Over one row an AU-4 writes
nothing for 9 byte times of the incoming overhead and reads nothing for 9 byte
times of the outgoing overhead, justification moves 3 bytes, and the pointer
generator keeps the mean fill within 2 bytes of ``D`` (section 6.4). So the
fill stays within about ``D - 12`` and ``D + 12``, and the limits below leave
at least 3 bytes of margin beyond that. A byte can be read only once its word is in
the SRAM, and the read side fetches one word ahead, so the fill must not fall
below 9 bytes. A word is written over only after it has been fetched into a
read buffer, so the fill must not exceed ``8S + 9`` bytes. These give the
range below.

==================================== ================== ====================
Case                                 Region (words)     Delay range (bytes)
==================================== ================== ====================
Minimum                              4                  24 to 26
Four equal members on a lane         512                24 to 4,090 (0.218 ms)
One member, three at the minimum     2,036              24 to 16,282 (0.866 ms)
==================================== ================== ====================

The range assumes incoming justifications at least four frames apart, as
G.707 asks of a sender. Closer ones, which pointer errors can give, and
receive clock pauses too short to be declared a stop can empty the fill at
small delays, which ends the valid bytes as in section 6.5. Near the largest
delay closer decrements can overrun the fill, and the bytes sent are then
undefined until the next new data flag.

A VC-4 carries 2,349 bytes in 125 us (18.792 bytes a microsecond).

6 Transmit direction
====================

6.1 Transmit engine
-------------------

The transmit engine builds the outgoing frame one word at a time and writes it
into the transmit FIFO whenever that is not full, marking word 0 of each frame.
Since ``core_clk`` is faster than the line, the FIFO stays nearly full and the
engine never stalls for the read side. It sends the pointer row of section
3.2, zero in every other overhead byte, and in each payload byte either the
AU-4's next VC-4 byte, a stuff byte (zero), or ``0xFF`` under AU-AIS.

6.2 Transmit shell
------------------

After leaving reset the transmit shell sends zero words (``pN_tx_par`` high)
and waits for ``pN_tx_fsync``. The first word of a frame is driven on
``pN_tx_data`` from the third ``tx_clk`` edge after the edge that samples
``pN_tx_fsync`` high, and one word follows on every edge. At each later frame
sync the shell checks that the word it is about to send is word 0 of a frame.
If it is not, or if the FIFO runs empty, the transmit direction is reset and
starts again at the next frame sync. A frame sync is not needed in every
frame. A frame sync that arrives before the FIFO holds word 0 of a frame (just
after reset) is ignored, and a frame sync held high for several cycles counts
once.

6.3 Read side
-------------

Each AU-4 has two 8-byte read buffers. The read side keeps the next word of the
region fetched while the current one is being sent. Each byte sent advances
the read count ``R`` and the phase of the next byte. When ``R`` reaches a
realignment entry that was not interrupted, the byte there takes the entry's
new phase, and the next outgoing pointer carries the new data flag. If that
pointer falls inside the pointer hold (section 6.4), the entry ends the valid
bytes instead (section 6.5).

J1 must fall on a payload position that a pointer can address (``3P``).
Entries are made at payload position 0, where both the old and the new phase
are multiples of 3, so a realignment keeps J1 on a pointer position. Between
a realigned byte and the pointer row that announces it, the J1, B3 and H4
positions of the old pointer carry bytes of the new alignment, and are
undefined.

6.4 Pointer generation
----------------------

The pointer generator decides once in each outgoing frame for each AU-4, in
the section overhead of row 2 (the row before the pointer row), one AU-4 in
each core cycle, from the fill sampled then. At that point the outgoing
overhead gap has held the fill below its mean over the frame, by 7, 6, 5 and
4 bytes for AU-4s 0 to 3, 4 to 7, 8 to 11 and 12 to 15. The generator adds
this correction ``C`` to the sampled fill before comparing it with ``D``, and
``AU4_FILL`` reads the corrected value. A jump takes effect from the payload
of row 2, so the last bytes of the old VC-4 before the new data flag come from
the new stream and are undefined.

* A pending delay change is applied as a jump. Any write to the AU-4's
  ``CTX_DELAY`` or ``AU4_MAP`` register makes one, even with an unchanged
  value. The read count moves to ``W - D + C``, so that the corrected fill
  equals ``D``, rounded to the nearest count at which the phase is a
  multiple of 3, so that J1 stays on a pointer position
  (in a continuous stream, the step is a multiple of 3 bytes). A jump whose
  target lies before the newest interrupted entry would send bytes from before
  an outage, so the AU-4 sends AU-AIS instead until ``D`` bytes of the new
  stream exist, as after an outage. The phase there is taken from the write
  side: from the oldest kept entry after the new read count, or from the write
  phase if there is none. Both read buffers are fetched again during the
  AU-4's 36 overhead word times, and the pointer is sent with the new data
  flag. The engine never stalls for it.
* Otherwise, if the corrected fill is at least ``D + 3``, the frame is a
  decrement frame. If it is at most ``D - 3``, the frame is an increment
  frame. At most one justification is made in any four frames, and none in
  the three frames after a new data flag.

The value sent is the one that places the next J1 at ``3P``. A jump sends
the new data flag in the pointer row that follows its decision, and a
realignment or a resumption in the first pointer row after the read side has
reached it.

The pointer is held in the three frames that follow a pointer row with a new
data flag (the pointer hold). No pointer operation (a jump, a realignment, a
resumption or a justification) is made in them. Their decisions make no jump
and no justification, and their three pointer rows carry the value sent with
the flag and the normal new data flag bits, or AU-AIS. A transmit reset ends
the pointer hold. The hold is applied as follows.

* A delay or map write made after the decision that sent the new data flag
  stays pending through the hold and is applied as a jump, with the new data
  flag, at the first decision after it (that of the fourth frame). Several
  writes in that time make one jump, to the value of the last.
* A realignment whose new data flag would fall inside the hold ends the valid
  bytes at its entry, as an interrupted entry does (section 6.5). This happens
  when an incoming new data flag follows soon after acquisition.
* AU-AIS is not a pointer operation, so an outage or a restart may begin
  sending it inside the hold. The jump that ends it is made no earlier than
  the first decision after the hold.

Outside the hold the rules above apply unchanged.

6.5 Outage, drain and restart
-----------------------------

An AU-4 whose read count reaches its write count, or reaches an interrupted
entry, has no more valid bytes. The same holds at a realignment entry whose
new data flag would fall inside the pointer hold (section 6.4), and at a word
written too late to be fetched, which a fill below 9 bytes (section 5.3) can
give, where the valid bytes end at that word's boundary. It sends stuff
bytes up to its next pointer row and AU-AIS from that row on. It resumes at
the first decision at which the bytes written after the entry, or after its
last valid byte, number at least ``D`` and the pointer hold has ended, which
can come before its AU-AIS row. It then jumps to ``W - D`` as on a delay
change, inside the new stream, and sends the new data flag. An outage shorter
than the delay therefore leaves the delay correct, and bytes that were sent
before an outage are never sent again. If the stream runs out before the
pointer row that would carry a jump's new data flag, that row is AU-AIS.

An AU-4 restarts after a transmit reset, after a queue overflow and when its
region appears: it sets ``R = W``, sends AU-AIS, and resumes as after an
outage once the fill reaches ``D``. A stream stop that then returns ``W`` to
the boundary below ``R`` leaves a negative fill, which counts as below every
set delay and reads 0 in ``AU4_FILL``; the AU-4 resumes
once the bytes written after ``R`` number at least ``D``. A restart takes
effect in the next byte,
so after a queue overflow the AU-AIS can begin inside a frame. An AU-4
without a region sends AU-AIS.

6.6 Delay measured at the ports
-------------------------------

A byte sent at any time after the AU-4 has settled (its first new data flag,
plus four frames) was written at most ``D + 18`` and at least ``D - 18`` of
that AU-4's bytes earlier. That is the tolerance a testbench applies. It does
not hold from the start of an incoming outage to the new data flag that ends
it, because the write stream is stopped. Nor does it hold while
justifications make up the bytes that a receive clock pause too short to be
declared a stop withheld, 3 bytes in four frames.

7 Path overhead
===============

7.1 Member contexts
-------------------

A port has 12 member contexts (``NUM_CONTEXTS``). Each AU-4 maps to at most
one context, and each context must serve at most one AU-4. An AU-4 mapped to
a context of 12 to 15 is handled as one without a context, at the least delay
and with no H4 rewrite. A context holds the set delay and the H4 rewrite
settings. A delay write applies at the AU-4's next pointer decision outside
the pointer hold (section 6.4). Writes of the H4 settings go to a pending copy,
which is loaded into the active copy at the start of that member's next
outgoing control packet (the H4 whose multiframe indicator is 8). An event
therefore never splits a field. A transmit reset keeps the active copy.

7.2 H4 rewrite
--------------

The outgoing H4 keeps the incoming multiframe indicator ``MFI-1`` (bits 3 to
0) and carries in bits 7 to 4 the field that ``MFI-1`` selects, as given in
the following table. A field whose rewrite is enabled is replaced from the
active copy, and every other field passes as it was received.

======= ========================== ==================================
MFI-1   Bits 7 to 4                Rewritten from
======= ========================== ==================================
0       MFI-2 bits 7 to 4          received MFI-2 + offset
1       MFI-2 bits 3 to 0          received MFI-2 + offset
2       CTRL                       CTRL
3       ``000`` and GID            GID
4, 5    reserved                   passes
6       CRC-8 bits 7 to 4          always regenerated
7       CRC-8 bits 3 to 0          always regenerated
8       MST bits 7 to 4            MST
9       MST bits 3 to 0            MST
10      ``000`` and RS-Ack         RS-Ack
11..13  reserved                   passes
14      SQ bits 7 to 4             SQ
15      SQ bits 3 to 0             SQ
======= ========================== ==================================

The rewritten MFI-2 of a multiframe is the received MFI-2 of the previous
multiframe plus 1 plus the offset (modulo 256), since the low nibble of the
current one has not arrived when the high nibble is sent. Until one whole
multiframe has been read after a new data flag, the MFI-2 nibbles pass as
received. The active copy holds its reset values (no rewrite) until the
member's first control packet.

7.3 Control packet CRC
----------------------

A control packet is the 16 H4 bytes from ``MFI-1 = 8`` to the following
``MFI-1 = 7``. Its CRC-8 uses the generator ``x^8 + x^2 + x + 1``, starts from
zero, and covers the 14 sent nibbles of ``MFI-1`` 8 to 15 and 0 to 5, most
significant bit first. It is sent in the nibbles of ``MFI-1`` 6 and 7, and is
inverted when the context's corrupt bit is set. Until one whole packet has
been sent after a new data flag, the CRC nibbles pass as received. The first
whole packet carries a regenerated CRC. After a break in the received
``MFI-1`` sequence the CRC-8 and MFI-2 nibbles are free until the first whole
packet after the next new data flag.

7.4 B3
------

B3 is recomputed as the even bit-interleaved parity of every byte of the
previous VC-4 as sent, from its J1 up to the byte before the next J1, and sent
at phase 261. The first B3 after a new data flag is undefined.

8 Top level
===========

8.1 Units
---------

The top holds the units in the following table.

====================== ===================================================================
Unit                   Function
====================== ===================================================================
``vcat_regport``       four-phase request and acknowledge, ``reg_req`` synchronized, held
                       address and data captured, register read multiplexer, ``ID``,
                       ``SCRATCH`` and ``STATUS_CONTROL``
``vcat_event_list``    512x64 SRAM of events, 128 for each port, scheduler
``vcat_status``        per-port 32-bit status counters, clear on read (release 1.1)
``vcat_clock_reset``   core reset synchronizer and retiming, transmit clock enables,
                       direction enables, test bypass
``vcat_through``       144-bit through bus, exactly two flop stages on ``core_clk``, no reset
====================== ===================================================================

8.2 Event scheduling
--------------------

Each port's multiframe count is a 16-bit count of its outgoing 16-frame
multiframes (2 ms): the outgoing frames since the core reset, divided by 16.
A frame counts once the transmit engine has built its last word, a few words
before that word leaves the pins.
A transmit restart does not clear it, and a frame cut short by a transmit
reset counts. The scheduler of each enabled port reads the event at the
port's head index and fires it once the port's count has reached the event's
count, that is when the count less the event's count, modulo 65,536, is below
32,768. Firing writes the event's data into the named context register through
the port's configuration bus, exactly as a software write would, and advances
the head. The scheduler serves the four ports in turn and reads one event in
each turn.

8.3 Configuration bus
---------------------

Software and the scheduler reach a partition over one configuration bus,
arbitrated at the top. A request is a one-cycle strobe with its address, write
flag and data, and every request, read or write, is answered by one
acknowledge strobe that carries the read data. A port has at most one request
in flight. Every signal between the top and a partition is
registered in the strip below that partition and again just inside the
partition, so each hop is short.

8.4 Status counters
-------------------

``vcat_status`` holds 12 counters for each port, 48 in all. Each counter
counts the ``core_clk`` cycles in which its event occurs and loads through its
own clock gate. The gate's enable is the counter's clear term, or its event
while the count is below 0xFFFFFFFF, so a saturated counter is not clocked by
its events. On an edge with the clear term asserted all 32 bits are cleared,
and on any other enabled edge the count increments. The register port raises
its internal request for one cycle per handshake, so every access samples a
counter once, and a read returns the value in that cycle, before any
increment in it.

The clear-on-read bit of ``STATUS_CONTROL`` (release 1.1) selects the clear
term. At 0 the block behaves as release 1.0. The clear term is a write to the
counter, and a read leaves the counter as it is. At 1 the clear term is a
write to the counter or a read of it. On a clear, bit 0 takes the counter's
event when the access is a read and 0 when it is a write. The outcomes are as
follows.

* A read clears the counter in the cycle in which it samples it. An event in
  that cycle leaves the counter at 1 and is returned by the next read. The
  values read from a counter between two core resets therefore add up to the
  events that it counted.
* A write clears the counter in either setting, and leaves zero even with an
  event in the same cycle, as in release 1.0.
* A read of index 12 to 15, or of any other address, clears nothing.
* Saturation is unchanged. A saturated counter returns 0xFFFFFFFF and a read
  with the bit set leaves 0, or 1 with an event in that cycle.

The bit is held in ``vcat_regport`` beside ``SCRATCH`` and is cleared by the
core reset together with the counters. A read held across the release of a
core reset is served after it with the bit at 0, so it clears nothing.
Software must set the bit again after every core reset.

Release 1.1 is made as a functional ECO on the routed top of release 1.0.
Each counter's existing clear term, which drives its clock gate's enable and
the clear of all 32 bits, is widened from a write to a write or a read with
the bit set, and bit 0's clear value is gated by the event on a read. The
edit is made at those nets, with a predecode of the port and index and fanout
buffers, and adds about 200 to 300 cells, no pin and no clock. The bit's flop
takes its clock from an ungated leaf of the top's tree beside the register
port, not from the ``core_clk`` pin net, to keep it inside the skew window of
section 10.3.

9 Line clock stop and restart
=============================

A 3-bit counter in each line domain toggles its top bit every 4 line cycles.
It has its own reset synchronizer on its line clock, driven by ``rst_n`` alone,
so it keeps running while its domain is held in reset. The core synchronizes
that bit and counts ``core_clk`` cycles since its last change. A count of 24
declares the clock stopped and requests the line reset. Each clock counts as
stopped from the core reset until its activity bit is first seen to change, so
a direction never leaves reset before its clock has run. From the last line
edge to the fall of the line reset synchronizer's output, the worst case is
28 core cycles and the request's wire delay, within the 64 required. It
occurs when the last edge is the one that changed the bit. The 28 cycles are
up to 1 cycle before that change is sampled, 2 cycles of synchronizer and
change detection, 24 counted cycles and 1 cycle of request.

The transmit clock gate takes its enable from a 2-stage synchronizer on the
ungated ``tx_clk``, reset by ``rst_n`` alone, so the gate opens and closes only
while the clock is low and no runt pulse can appear, and software can reopen a
gate whose domain is held in reset. The gate is also held open while that
synchronizer's own reset is asserted, so every flop behind it sees clock edges
while ``rst_n`` holds it in reset. A simulator applies an asynchronous reset
only on an event, and a flop behind a shut gate would otherwise keep its
arbitrary start value through reset. When the synchronized activity bit changes
again the core drops the reset request. The line synchronizer then releases
the domain about 4 + 3 + 3 = 10 line cycles after the first restarted edge,
within the 16 required. The FIFO is empty because both sides were cleared
together.

10 Floorplan
============

10.1 Outline
------------

The die is a 2:1 rectangle. The four partitions stand in a row along the
north edge, 20 um from it and about 30 um apart, in port order west to east.
The top's strip, 380 um tall, runs along the south edge. The partition sets
the die, so the floorplan generator sizes the partition first and the top's
die from it.

The partition's cells grew from 1,084,445 um2 as synthesized (ABC's buffers
removed, every flop counted as its scan twin) to 1,309,460 um2 when routed in
run 28, a factor of 1.21, with the clock tree, hold and repair buffers. With
the four SRAMs (1,966,534 um2), 52% utilization needs a core of 6.30 mm2. A
core 1,870 um wide (two SRAMs of 784.48 um and a 301 um feed-through between
them) is then 3,369 um tall. The partition's die area is limited to 6.35 mm2,
which with the 4.8 and 3.78 um core margins allows 891 rows (3,367.98 um), so
that limit sets the height. The partition is 1,879.68 by 3,375.54 um, and
its routed utilization must lie between 50% and 52%.

The top's die is four partitions and three 29.76 um gaps wide with 25 um at
each side (7,658 um), and the north gap, a partition, the strip and the
10 um south margin tall (3,786 um). That is 28.99 mm2 at 2.02:1, within the
limit of 29.0 mm2. A 360 um strip overflowed global routing above the event
SRAM by 29 edges in the final build, so the strip is 380 um, about as in
run 28 (378 um).

10.2 Partition
--------------

The partition's north SRAM pair (lanes 0 and 1) is R0, touching the north
core edge with its pins facing south. Its south pair (lanes 2 and 3) is MX,
touching the south core edge with its pins facing north. Lanes 0 and 2 are at
the west edge. The logic fills the region between the pairs. The 301 um
feed-through between the SRAMs of each pair has standard-cell rows. The north
one holds the receive input and transmit output registers and the line clock
monitors, and the south one the registers of every core pin and the reset
retiming flop. Macros stay R0 or MX.

The logic needs about a quarter of the region between the pairs, so it is
placed at a target density of 0.35. At 0.60 it gathered in a column 900 um
wide in the middle, away from the SRAM lanes at both sides.

10.3 Clock trees
----------------

Every clock enters a partition from its edge: ``core_clk`` at the south
feed-through, the line clocks at the north one. The ``core_clk`` tree of a
partition reaches 11,292 registers, 292 clock gates and four SRAMs. It is
built of ``sg13g2_buf_8`` with at most 8 sinks on a net, since the kit's
fanout limit holds on clock nets too, as follows.

* Each clock gate is placed at the centre of the registers that it clocks
  before the tree is built. Global placement had drawn the gates toward the
  logic of their enables, 208 um from their registers on the median gate
  and 645 um at the 90th percentile.
* Registers are clustered by 8 within 60 um. Clock gates and SRAMs, which
  the tree builder takes as macro sinks, are clustered by 8 within 100 um.
  Left to itself the builder put up to four of them within 1,569 um behind
  one buffer, and that spread the gated registers' arrivals most.
* Each SRAM clock pin is moved to the ungated tree net whose arrival leads
  the mean of the SRAM's input registers by 0.15 ns, within 300 um. A
  larger lead makes the SRAM pins the earliest sinks of the flat tree, and
  at 0.35 ns they set the flat skew (0.977 ns in run 38). Hold repair
  covers the rest of the SRAMs' input hold.
* A clock net over the fanout limit, or with a slew over 0.18 ns at the slow
  corner on estimated wires, is split by position behind buffers of its own.

On run 28's placement, on estimated wires at the slow corner, the clustering
of clock gates took the registers' spread from 0.72 to 0.55 ns and the gates'
placement to 0.54 ns.

The activity divider, its reset synchronizer and the monitor's line reset
synchronizer of each line clock are reset from ``rst_n``, whose pin is on the
south edge, and placement drew them 2.6 mm from their line clock's pin. They
are held beside that pin during global placement. In run 28 those seven
receive registers set the ``rx_clk`` skew (0.63 ns against 0.21 ns over the
other 357 sinks).

The tree builder also clones a clock gate for the registers that lie apart
from the rest and places the clone among them, up to 2 mm from the original.
The clone's scan enable input extends the original's scan enable net, which
no repair after the tree stage sees, since the functional constraints hold
``scan_en`` at 0 there. Every driver of the scan enable tree is therefore
made stronger at the tree stage until its net switches within half of the
2.51 ns limit.

The core clock enters the top on the west edge and reaches the four
partitions' clock pins through an H-tree of buffers along the top of the
strip, with the same wire length and number of stages to every pin. The
trunk's nets are routed at double width and spacing. At the default rules
the feed, which runs beside the trunk's west half, loaded that half a
quarter more than the east one, and the west partitions' pins came 0.03 to
0.09 ns later (run 38). The top's
own registers and SRAM take a separate tree from the same pin, built in four
steps.

* The tree builder makes a tree for the top's registers and one behind each
  of its clock gates. Left so, the status counters behind their gates
  arrived 0.43 ns ahead of the other registers, and the east end of the
  strip 0.5 ns behind its middle.
* The builder clones the tree's root for a register far from the rest and
  builds nothing behind the clone. A clone within 1,000 um of the built tree
  is joined to it under the buffer that brings its registers nearest their
  neighbours' arrival. A clone farther away (``g_strip[3].cfg_req``, 2.4 mm
  east of the nearest leaf) takes the clock from the nearest partition's
  trunk leaf through a tap buffer beside it, since the placement estimate
  put 1.6 ns on the long wire that the router made 0.4 ns.
* Every branch is padded with ``sg13g2_buf_8`` at its input until its latest
  register group (the registers on one net) arrives with the tree's latest
  group, at the highest buffer that its groups share. A clock gate takes no
  pad, because its enable's hold would grow by the same amount, so its pad
  goes to the buffers behind it. Pads are rounded down to whole buffers of
  about 0.1 ns, and the shortfall passes to the branches below, in three
  rounds on estimated wires.
* Buffers ahead of the root then delay the whole tree until the top's
  registers arrive, on average, with the partitions' registers, whose mean
  is the clock pin's arrival plus the mean of the earliest and latest clock
  paths in the partition's timing view. The trunk-fed clone is padded to
  the same mean.
* These steps time the tree on a global route at the kit's resistances,
  which does not see the trunk's double width. On a trial route the
  estimate put the trunk 0.36 ns late and the top's registers 0.05 ns early,
  so the alignment target takes -0.25 ns (0.15 ns for the partitions'
  register mean over their view's, less both errors) and the trunk-fed
  clone's target 0.40 ns.

The built figures are given in the following table, for the final build at
the slow corner (partition of run 30, top of run 31).

==============================  ==========  ==========  ==========  ======
Figure                          Partition   Top's own   Flat        Target
==============================  ==========  ==========  ==========  ======
``core_clk`` skew (ns)          0.672       0.412       0.776       0.8
``core_clk`` insertion (ns)     2.549       4.307       4.827       5.1
``rx_clk`` skew (ns)            0.062                   0.065       0.6
``tx_clk`` skew (ns)            0.306                   0.321       0.6
==============================  ==========  ==========  ==========  ======

At the fast corner the flat ``core_clk`` skew is 0.348 ns. Since the
partition alone spreads 0.672 ns, the top's own registers must stay within
0.8 ns of both ends of the partition's spread, which leaves them a window of
about 0.93 ns. Of the 0.8 ns, 0.024 ns remain in the final build.

10.4 Power
----------

Partitions route Metal1 to Metal5, with Metal5 straps crossing the SRAMs'
Metal4 supply pins and TopMetal1 straps as their supply pins. The top routes
signals on Metal1 to Metal5 and adds TopMetal2 straps. The 3% static IR-drop
limit is shared as 2% in each partition and 1% at the top.

10.5 Antennas
-------------

The router's antenna check reads a macro only through its LEF, which holds
no gate or wire of a partition and only part of an SRAM's. A gate inside a
partition therefore counts the top's wire to its pin unseen, and a top gate
driven by a partition counts the partition's wire, which often reaches its
driver only through a higher metal. A diode is placed beside every partition
input pin, beside every top gate that a partition drives and beside every
SRAM input, except an SRAM input whose tie cell lies within 20 um. The diodes
go in before global routing, and again after the last repair of each level,
so that repair buffers on those nets get theirs.

The routed top's GDS, with the partitions and SRAMs inside, is read by the
kit's antenna deck with each driver or diode counted only from the metal
layer that joins it to the gate. A metal ratio up to 220 against 200 is
listed and accepted. Every other error fails the check.

11 Timing budgets
=================

The main budgets at the slow corner with 5% derate are as follows.

=================================== =========================================================
Path                                Budget
=================================== =========================================================
SRAM read, 2048x64                  11.764 - 0.35 - 9.3 x 1.05 - 0.2 = 1.4 ns for wire and
                                    skew, so the read register sits within 50 um of
                                    ``A_DOUT`` and reads nothing else
receive pin to first flop           12.858 - 5.8 - 0.40 = 6.66 ns
last flop to transmit pin           12.858 - 5.1 - 0.40 = 7.36 ns
through bus, pin to stage 1 and     11.764 - 5.9 - 0.35 = 5.51 ns each, so stage 1 stands at
stage 2 to pin                      the west edge and stage 2 at the east edge
through bus, stage 1 to stage 2     one cycle over about 6.6 mm of repeated Metal5
SRAM input hold                     0.4 to 1.4 ns at the slow corner, so the SRAM clock pins
                                    lead their input registers by about 0.15 ns and delay
                                    cells cover the rest
crossings, asynchronous inputs      at most 5 ns each, with no hold check
``rst_n`` to a partition's first    5 ns, of which at most 2.5 ns inside the partition, and
reset synchronizer                  4.0 ns at the partition's pin as its timing view counts it
                                    (the inner part less the line clock's latency there)
=================================== =========================================================

The pin of ``rst_n`` is on the west edge and the farthest partition's pin
7.3 mm away, about 2.0 ns with repeaters at the slow corner. The line clock
monitors' synchronizers stand at the north edge of each partition, 3.3 mm
from its ``rst_n`` pin, so the partition's view gives ``rst_n`` a setup of
0.53 ns against ``rx_clk``. An even split of 2.5 ns at the partition's pin
would leave the top 1.97 ns.

12 Size
=======

The planned cells are given in the following table. The counts include tie
cells, port buffers and fanout trees, and exclude clock tree and repair
buffers. ``NUM_CONTEXTS`` is 12, to bring the partition nearest 18,000
cells.

============ ========= ================================================================
Level        Cells     Main contents
============ ========= ================================================================
vcat_port    18,000    staging and clock gates 5,000, engines, pointers and realignment
                       5,500, contexts and H4 3,500, shells, FIFOs, registers 4,000
vcat_top     11,000    status counters 5,000, registers and event list 3,000, through
                       bus 1,200, clock, reset and repeaters 1,800
============ ========= ================================================================
