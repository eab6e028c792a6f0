=============================================
Run 06: top placement with placed partitions
=============================================

1. Result
=========

The top was synthesized from its RTL at ``b7f9335`` (14,586 cells with ABC's
buffers, 3,062 flops), with the partitions as the views of run 05. On the
planned die its floorplan stopped at once::

   floorplan.py: a 3708.2 um partition leaves a -389.5 um strip on a 3350 um die,
   below the 300 um that the strip's logic needs

A trial on a die 6,700 x 4,120 um, which leaves the strip its planned 370 um,
was then placed, and the floorplan check passed all 35 items. The first trial
read partition views written with ``test_mode`` and ``scan_en`` free, and
missed the reset bound into port 3 by 1.76 ns::

   0.000    0.000 ^ input external delay
   0.250    0.250 ^ rst_n (in)
   ...
   0.186    2.691 ^ u_port3/rst_n (vcat_port)
           -4.064    0.936   library setup time
                    -1.756   slack (VIOLATED)

2. Cause
========

With the test pins free, ``rst_n`` reaches every register of the partition
through the reset bypass of ``vcat_reset_sync``. ``write_timing_model`` folded
that tree into one 4.06 ns setup time at the ``rst_n`` pin, although
functional mode holds ``test_mode`` low and the bypass never switches.

3. Fix
======

The partition views are now written from ``constraints/vcat_port_func.sdc``.
Timing at placement at the slow corner, with 5% OCV derates, the stated
uncertainty and ideal clocks, is given in the following table.

.. table::

   ================  ================  ===============  ============
   Clock             Setup WNS before  Setup WNS after  Hold WNS
   ================  ================  ===============  ============
   core_clk          -1.756 ns         +0.341 ns        -0.608 ns
   rx_clk_0 to 3     +0.883 ns         -0.136 ns        +1.050 ns
   tx_clk_0 to 3     +2.519 ns         +2.594 ns        +1.371 ns
   ================  ================  ===============  ============

Both goals are met. The line clocks' worst path is ``rst_n`` into the receive
reset synchronizer of port 3, 6 mm from the west pin, 0.14 ns over the 5 ns
bound. Its top part (2.69 ns to the partition pin) is over the 2.5 ns share
that the partition's constraints leave to the top. The worst ``core_clk`` path
runs from ``g_region[1].g_forward.forward_address[13]`` in the strip to
``u_event_list.head[26]`` (+0.34 ns). The top's hold misses are SRAM inputs
and wait for the clock tree.

4. Open
=======

The planned die cannot hold these partitions. Either the partition shrinks to
about 2,950 um (about 0.55 mm2 of cells at placement against 1.14 mm2 now), or
the die grows to about 4,120 um.

The scan outputs of partitions 0 to 2 reach the east edge with 0.97 ns to
spare at best (``scan_out_p0[4]``), which run 03 already flagged. The views
carry no shift-mode arcs, so the top's shift mode is not timed with them yet.
The clock tree, routing and the fast corner were not run.
