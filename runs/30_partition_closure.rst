=================================================================
Run 30: the final partition's misses mended, and the top's clone
=================================================================

Run 30 rebuilt both levels from synthesis with the RTL of ``9c869de`` on the
2:1 outline of run 29, after fixes for the three items on which the final
partition of run 29 failed sign-off and for the clone of the top's tree root.
The machine was new, so no database of run 29 was at hand.

Scan input hold
===============

Run 29's partition missed shift-mode hold at ``scan_in[5]`` by 0.308 ns at
the fast corner and 0.171 ns at the slow one. The transmit chain starts at
the north edge, 3 mm from its scan input at the south edge, and the only
hold repair of that path ran at the tree stage on placement's estimate,
with the flow's 0.12 ns margin.

The flow now asks the two line-domain scan inputs for 0.6 ns more hold than
sign-off (``VCAT_SCAN_HOLD_MARGIN``, read by the shift constraints only when
the flow sets ``::vcat_scan_hold_margin``, ``148a630``). Sign-off reads the
same file without it. Every partition of this run passes slack at every
corner and mode, and the sign-off command asked for the pending row to go::

   fail pending/*: nothing fails under the pending row vcat_port:slack: remove the row

Scan enable slew
================

At the end of the first tree stage, one scan enable net driven by a buf_1
switched in 3.16 ns on estimated wires, against 0.29 ns at placement. The
net reaches ``clone_1_u_tx_engine.u_stage_gate.u_cell``, a clone of a clock
gate that the tree builder placed at the south edge, 2 mm from its
original and from the other eight loads::

   place31424 sg13g2_buf_1 -> clone_1_u_tx_engine.u_stage_gate.u_cell sg13g2_slgcp_1 SCE 1061280,109620
   place31424 sg13g2_buf_1 -> u_tx_engine.u_stage_gate.u_cell sg13g2_slgcp_1 SCE 1243680,1859760

From the tree stage on the functional constraints hold ``scan_en`` at 0, so
no later repair buffered it. Detailed route's diodes on that net in run 29
were a symptom. The tree stage's script now steps every driver of the scan
enable tree up until its net switches within half the 2.51 ns limit
(``17cb211``; three nets, the one above to buf_16 at 1.21 ns). A first try
in the global-route hook stopped the flow with ``EST-0104`` (inconsistent
parasitics state) after its placement estimate. No partition of this run
has a slew miss on a scan enable net.

SRAM input slew
===============

With those two mended, the first partition (30a) failed on one pin::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst g_lane[1].u_mem_lane.u_sram.u_macro/A_ADDR[7] 0.5996 ns (at most 0.5952)

A 10% slew margin on the repair after global route (``d7011c3``) left the
second partition (30b) at 0.6077 ns on the same pin, behind a buf_1 300 um
away. ``ecc7aaf`` makes every buf_1 or buf_2 that drives an SRAM input from
over 150 um a buf_4 ahead of global route (121 drivers).

Clone of the top's tree root
============================

Run 29 left one strip register on a clone of ``clock_top_root``, 2.7 ns
early. A replay of the top's tree stage on the first top of this run shows
what the builder does: it clones the root for the three registers at the
east end of the strip, beyond the trunk's last repeater, and builds no tree
behind the clone, since its net is not among ``-clk_nets``::

   clone_1_clock_top_root14204 sg13g2_buf_16 A net14223 (driver wire14224) X clonenet_1_clock_top_root_net14203 loads 3
   clock_top_root14204 sg13g2_buf_16 A net14225 (driver wire14226) X clock_top_root_net14203 loads 2

``clock_clones.tcl``, run ahead of the alignment, moves such a clone under
the parent of the nearest leaf of the built tree and gives it that leaf's
buffer cell, since every leaf already drives eight sinks. Its first form
moved the sinks onto leaves, and failed on this case (no leaf with room,
``FLW-0990``), and took a partition's trunk leaf for a register leaf until
blocks were excluded. On a copy of the tree stage it gives::

   [INFO FLW-0992] clock clones: clone_1_clock_top_root14204 with 3 sinks now beside clkbuf_leaf_119_clock_top_root_net14203_regs on clknet_5_29__leaf_clock_top_root_net14203_regs, 2312 um apart

The nearest leaf with a free parent is 2.3 mm away, so these three registers
come late rather than early.

Top's own tree
==============

The routed top on the first partition (no clone there) shows that the top's
own sinks spread over 1.06 ns at the slow corner, from the event SRAM at
3.77 ns and the status counters behind their gates at 3.87 to 4.0 ns, to the
east strip and region registers at 4.5 to 4.83 ns. With the partitions'
registers at 4.1 to 4.8 ns, flat core skew cannot come under 0.8 ns without
a top tree of a different shape, which this run does not attempt.

Floorplan check
===============

``top-measure`` failed the routed top's two chains as incomplete, because
the check traced them through buffers only and the top gates its scan
outputs with ``scan_en``. The check now passes through those gates
(``cd81965``). With the gate's pin A cut from the last flop's net in a copy
of the routed top's DEF, it fails as before::

   FAIL chain 0 complete: 0 scan loads after u_status.g_port[3].g_counter[0].count[0]$_DFF_PN0_

ECO stage
=========

The ECO stage (``port-eco``) was run once on a copy of the second
partition. It stopped as in runs 16, 25 and 28::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1724.485, 2745.19) end=(1724.64, 2744.7), layer Metal2 on net net273

The wire of ``net273`` is three orthogonal paths, the first ending in an
extended point at lane 1's SRAM pin, and the router joins that point to the
next path's end. With the 1,590 wires that hold an extended point taken up
too, the router routed every net from the guides over the old wires
(655,124 violations in its first pass, against 22,812 in the flow's own
detailed route). With every signal wire taken up (``adee1d9``), it routed
from the incremental global route's guides in 7 minutes on four threads,
with 0 violations and 0 antenna faults. The ECO's repairs (194 hold and 28
fanout buffers) and the new routes then left setup at -0.62 ns against
+0.88 ns before, so the stage stays out of the chain to the final stage,
and the cause of the loss is not yet found.

Results
=======

The routed partitions, measured by ``port-measure`` at the slow corner:

.. table::

   ==========================  ==========  ==========  ==========  ==========  ======
   Figure                      run 29      30a         30b         final       target
   ==========================  ==========  ==========  ==========  ==========  ======
   core skew (ns)              0.700       0.686       0.685       0.672       0.8
   core skew, fast (ns)        0.301       0.288       0.285       0.281       0.8
   core insertion (ns)         2.612       2.561       2.559       2.549       5.1
   rx skew (ns)                0.062       0.064       0.064       0.062       0.6
   tx skew (ns)                0.329       0.287       0.288       0.306       0.6
   utilization                 51.99%      51.94%      51.94%      51.97%      50-52%
   detailed route              46 min      -           22 min      16 min
   route violations            0           0           0           0
   ==========================  ==========  ==========  ==========  ==========  ======

The final partition (``ecc7aaf``) measures 0.672 ns of core skew (0.281
fast), 2.549 ns of insertion, 0.062 ns on ``rx_clk``, 0.306 ns on
``tx_clk`` and 51.97% utilization (``excerpts/30_port_measure.txt``).
Its sign-off with ``--record`` passes whole, after the slack and electrical
pending rows were taken out (a first run stopped on them alone)::

   SIGNOFF PASS vcat_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.496 ns and hold +0.003 ns, at lane 3's ``A_DIN[61]`` at the fast
corner. Mutants are 27 of 30 and 14 of 20 in control, and IR drop 0.047%
(``excerpts/30_signoff_vcat_port.txt``).

Final netlists
==============

The top was built on the final partition with the flow of ``adee1d9``. Its
tree stage joined one clone (``g_strip[3].cfg_req``) to the built tree, 0.61
ns from its leaf's arrival on estimated wires. On both final netlists:

.. table::

   ================================  ========================================
   Check                             Result
   ================================  ========================================
   flat timing, 16 checks            pass; setup +0.889, hold +0.018 ns fast
   flat core insertion               3.941 to 4.897 ns slow, 1.935 to 2.309 fast
   flat line clocks                  rx 0.065, tx 0.321 ns of skew, slow
   scan shift                        26 chains, longest 2,833 flops, pass
   stop/restart                      8 of 8 pass, release in 6 or 7 own cycles
   four-state                        0 of 1,257 samples unknown, pass
   ================================  ========================================

Flat core skew is 0.956 ns at the slow corner and stays open.

Top sign-off
============

The top's whole sign-off with ``--record``, run after the partition's pass,
passes 29 of 30 checks (setup +0.801 ns, hold +0.164 ns, DRC and LVS clean,
IR drop 0.167%) and fails on port skew::

   fail port_skew/func/slow_1p08V_125C/core_clk: 0.56138 ns (at most 0.5), u_through.through_out[109]$_DFF_P_/CLK at 4.822, mean 4.26; 39 of 290 port registers over

The through bus's second stage stands at the east edge, at the far end of the
top's own tree, whose sinks spread over 0.911 ns along the 7.6 mm strip. It
is the same cause as the flat core skew, and the build of run 28, whose strip
was 958 um shorter, passed this check. A top tree of another shape, for
example a tree for each region of the strip from taps of the trunk, is the
next work. The top was not rebuilt in this run (excerpt
``excerpts/30_signoff_vcat_top.txt``). Excerpts are in
``excerpts/30_flat_timing.txt`` and ``excerpts/30_stop_restart_scan_shift.txt``.

Bench run time
==============

A profile of the events run (``perf``, 20,882 samples) puts about 80% of
the bench's time in the design's own evaluation at each time step: the
gated clocks' active stage 21%, its dispatch 20%, the logic after the
flip-flop update 18%, the update's dispatch 9%, the 1,333 clock triggers 9%
and the flip-flops 3%. The checkers and sources take 11%, and the scheduler
with the clock generators 6.5%. The sign-off command builds the bench at
-O1 on one thread, which the project cannot change. One clock process for
all nine clocks in place of nine saved about 2% of instructions and was not
taken. The runs' simulated time is set by their largest delays settling
(3.4 ms in the events run, 1.7 ms in the workload run).
