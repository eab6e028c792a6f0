=================================================
Run 14: partition to GDS and its first sign-off
=================================================

1. Changes
==========

The partition was rebuilt from synthesis on the RTL of ``307d856`` with
three changes: the line and scan inputs hold from the clock edge at the pin,
so that the partition delays them past its own insertion; the clock trees use
``sg13g2_buf_8`` every 400 um (run 13); and the hold margin is 0.08 ns.

2. Flow
=======

The stages took the times in the following table on 8 threads.

.. table::

   =================  ===========  =============================================
   Stage              Time         Result
   =================  ===========  =============================================
   Synthesis          0 min 52 s   floorplan 1,638.72 x 3,711.96 um
   Placement          8 min        52.06%, 52 floorplan checks passed
   Clock tree         3 min 51 s   1,384 shift-mode hold buffers, slack +0.47 ns
   Global route       5 min 44 s   no overflow
   Detailed route     80 min 42 s  0 markers, 138 diodes in three rounds
   Final report       4 min 9 s    worst setup slack +0.41 ns (flow)
   =================  ===========  =============================================

3. Sign-off
===========

The first whole sign-off run of the partition gave the results in the
following table.

.. table::

   =================  ========  ==================================================
   Check              Result    Figure or cause
   =================  ========  ==================================================
   drc                pass      2,380 s
   lvs                pass
   routing, antenna   pass
   equiv, rtl         pass      scan_en held at 0
   grid, macros       pass
   slack              open      setup -0.195 ns slow (``u_pointer_gen`` p3 to p4),
                                hold -0.022 ns fast (SRAM ``A_DIN``)
   electrical         open      53 clock pins over a fanout of 8 (gated clocks),
                                no buffer on the six scan outputs
   clocks             fail      rx port skew 0.511 ns against 0.5 (a line reset
                                synchronizer ends the rx chain), clock slew
                                180 ps against 150 at 4 pins
   sdc                fail      min input delay without reference pin replaced
                                the max one's
   structure          fail      reserved register bits not listed
   crossings          open      no entries yet
   bench, power, ir   error     the event SRAM had no macro entry
   =================  ========  ==================================================

The configuration now lists the event SRAM, the reserved bits and the
crossings, and the min input delays are ``-add_delay`` entries, which keep
the same hold budget. The timing misses are left for the ECO stage (run 16).
