=====================================================
Run 31: the top's own clock tree balanced by padding
=====================================================

Run 31 rebuilt the top from its tree stage on the placement and partition
of run 30. The partition, its views and the top's netlist before the tree
are those of run 30.

Cause
=====

Run 30's top failed sign-off on port skew alone::

   port_skew/func/slow_1p08V_125C/core_clk  0.56138 ns (at most 0.5),
   u_through.through_out[109]$_DFF_P_/CLK at 4.822, mean 4.26; 39 of 290 port registers over

and the flat core skew was 0.956 ns against 0.8. The top's routed
registers, read at the slow corner with sign-off's extraction, spread from
4.101 to 5.112 ns. Two groups set it:

.. table::

   ===================================  =====  ==========  ==========
   Group                                Sinks  Mean (ns)   Range (ns)
   ===================================  =====  ==========  ==========
   behind clock gates (status counters) 1,536  4.288       4.101 to 4.373
   not gated                            1,527  4.720       4.348 to 5.112
   x from 4 to 5 mm (through bus)       654    4.913       4.762 to 5.112
   ===================================  =====  ==========  ==========

Port skew counts from the mean of every register, which the gated half
pulled down, and the through bus registers, both stages of which the placer
put near x = 4.8 mm, came from the deepest branch (29 stages, 10 below the
root, with a zig-zag through a split buffer). The builder's level balancing
across gates did not close the gap. Sign-off's extraction read the tree
0.14 to 0.19 ns slower than the flow's, evenly over the strip, so the
spread is the tree's own and not the extraction's.

Fix
===

``clock_balance.tcl`` (``a22ba9c``) pads every branch below the top's root
with ``sg13g2_buf_8`` at its input until its latest register group arrives
with the tree's latest group. The pad goes at the highest buffer that a
branch's groups share, clock gates take none (the enable's hold would grow),
counts are rounded down, and the shortfall passes to the branches below.
Nets over the slew or fanout limit are split before it, since a split adds a
stage to some groups only. ``clock_align.tcl`` then delays the whole tree to
the partitions' mean as before.

The first build (31a) padded 240 buffers and reached 4.621 to 4.721 ns over
the register groups on estimated wires, but the routed top's registers
spread 1.174 ns::

   core_clk   slow      3064      3.028      4.202      1.174          0.8          5.1  FAIL
     earliest g_strip[3].cfg_req$_DFF_PN0_/CLK

That register sits at the east end of the strip, 2.4 mm from the nearest
leaf of the built tree. The builder clones the root for it, and
``clock_clones.tcl`` joined the clone to the tree 2.4 mm away, where the
placement estimate put 1.6 ns on the long wire and the router made 0.4 ns.
The same estimate had made it the tree's latest group, to which every other
branch was padded. Since ``053a449`` a clone farther than 1,000 um from the
built tree takes the clock from the nearest partition trunk leaf through a
tap buffer beside it, and is padded to the top's mean where it stands.

The second build (31b) padded 204 buffers and 17 for the clone, and the tree
stage's delay ahead of the root grew from 6 to 13 buffers, since the tree
no longer followed the false latest group.

Results
=======

Figures at the slow corner. The top's own skew is ``top-measure`` over the
top's sinks on the flow's extraction, the flat figures are ``make
flat-timing`` on the final netlists of both levels, and port skew is
sign-off's.

.. table::

   ================================  ==========  ==========  ==========  ======
   Figure                            run 30      31a         31b         target
   ================================  ==========  ==========  ==========  ======
   top's own core skew (ns)          0.911       1.174       0.412       -
   top's own core skew, fast (ns)    -           0.460       0.182       -
   flat core skew (ns)               0.956       -           0.776       0.8
   flat core skew, fast (ns)         0.374       -           0.348       0.8
   flat core insertion (ns)          4.897       -           4.827       5.1
   port skew, sign-off (ns)          0.561       -           0.180       0.5
   hold buffers at the tree stage    -           -           3,058       -
   ================================  ==========  ==========  ==========  ======

Flat timing on 31b passes 16 of 16 (setup +0.889, hold +0.030 ns slow and
+0.018 fast, recovery +1.151, removal +0.255 ns). Four-state, scan shift
through all 26 chains and the eight stop/restart runs pass on the final
netlists (``runs/excerpts/31_checks.txt``). Detailed route ended with 0
violations.

The top's whole sign-off with ``--record`` then passed
(``runs/excerpts/31_signoff_vcat_top.txt``)::

   port_skew/func/slow_1p08V_125C/core_clk  0.18027 ns (at most 0.5), u_through.west_stage[111]$_DFF_P_/CLK at 4.448, mean 4.268
   SIGNOFF PASS vcat_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.718 ns (``rst_n`` to ``u_port3/rst_n``, slow), hold +0.087 ns
(fast), IR drop 0.142%, 0 DRC violations and LVS clean. The release runs
(``--release``) of both levels passed on the same build
(``runs/excerpts/31_release_vcat_*.txt``).

Not done: 31a was not signed off, and the flat timing of 31a was not run.
The flat skew keeps 0.024 ns of margin. The fast corner was not balanced
separately, since its spread is half the slow one's.
