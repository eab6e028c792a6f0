===============================
Run 15: top routed to its final
===============================

1. Global route
===============

With the line-bus hold met inside the partition, the 404 delay cells of run
12 left the band above the partitions, and the top's global route overflowed
in only six gcells beside the event SRAM, each by one Metal5 track::

   Metal5          843670        186023           22.05%             1 /  0 /  6

The top now gives Metal3 an adjustment of 0.35 and Metal5 one of 0.10, and
its global route ends with no overflow.

2. Power grid
=============

The first final report stopped on ``PSM-0069``: every cell in the band of
rows above the partitions was cut off from VDD. The band meets the rest of
the grid only through TopMetal1 straps in the 29.76 um gaps between
partitions, and the regular pitch put a VSS strap in every gap but no VDD
one. The grid script now adds a VDD strap to each gap, clear of the regular
ones, and the rerun from the power grid passed the report.

3. Result
=========

The top was placed, given its tree and routed against the partition's views
after its clock tree. Its placement passed 35 floorplan checks. The flow's
final report gives a worst setup slack of +0.17 ns. The top's event SRAM
leads its input registers by 0.252 ns, and 222 hold buffers were inserted
after the tree.
