=================================================================
Run 28: partition output buffers, top clock trunk, bench checks
=================================================================

Run 27 left the top with two misses, 8 pins over its 1.5 ns edge limit on the
partitions' ``cfg_rdata[29]`` and 13 of 20 control mutants, and flat timing
with 6.366 ns of core insertion and -0.353 ns of shift-mode hold. Run 28
mends the first in the partition and the last two in the top's clock tree,
and the bench gains checks for the surviving mutants.

Partition output buffers
========================

The core pins' registers sit above the south SRAM pair, up to 1.1 mm from
their pins on the south edge, and the output buffers there were buf_1. The
partition's own extraction of run 27 gave::

   cfg_rdata[29]   1057.8 um   1.411 ns   output957 sg13g2_buf_1
   cfg_rdata[24]   1015.2 um   1.328 ns   output952 sg13g2_buf_1
   cfg_rdata[27]   1093.7 um   1.302 ns   output955 sg13g2_buf_1

with 29 more outputs between 0.8 and 1.3 ns. An ECO on the routed database
came first and failed three times:

.. table::

   =========  ==============================================  ================
   Attempt    What happened                                   Stopped
   =========  ==============================================  ================
   1          incremental global route with the stock         after 11 min,
              Metal2 derate did not end                       by hand
   2          with the flow's feed-through derate, detailed   DRT-1010 on 15
              route refused wires that begin with an          nets
              extended point at SRAM and port pins
   3          the 1,528 wires with an extended point          by hand, at 60%
              destroyed first: the router took up every net   of the first pass
              (195,927 violations at 30% and 380,967 at 60%
              of its first pass, against 7,118 and 14,902 in
              the full route)
   =========  ==============================================  ================

The partition's global-route hook now upsizes every output buffer that
drives a pin more than 300 um away to buf_4 (44 of them), and the partition
was taken again from global route.

Top clock trunk
===============

The tree builder balanced the top's registers to the partitions' latest
registers (``max_clock_tree_path`` of the view, 2.776 ns at the slow corner)
and reached the farthest partition through a few long stages, so the top's
registers came 30 delay buffers late. Trials at the clock tree stage on run
27's placement, with estimated wires at the slow corner:

.. table::

   ==============================  ==============  ==============  =======
   Tree                            partition pins  top registers   delay
                                   (ns)            mean, max (ns)  buffers
   ==============================  ==============  ==============  =======
   run 27                          3.26 to 3.46    6.45, 6.93      210
   ``-no_insertion_delay``         3.55 to 3.86    3.91, 4.44      0
   buf_16 throughout               3.12 to 3.43    6.25, 6.58      200
   buf_16, 800 um apart            3.33 to 3.51    6.40, 6.68      205
   trunk and alignment             2.91 to 2.93    5.15, 5.60      0
   ==============================  ==============  ==============  =======

``-delay_buffer_derate`` 0.5 and 0 gave the same tree as run 27. The last row
is the new structure. ``clock_trunk.tcl`` drives the four partitions' clock
pins from an H-tree of buf_16 along the top of the strip, with equal wire
and stages to every pin and a repeater at least every 600 um, and moves
every other sink behind one root buffer, whose tree alone the builder makes.
``clock_align.tcl`` then adds buffers ahead of that root until the top's
registers arrive, on average, with the partitions' pins plus the mean of the
view's earliest and latest register (2.196 ns). The partitions then arrive
within 20 ps of each other.

The top's repair in shift mode also holds the core inputs 0.6 ns beyond its
own need, since flat timing counts their budgets from the mean over every
register, which was 0.6 ns earlier than the top's own.

Partition results
=================

The partition was routed again from global route with the 44 upsized
buffers. Its worst output edge fell from 1.411 to 0.578 ns (``scan_out[2]``,
with 30 fF). Its whole sign-off (``--record``) passed::

   SIGNOFF PASS vcat_port: 28 passed; not applicable: frozen, rebuilt,
   levels, goals, faults, record

.. table::

   ===================  ===================  ===================
   Figure               Run 27               Run 28
   ===================  ===================  ===================
   setup, hold          +0.189 / +0.019 ns   +0.152 / +0.014 ns
   mutants              28 of 30, 14 of 20   28 of 30, 14 of 20
   core skew (own)      1.160 ns             1.160 ns
   rx skew (own)        0.586 ns             0.629 ns
   utilization (own)    54.27%               54.28%
   ===================  ===================  ===================

The receive clock's skew in the partition rose past its 0.6 ns target, from
the FIFO storage in the north feed-through to the clock monitor's line
reset synchronizer. Flat timing of run 27 had already given 0.615 ns over
the receive clocks, and that miss went unlisted then. Both now stand in the
pending list.

Flat timing
===========

Flat timing of the final netlists (``make flat-timing``, partition of
``7c61e2d``, top of ``6ea60af``) passes all 16 checks::

   shift  slow  hold      wns     0.020 ns  violators      0
   shift  fast  hold      wns     0.025 ns  violators      0
   func   slow  core_clk   registers  48247  min   3.657 ns  mean   4.397 ns
                                             max   5.046 ns  skew   1.389 ns

