==================================================
Run 21: cell counts at first synthesis
==================================================

1. Result
=========

Each level was synthesized with Yosys (``read_slang``, mapped to the slow
Liberty of the kit, SRAMs as black boxes) as soon as its RTL was complete. The
counts are given in the following table. Buffers and tie cells are included
unless stated.

.. table::

   ============================================  ===========  ============
   Netlist                                       Cells        Plan
   ============================================  ===========  ============
   ``vcat_port``, hierarchical, default ABC      33,863       18,000
   ``vcat_port``, flat, default ABC              35,710       18,000
   ``vcat_port``, flat, ABC area script          46,239       18,000
   ``vcat_port``, flow netlist at placement      57,010       18,000
   ``vcat_top`` own logic, partitions as boxes   about 10,680 11,000
   ``vcat_top``, flow netlist at placement       17,480       11,000
   ============================================  ===========  ============

The hierarchical partition netlist holds 11,548 flops and 292 clock gates. By
unit it is read stage 8,300, pointer generator 5,600, write side 5,400, H4
rewrite 4,400, receive engine 2,900, member contexts 1,600, port registers
1,400, the two FIFOs 1,800, lane memories 900 and transmit engine 500. The
top's own logic is status counters 7,351 (with one clock gate per counter,
8,900 without), event list, register port and clock/reset controller 1,618,
through bus 289 and strip registers about 1,360. The flow netlist of the top
adds port buffers and the hold cells of its partition inputs.

2. Decision
===========

``NUM_CONTEXTS`` was set to 12, the lowest value allowed, since every value
from 12 to 16 leaves the partition above 18,000 cells and 12 comes nearest.
The partition is within the sign-off size limit (1.5 times 36,000 logic
cells) but about twice the plan, and the flops set its area (run 05). The
top's own logic is on plan in total, with the status counters above their
share and the other units below theirs.

3. Open
=======

The partition's size makes it 3,708 um tall at 52% and the die 1.63:1 rather
than 2:1. Shrinking the per-AU-4 state is the way back to the planned outline,
and has not been attempted.
