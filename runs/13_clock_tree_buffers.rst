=================================================
Run 13: clock tree buffers and repeater distance
=================================================

1. Cause
========

The routed partition of run 11 was 55.09% utilized against 52%. Its clock
tree, built from the stock list, held 4,102 ``sg13g2_buf_16`` cells, which is
189,000 um2 or 14% of the partition's cell area, and its core insertion was
3.33 ns at the slow corner.

2. Trial
========

The tree alone (no repair, no SRAM lead) was rebuilt on the placed partition
of ``9295447`` with four settings. Arrivals are slow-corner estimates from
placement parasitics over the 11,349 ``core_clk`` registers, so they compare
with one another but not with run 11's extracted figures.

.. table::

   ===================  ========  ==========  =========  =============  ===========
   Buffers              Distance  Cells       Area       Mean arrival   p1 to p99
   ===================  ========  ==========  =========  =============  ===========
   stock (buf_16)       100 um    4,520       188,854    3.651 ns       0.832 ns
   buf_8, buf_4, buf_2  100 um    4,520       99,308     3.753 ns       0.852 ns
   buf_4                100 um    4,520       61,996     4.880 ns       1.121 ns
   buf_8                200 um    3,966       85,678     3.386 ns       0.817 ns
   buf_8                400 um    3,553       74,173     2.941 ns       0.875 ns
   buf_16               400 um    3,553       139,910    not read       not read
   ===================  ========  ==========  =========  =============  ===========

The first row was read on run 08's database after repair. Twenty clock pins
exceed 150 ps of slew at the typical corner with both 200 and 400 um, the
same pins behind the transmit engine's clock gate.

3. Decision
===========

Both levels now build their trees from ``sg13g2_buf_8`` with a repeater every
400 um. On the partition this saves about 115,000 um2 and 0.7 ns of
insertion, with the same spread.
