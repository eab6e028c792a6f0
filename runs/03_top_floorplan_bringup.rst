==================================================
Run 03: top floorplan, rows and partition spacing
==================================================

1. Result
=========

The first top runs, with partition views written from an early partition
netlist, failed three times before placement completed.

The power grid stopped on rows that no strap could reach::

   [WARNING PDN-0178] Remaining channel (10.0800, 612.1400) - (22.0800, 3337.9600)
   on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Once placed, the floorplan check failed on the spacing of the partitions::

   FAIL plain channels: u_port1 to u_port2 30.24 um
   PASS partitions 30 um apart: [29.76, 30.24, 29.76]

The port buffers of the north pins were placed in the strip, about 3 mm from
their pins, and the transmit outputs missed their budget::

   1    0.473    2.731    2.402    2.402 ^ u_port3/tx_data[11] (vcat_port)
   1    0.504    2.880    3.623    6.026 ^ output963/X (sg13g2_buf_1)
                 3.987    1.438    7.464 ^ p3_tx_data[11] (out)
                                  -0.106   slack (VIOLATED)

2. Cause
========

The top's rows covered the whole core. Beside and between the partitions they
formed slivers of 12 to 30 um that no TopMetal1 strap crossed, since the
straps stop at the partitions.

Each partition was placed at the nearest site to its ideal position. A 30 um
gap is 62.5 sites, so the gaps came out as 29.76 and 30.24 um, and the wider
one is a plain channel over the 30 um limit.

With rows only in the strip, the placer had no room for a buffer near the
north pins, which sit 20 um above the partitions.

3. Fix
======

The floorplan generator rounds the gap down to 62 sites (29.76 um) once and
steps every partition by the same pitch. The row step keeps rows in the strip
and in a band above the partitions, and removes the rest. The generator sets
the TopMetal2 strap offset so that one VDD and VSS pair runs along that band,
which feeds its rows. The outcome is given in the following table.

.. table::

   ===============================  ==================  ==================
   Item                             Before              After
   ===============================  ==================  ==================
   Power grid                       PDN-0179            inserted
   Widest gap between partitions    30.24 um            29.76 um
   North port buffers               in the strip        in the north band
   ``tx_clk_0`` setup WNS           -0.131 ns           +0.965 ns
   ===============================  ==================  ==================

4. Open
=======

The scan outputs of all four partitions leave the top at the east edge, up
to 6.5 mm from the partition's south pins, and ``scan_out_p*`` missed the
functional output budget of 5.9 ns by up to 0.43 ns in these runs. Gating
each scan output with ``scan_en`` at the top would leave these paths to the
shift mode alone.