.. table::

   ========================  ===================  ===================
   Figure                    Run 27               Run 28
   ========================  ===================  ===================
   core insertion, slow      6.366 ns             5.046 ns
   core skew, flat, slow     2.581 ns             1.389 ns
   shift hold, slow / fast   -0.353 / -0.090 ns   +0.020 / +0.025 ns
   functional setup, slow    +0.749 ns            +0.723 ns
   rx skew, flat, slow       0.615 ns             0.661 ns
   ========================  ===================  ===================

Core insertion now meets its 5.1 ns target. The flat core skew is still over
0.8 ns, and most of it lies inside the partition (1.160 ns).

Top
===

The top was rebuilt from synthesis on the new views with the clock trunk
(``6ea60af``). The trunk took 12 buffers, and 16 buffers ahead of the
builder's tree brought the top's registers to the partitions' mean. Global
route ended with no overflow and detailed route with no violation. The
flow's last report gives setup +0.84 ns, hold +0.10 ns and no slew miss.

In CI's order at ``b1ff595`` and in the top's mutation run, the bench now
catches mutants 107 (a status counter's clear taken by every index) and 103
(a jump of 10,240 to 12,287 bytes), so the top reaches 15 of 20 in control
logic. Mutant 91, which the bench caught when it was applied by hand to one
instance, survives in the sign-off command's run.

The top's whole sign-off of run 28 (``--record``) missed on two items::

   fail hold/shift/fast_1p32V_m40C: -0.006986 ns (at least 0), reg_wdata[21]
   to u_regport.request_wdata[21]$_DFFE_PN0P_/D; 1 of 6554 endpoints miss
   fail slew/func/slow_1p08V_125C: 3 pins over; worst
   g_region[1].g_forward.forward_wdata[25]$_DFF_PN0_/SCD 1.541 ns (at most 1.5)

The hold miss had a plain cause. The flow reads the shift constraints over
the functional ones, whose ``set_false_path -hold`` on the register port
stayed in force, so shift-mode hold there was never repaired. The shift
repair constraints now take those exceptions off (``unset_path_exceptions``,
``d5e2090``). The slew miss is one net, driven by a delay cell that hold
repair placed 850 um from one of its two loads. The global routes gave it
0.55 ns, placement's estimate 0.99 ns and the extraction 1.40 ns. A trial
from the clock tree with both fixes and a repair after global route on the
global routes (``eb38ee5``) left that net at 1.40 ns in the flow, so the
repair now reads placement's estimate (``cc6c363``).

The same run also ended in error on drc and lvs and failed on levels, for
reasons outside the design. KLayout was killed for want of memory (exit -9)
while CI, a top trial and the partition's sign-off shared the machine; the
top's DRC passed alone in run 27. The top's run began at 08:42, before the
partition's passing run of the same GDS ended at 09:14, so neither lvs
(``inside/vcat_port``) nor levels found a record that the partition was
clean. The top's sign-off must follow the partition's.

A second trial, from the clock tree with ``d5e2090`` and ``eb38ee5``, judged
with ``signoff run --only slack,electrical,clocks``, still missed::

   fail hold/shift/fast_1p32V_m40C: -0.012717 ns (at least 0), reg_wdata[21]
   fail slew/func/slow_1p08V_125C: 3 pins over; worst place10572/A 1.566 ns
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.50134 ns (at most 0.5),
   u_through.through_out[140]$_DFF_P_/CLK at 4.929, mean 4.427

Taking off the hold exception left the functional 5 ns bound from the
register port in force, and against the 16 ns shift budgets every such path
failed setup, so hold repair still added nothing there. ``a0b2220`` takes
the bounds off as well, and ``cc6c363`` repairs slew on placement's
estimate. A third trial with both was started from the clock tree at the
time of this record, and is not part of it. The port skew of 0.501 ns on the
through bus's east stage is new in the second trial and has no fix yet.

Not run
=======

Scan shift (26 chains, the longest of 2,833 flops) and the eight stop/restart
runs passed on run 28's final netlists (``make scan-shift``,
``make stop-restart``). Four-state was not run again, since the RTL did not
change.

Third top trial
===============

The third trial (``a0b2220``, with ``cc6c363``) ended after this record was
first written. Its shift-mode hold repair at the clock tree now reached
+0.250 ns on every endpoint with 2,969 hold buffers (2,828 before), and the
flow's last report gives setup +0.93 ns and no slew miss. A partial sign-off
(``signoff run --only slack,electrical,clocks``) passed all three::

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=11.764 setup_slack_ns=0.75199 hold_slack_ns=0.13768

The through bus's port skew of the second trial is gone. The trial's whole
sign-off was not run, since it takes about 75 minutes and would not have
ended within this session, so the top stays not signed off and the pending
rows for slack and electrical stand for run 28's databases.
