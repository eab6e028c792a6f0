===============================
Run 11: partition routed to GDS
===============================

1. Result
=========

The partition of runs 08 and 09 (RTL at ``9295447``) was routed, filled,
extracted and streamed. Detailed routing took 53 min for its first pass, which
left two Metal4 spacing markers at the south edge for 15 iterations and then
cleared them::

   violation type: Metal Spacing
      srcs: net:cfg_rdata[0] net:core_clk
      bbox = (817.5400, 0.0000) - (817.8200, 1.4050) on Layer Metal4
   [INFO DRT-0199]   Number of violations = 0.

Antenna repair then added 53, 2 and 1 diodes in three rounds, each followed by
a detailed route of 4 to 6 minutes, and the last check found no violation. The
stage took 77 min 31 s on 8 threads. The final stage wrote ``6_final.odb``,
the netlist and the SPEF (OpenRCX, nominal rules), and the GDS was streamed
with the SRAM layouts inside.

Timing of the routed partition, with extracted parasitics, propagated clocks
and 5% derates, at one corner per session, is given in the following table.

.. table::

   ========  ======  ===========  ===========  ===========  ============
   Clock     Mode    Slow setup   Slow hold    Fast setup   Fast hold
   ========  ======  ===========  ===========  ===========  ============
   core_clk  func    +0.764 ns    -0.017 ns    +2.154 ns    -0.037 ns
   rx_clk    func    +1.619 ns    +0.392 ns    +2.151 ns    +0.107 ns
   tx_clk    func    +1.616 ns    +0.465 ns    +2.150 ns    +0.103 ns
   core_clk  shift   +1.020 ns    -0.017 ns    +3.365 ns    -0.037 ns
   rx_clk    shift   +4.203 ns    +0.392 ns    +4.678 ns    +0.107 ns
   tx_clk    shift   +2.040 ns    +0.465 ns    +3.787 ns    +0.103 ns
   ========  ======  ===========  ===========  ===========  ============

Setup TNS is zero everywhere. The ``core_clk`` hold TNS is -0.034 ns at the
slow corner and -0.364 ns at the fast one, on registers of
``u_pointer_gen`` such as ``decision_count[13]``.

The clock tree, from ``scripts/clock_tree.tcl`` on the same database, is
given in the following table. Skew and insertion count every register and
SRAM clock pin, midway between early and late arrival.

.. table::

   ========  ======  =========  ===========  ============  ========
   Clock     Corner  Skew       Insertion    Limits        Result
   ========  ======  =========  ===========  ============  ========
   core_clk  slow    0.948 ns   3.331 ns     0.8, 5.1 ns   FAIL
   rx_clk    slow    0.470 ns   2.288 ns     0.6, 2.7 ns   pass
   tx_clk    slow    0.209 ns   2.001 ns     0.6, 2.7 ns   pass
   core_clk  fast    0.394 ns   1.541 ns     0.8, 5.1 ns   pass
   rx_clk    fast    0.315 ns   1.200 ns     0.6, 2.7 ns   pass
   tx_clk    fast    0.133 ns   0.993 ns     0.6, 2.7 ns   pass
   ========  ======  =========  ===========  ============  ========

The earliest ``core_clk`` sink at the slow corner is lane 1's ``A_CLK``
(2.383 ns). The registers alone spread from 2.688 to 3.331 ns (0.643 ns), so
the SRAM lead sets the miss.

The size of the routed partition is given in the following table.

.. table::

   ================================  ====================
   Item                              Value
   ================================  ====================
   Cells, fill excluded              63,009
   Cell area                         1,354,604 um2
   Utilization, cells and SRAMs      55.09%
   Plain channels                    none
   Router markers                    0
   Antenna violations                0
   Static IR drop (flow's estimate)  VDD 0.20%, VSS 0.44%
   ================================  ====================

2. Open
=======

Utilization grew from 51.56% at placement to 55.09%, over the 54% edge of
the check. Most of it is the clock tree: the tree builder used
``sg13g2_buf_16`` for root and leaves alike, and the buffers grew from 9,778
(82,973 um2) to 14,076 (277,511 um2) in the clock tree stage. A buffer list
without the 16x drive is the next thing to try, and it should also lower the
insertion spread that sets the slow-corner skew.

The routed ``core_clk`` hold misses (-0.037 ns) and 27 fanout violations
(up to 21 loads, such as ``_67330_``, an ``sg13g2_and3_2``) are not repaired.
The two spacing markers came from the root rule of the clock tree on
``core_clk``, whose pin stands 0.48 um from its neighbours. Sign-off was not
run.
