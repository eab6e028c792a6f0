==========================================
Waterline-VCAT interface
==========================================

1 Pins
======

The pins of ``vcat_top`` are listed in the following table. ``N`` is the port
number, 0 to 3. Every input is driven by an ``sg13g2_buf_4`` and every output
loads 30 fF.

============================ ===== ====== ============== =====================================
Pin                          Dir   Edge   Clock          Function and budget
============================ ===== ====== ============== =====================================
``core_clk``                 in    west                  core clock, 85 MHz
``rst_n``                    in    west   asynchronous   core reset, active low
``rx_clk_N``                 in    north                 receive clock of port N
``tx_clk_N``                 in    north                 transmit clock of port N
``pN_rx_data[31:0]``         in    north  ``rx_clk_N``   receive word, input delay 5.8 ns
``pN_rx_sof``                in    north  ``rx_clk_N``   frame start, high with word 0
``pN_rx_par``                in    north  ``rx_clk_N``   odd parity over data, sof and parity
``pN_tx_data[31:0]``         out   north  ``tx_clk_N``   transmit word, output delay 5.1 ns
``pN_tx_par``                out   north  ``tx_clk_N``   odd parity over data and parity
``pN_tx_fsync``              in    north  ``tx_clk_N``   framer frame sync, input delay 5.8 ns
``reg_req``                  in    west   asynchronous   register request
``reg_we``                   in    west   asynchronous   1 for a write, held with the request
``reg_addr[15:0]``           in    west   asynchronous   word address, held with the request
``reg_wdata[31:0]``          in    west   asynchronous   write data, held with the request
``reg_ack``                  out   west   asynchronous   register acknowledge
``reg_rdata[31:0]``          out   west   asynchronous   read data, valid while ``reg_ack`` is high
``through_in[143:0]``        in    west   ``core_clk``   through bus, input delay 5.9 ns
``through_out[143:0]``       out   east   ``core_clk``   through bus, output delay 5.9 ns
``test_mode``                in    west                  1 in scan shift
``scan_en``                  in    west                  1 in scan shift
``scan_in_top[1:0]``         in    west   ``core_clk``   scan inputs of the top's chains
``scan_in_pN[5:0]``          in    west   see below      scan inputs of port N's chains
``scan_out_top[1:0]``        out   east   ``core_clk``   scan outputs of the top's chains
``scan_out_pN[5:0]``         out   east   see below      scan outputs of port N's chains
============================ ===== ====== ============== =====================================

Chains 0 to 3 of a port are on ``core_clk``, chain 4 on ``rx_clk_N`` and chain
5 on ``tx_clk_N``. The scan pins have 40% of the 40 ns shift period as input and
output delay.

2 Line interfaces
=================

The receive bus is sampled on the rising edge of ``rx_clk_N``. The framer
raises ``pN_rx_sof`` with word 0 of every frame. The bus and frame format are
given in the Waterline-VCAT specification, section 3.

The transmit bus is launched on the rising edge of ``tx_clk_N``. While the
transmit direction is in reset, and until the first frame sync after it, the
port sends zero words with ``pN_tx_par`` high. The first word of a frame
appears on ``pN_tx_data`` from the third rising edge after the edge that
samples ``pN_tx_fsync`` high, and a word follows on every edge. A later frame
sync that does not fall on a frame's word 0 restarts the transmit direction,
which then waits for the next frame sync.

The through bus gives ``through_out`` the value of ``through_in`` two
``core_clk`` edges earlier, in every mode and through every reset.

3 Register port
===============

3.1 Handshake
-------------

The register port is a four-phase handshake. The host sets ``reg_we``,
``reg_addr`` and ``reg_wdata``, then raises ``reg_req``, and holds all four
until ``reg_ack`` is high. The block raises ``reg_ack`` once the access is
done, with ``reg_rdata`` valid for a read (zero for a write). The host then
drops ``reg_req``, and the block drops ``reg_ack`` once it has seen
``reg_req`` low. The next request may be raised once ``reg_ack`` is low. An
access takes 4 to 18 ``core_clk`` cycles, from 4 for a global register to 16
for a register of port 3, whose configuration bus passes a flop in each region
of the strip, and up to 23 while the port's scheduler issues an event ahead of
it (section 6). While the core is in reset ``reg_ack`` stays low, and a
request held across the release of the reset is served after it.

3.2 Address map
---------------

Addresses are 32-bit word addresses. Unused addresses, and bits outside the
listed fields, read as zero and ignore writes. The map is given in the
following table.

=================== ================================================
Address             Contents
=================== ================================================
0x0000 to 0x00FF    global registers (section 3.3)
0x0100 to 0x013F    status counters (section 3.4)
0x1000 to 0x4FFF    port N registers at ``0x1000 (N+1)`` plus the port address (section 4)
0x8000 to 0x83FF    event list (section 5)
=================== ================================================

