===================================================
Run 09: partition global route and the feed-through
===================================================

1. Result
=========

The first global route of the partition after run 08 did not converge. After
the first 30 extra iterations the router dropped the clock rules and started
again, and it was stopped in the second round. The overflow at iteration 25
lay in two places::

   violation type: Vertical congestion      capacity:15 usage:17   x 800 to 1000 um, y 0 to 400 um
   violation type: Horizontal congestion    capacity:0  usage:1    x 0 to 800 um, y 7 to 29 um

2. Cause
========

Every core pin of the partition (configuration, status, counts, scan) enters
at the south edge over the 60 um feed-through between lanes 2 and 3, and its
first register sits above the SRAMs, 830 to 910 um up (``input888`` for
``cfg_wdata[6]``). Over the 627 um of the SRAMs, only Metal2 and Metal4 run
upright, and Metal2 keeps 35% of its tracks at the 0.65 derate of
``fastroute.tcl``. That left 15 tracks a gcell where 17 were asked for. The
horizontal overflow under lane 2 came from three nets (``cfg_wdata[6]``,
``cfg_wdata[20]``, ``net936``) that the router pushed along the core margin,
where no capacity exists, once the feed-through was full.

3. Fix
======

``flow/scripts/feedthrough_routing.tcl`` runs before global routing. It finds
the gaps under 100 um between side-by-side macros, and where there are any it
derates Metal2 by 0.35 instead of 0.65. A first version kept 0.65 outside the
gaps with region derates, but a region derate underflows on the zero capacity
over the SRAMs and frees Metal2 there::

   [WARNING GRT-0114] Underflow in reduce: cap, reducedCap: 0, 65529
   Metal2     Vertical      1121140       7448885          -564.40%

That run was stopped and the region derates removed. The outcome is given in
the following table.

.. table::

   ===========================  ====================  ====================
   Item                         Metal2 at 0.65        Metal2 at 0.35
   ===========================  ====================  ====================
   Metal2 capacity              366,185               678,798
   Extra iterations             over 30, stopped      5
   Overflow                     372 gcells            0
   Metal2 usage                 not reached           32.56%
   Wire length                  not reached           5,366,462 um
   ===========================  ====================  ====================

Repair at global route inserted 6 buffers for slew and capacitance and
294 hold buffers, found no setup violation, and left setup WNS at +0.45 ns
over both corners with TNS 0. Antenna repair found no violation. The stage
took 11 min 10 s on 8 threads, 6 min of it in hold repair.

4. Open
=======

The hold misses at global route are scan hops (``return_data[5]`` at
``SCD``, -0.104 ns). ``SCD`` hold is checked in the functional mode too,
because case analysis on ``scan_en`` does not disable a check.
