=========================================================
Run 12: top global route overflows above the partitions
=========================================================

1. Result
=========

The top was synthesized, placed and given its clock tree with the views of
the routed partition of run 11 (RTL at ``9295447``, die 6,700 x 4,120 um).
The partition views give ``core_clk`` an insertion of 2.17 to 3.12 ns at the
slow corner and 1.07 to 1.47 ns at the fast one (``max_clock_tree_path``),
which the tree builder balances. The event SRAM was moved from a lead of
-0.146 ns to 0.344 ns. Shift hold repair inserted 657 buffers, and functional
repair left one setup miss::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   final |  ...  |   -0.169 |      -26.5 |       -0.2 |      1 | u_port3/scan_in[0]

Global routing then failed after 30 extra iterations::

   Metal3          504895        230430           45.64%             8 /  0 / 14296
   Total          2610152        495795           18.99%            15 / 11 / 17029
   [ERROR GRT-0116] Global routing finished with congestion.

2. Cause
========

The overflow starts in the band above the partitions, which is 16.4 um of
core and three rows between the partitions' north edge and the die edge. At
iteration 20 it lay there, centred on each partition's port pins, for
example 301 gcells at x 5,800 um and y 4,000 um. In the final report the
router has pushed the bus nets (``p1_tx_data[10]`` and others) over the
partitions, where the capacity is zero, and 12,024 of 12,100 overflowing
gcells lie there.

The band holds 676 cells: 272 port buffers and 404 ``sg13g2_dlygate4sd3``
hold cells. The line clocks reach the partition pins after 0.16 ns, and the
partition's own registers clock 1.6 to 2.0 ns later, while the port's hold
budget counts from the top. Hold repair therefore delays every bus input in
the band, and the cells spread along the three rows away from the pins.

A first attempt also placed 807 antenna diodes beside the partition pins.
Diodes now go only on nets longer than 100 um (456 remain), which cut the
overflow in the band at iteration 20 from 1,528 to 901 gcells but did not
clear it.

3. Open
=======

The top did not reach detailed routing. Either the line-bus hold must be met
inside the partition (its input budget counted from its own registers, as
the views already do for setup), or the band must grow, which moves the
partitions off the 20 um that the floorplan specifies.

``core_clk`` reaches the partition pins at 3.38 to 3.80 ns at the slow corner
with placement parasitics, and the top's own registers up to 7.92 ns, so the
flat insertion delay (about 7 ns into the partitions) is far over the 5.1 ns
target. The scan input of port 3 misses setup by 0.169 ns at the functional
period, as run 06 found for the scan outputs.