3.3 Global registers
--------------------

The global registers are listed in the following table. Reset values are zero
unless given.

======== ================== ====== =================================================================
Address  Name               Access Fields
======== ================== ====== =================================================================
0x0000   ``ID``             RO     0x56434154
0x0001   ``SCRATCH``        RW     [31:0] free for software
0x0002   ``PORT_CONTROL``   RW     port N: [4N] receive enable, [4N+1] transmit enable,
                                   [4N+2] transmit clock enable
0x0003   ``CLOCK_STATUS``   RO     [N] ``rx_clk_N`` running, [4+N] gated ``tx_clk_N`` running,
                                   [8+N] receive direction N out of reset, [12+N] transmit
                                   direction N out of reset
0x0004   ``EVENT_ENABLE``   RW     [N] scheduler of port N enabled
0x0005   ``STATUS_CONTROL`` RW     [0] clear on read of the status counters (release 1.1)
0x0008+N ``EVENT_HEAD_N``   RW     [7:0] index of port N's next event, 0 to 128
0x000C+N ``EVENT_END_N``    RW     [7:0] index after port N's last event, 0 to 128
0x0010+N ``MF_COUNT_N``     RO     [15:0] port N's outgoing multiframe count
======== ================== ====== =================================================================

A direction whose enable bit is 0 is held in reset. A direction enabled by a
write leaves reset within 16 of its own clock cycles after ``reg_ack``. The
receive direction aligns on the first frame start after that, and the
transmit direction uses every frame sync from 32 of its cycles after
``reg_ack``. A transmit clock enable of 0 closes the port's clock gate, after
which the port's clock monitor reports the gated clock stopped and holds the
transmit direction in reset. Setting it to 1 again reopens the gate, and the
direction leaves reset within 16 of its own clock cycles with both FIFOs
empty.

``MF_COUNT_N`` counts a frame once the transmit engine has built its last
word, a few words before that word leaves the pins.

3.4 Status counters
-------------------

Each port has 12 status counters at ``0x0100 + 16 N + k``. A counter counts
the ``core_clk`` cycles in which its event occurred and saturates at
0xFFFFFFFF. Every access samples the counter in one cycle, and a read returns
the value in that cycle, before any increment in it. Addresses with ``k`` of
12 to 15 read as zero. What an access does to the counter depends on bit 0 of
``STATUS_CONTROL``, as given in the following table. Setting 0 is the
behaviour of release 1.0.

================= ========================================= =========================================
Access            Bit 0 at 0                                Bit 0 at 1 (release 1.1)
================= ========================================= =========================================
read, k 0 to 11   no change                                 cleared, or 1 with an event in that cycle
read, k 12 to 15  no change                                 no change
write, k 0 to 11  cleared, also with an event in that cycle cleared, also with an event in that cycle
================= ========================================= =========================================

With bit 0 set, the values read from a counter between two core resets add up
to the events that it counted. The core reset clears the counters and
``STATUS_CONTROL`` together, so software must set bit 0 again after every core
reset.

The events are listed in the following table. An event on several AU-4s in
the same cycle counts once.

==== ==================================================================
k    Event
==== ==================================================================
0    receive parity error
1    receive frame error (frame start out of place or missing)
2    incoming new data event (NDF, or pointer accepted from LOP)
3    incoming increment
4    incoming decrement
5    incoming AU-4 entered AIS
6    incoming AU-4 entered LOP by the rules of the Waterline-VCAT
     specification, section 4.3 (not at a frame error or receive reset)
7    outgoing increment
8    outgoing decrement
9    outgoing new data flag
10   receive clock declared stopped
11   transmit direction restarted (frame sync mismatch, FIFO empty, or
     gated clock declared stopped while the direction is enabled)
==== ==================================================================

4 Port registers
================

Each port has the registers in the following table, at ``0x1000 (N+1)`` plus
the address given. ``a`` is the AU-4 (0 to 15) and ``c`` the context (0 to
11). The addresses of contexts 12 to 15 (0x160 to 0x17F) are unused.

============ ================== ====== ================================================================
Address      Name               Access Fields
============ ================== ====== ================================================================
0x000        ``PORT_STATUS``    RO     [0] receive frame aligned, [1] transmit sending frames
0x010+a      ``AU4_REGION_a``   RW     [10:0] base word, [26:16] size in words (below 4: no region)
0x020+a      ``AU4_MAP_a``      RW     [3:0] context, [8] context valid
0x030+a      ``AU4_STATE_a``    RO     [1:0] incoming state (0 NORM, 1 AIS, 2 LOP), [13:4] incoming
                                       active pointer, [16] outgoing AU-AIS, [29:20] outgoing pointer
0x040+a      ``AU4_FILL_a``     RO     [15:0] fill in bytes at the last pointer decision
0x100+8c     ``CTX_DELAY_c``    RW     [13:0] set delay in bytes
0x101+8c     ``CTX_H4_CTRL_c``  RW     rewrite enables: [0] MFI-2, [1] SQ, [2] CTRL, [3] GID, [4] MST,
                                       [5] RS-Ack; [8] corrupt CRC-8
0x102+8c     ``CTX_H4_VALUE_c`` RW     [7:0] SQ, [11:8] CTRL, [12] GID, [23:16] MST, [24] RS-Ack
0x103+8c     ``CTX_MFI_c``      RW     [7:0] MFI-2 offset
============ ================== ====== ================================================================

A write to ``CTX_DELAY_c`` applies at the mapped AU-4's next pointer decision,
as a jump with the new data flag. In the three frames after a new data flag it
waits for the first decision after them (the pointer hold, Waterline-VCAT
specification, section 6.4). Writes to ``CTX_H4_CTRL_c``,
``CTX_H4_VALUE_c`` and ``CTX_MFI_c`` go to the pending copy, which reads back
at once and takes effect at the start of the member's next outgoing control
packet (H4 with ``MFI-1 = 8``).

The port registers live in the core domain and can be read and written while
the port's line directions are in reset. The state and fill registers then
read their reset values (incoming LOP, outgoing AU-AIS, fill 0).

5 Event list
============

The event list holds 512 events of 64 bits. Port N owns events ``128 N`` to
``128 N + 127``. Event ``i`` is at addresses ``0x8000 + 2i`` (bits 31 to 0)
and ``0x8000 + 2i + 1`` (bits 63 to 32). A write to the low half is held in a
register, and a write to the high half writes the whole event with the held
low half. Both halves read from the SRAM. The event format is given in the
following table.

========= ============================================
Bits      Field
========= ============================================
[63:48]   multiframe count at which the event fires
[47:44]   reserved, zero
[43:40]   context
[39:35]   reserved, zero
[34:32]   context register (0 delay, 1 H4 control, 2 H4 values, 3 MFI)
[31:0]    data written into that register
========= ============================================

The scheduler of port N runs while its ``EVENT_ENABLE`` bit is set and
``EVENT_HEAD_N`` is below ``EVENT_END_N``. It fires the event at the head once
``MF_COUNT_N`` less the event's count, modulo 65,536, is below 32,768, then
increments ``EVENT_HEAD_N``.

6 Where requests meet
=====================

The outcome where two requests meet on one address or resource is given in the
following table.

=============================================== ===========================================================
Case                                            Outcome
=============================================== ===========================================================
An event and a software write reach the same    Both are applied, the event first, so the software value
context register in the same cycle              remains.
Software accesses the event list while the      Software goes first and the scheduler reads again in the
scheduler reads it                              next cycle. The scheduler uses the event as stored when it
                                                reads it, so a write of only the low half is not seen.
Software writes ``EVENT_HEAD_N`` while the      The written value wins and the pending firing is dropped.
scheduler advances it in the same cycle
A status counter is written as it increments    It reads zero afterwards, with ``STATUS_CONTROL`` bit 0 at
                                                0 or 1.
A status counter is read as it increments, with The read returns the value before the increment, and the
``STATUS_CONTROL`` bit 0 set (release 1.1)      counter reads 1 afterwards.
A saturated status counter is read with         The read returns 0xFFFFFFFF, and the counter reads 0
``STATUS_CONTROL`` bit 0 set (release 1.1)      afterwards, or 1 with an event in that cycle.
A status counter index 12 to 15 is read with    Reads zero and clears nothing.
``STATUS_CONTROL`` bit 0 set (release 1.1)
``STATUS_CONTROL`` is written and a status      They take effect in the order of their handshakes, since
counter is read (release 1.1)                   the port serves one access at a time. A read after the
                                                write uses the new setting.
A status counter read is held across the        Served after the release with bit 0 at 0, so it returns
release of a core reset with ``STATUS_CONTROL`` the count since the release and clears nothing. Software
bit 0 set (release 1.1)                         sets bit 0 again.
A register access while the core is in reset    No acknowledge until the reset ends, then served.
A port register access while that port's        Served, as in section 4.
directions are in reset
A delay write and a pointer decision of the     The decision uses the old delay, and the new one applies at
same AU-4 in the same cycle                     the next frame's decision.
Two H4 writes to one context before the         The last one is taken.
member's next control packet
=============================================== ===========================================================
