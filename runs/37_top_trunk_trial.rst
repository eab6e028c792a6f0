=====================================================
Run 37: longer top trunk stages, flat insertion trial
=====================================================

Run 37 is a trial of the top's clock trunk, the second attempt at the
flat ``core_clk`` insertion target of 5.1 ns, which run 35 missed at
5.192 ns (slow corner, sign-off RC). It started from run 35's placed top
and run 35's partition (views, netlist and SPEF), and rebuilt the top
from its clock tree stage to its final database at the flow of
``d3d17cd`` with the four changes below, on 5 threads beside run 36. Flat
timing then ran in functional mode at both corners. The status ECO was
not made on it, and the top's sign-off did not run.

Changes tried
=============

.. table::

   ============================= ===================================================================
   Setting                       Trial
   ============================= ===================================================================
   ``VCAT_TRUNK_STAGE``          1,400 um instead of 900, so that the west-to-partition path has
                                 7 buf_16 instead of 11
   Clock routing layers          top clock nets on Metal4 and Metal5 in global routing
                                 (``set_routing_layers -clock``), since half of run 35's trunk
                                 went on Metal3
   Clock wire estimate           0.66 ohm/um and 0.126 fF/um (mean of the platform's Metal4 and
                                 Metal5) from the tree step on, in place of the platform's
                                 2.49 ohm/um, in the trunk and the top's alignment
   ============================= ===================================================================

The reasoning was that a routed 770 um stage on Metal5 took 0.19 to 0.21
ns at the slow corner, 0.15 to 0.17 of it in the buffer, so that longer
stages would spend less time per um.

Result
======

The top routed with no overflow and no violation after its antenna
rounds. The figures at sign-off RC, slow corner, are given in the
following table. Arrivals of groups are the mean of early and late.

.. table::

   ======================================== ==================== ====================
   Figure                                   Run 35               Run 37 trial
   ======================================== ==================== ====================
   trunk buffers, west pin to a partition   11                   7
   late arrival at the partition's buffer   2.435 ns (port 3)    2.363 ns (port 0)
   one trunk stage                          0.19 to 0.21 ns      0.34 to 0.35 ns
                                            (770 um)             (1,278 um)
   partition registers, mean                4.634 to 4.686 ns    4.541 to 4.620 ns
   top registers, mean                      4.768 ns             4.226 ns
   flat core insertion (late)               5.192 ns             5.122 ns
   flat core skew                           0.702 ns             1.090 ns
   flat fast hold                           -0.003 ns            -0.003 ns
   ======================================== ==================== ====================

The flat session's lines::

   FLAT-TIMING TARGET mode=func corner=slow clock=core_clk skew=1.090 skew_limit=0.800 insertion=5.122 insertion_limit=5.100 result=missed
   FLAT-TIMING FAIL func slow: clock tree: core_clk skew 1.090 ns over its 0.8 ns limit, from u_event_list.u_sram.u_macro/A_CLK at 4.032 to u_port0/u_port_regs.g_au4[11].size_r[6]$_DFF_PN0_/CLK at 5.122 ns
   FLAT-TIMING TARGET mode=func corner=fast clock=core_clk skew=0.557 skew_limit=0.800 insertion=2.356 insertion_limit=5.100 result=met

Cause
=====

The buf_16's delay at the slow corner grows with its load, from 0.16 ns at
0.12 pF to 0.23 ns at 0.25 pF (late, with the 5% derate), and each 1,278 um
stage added 0.11 to 0.12 ns of wire delay, so a stage cost about 0.27 ns
per mm, as the 770 um stages did. The
stage of least delay per um is therefore near run 35's 770 um, and four
buffers fewer saved only 0.07 ns.

The new wire estimate made the top's own tree come out as estimated
(alignment target 4.168 ns, routed mean 4.226 ns), but put the trunk at
1.93 ns, where its routed late arrival is 2.36 ns, so the top's registers were aligned
0.4 ns ahead of the partitions and the skew rose to 1.09 ns.

The insertion is set inside the partition. From the partition's clock
pin to its latest register the tree takes 2.76 ns, and 7 of the tree
builder's delay buffers on that path take 0.93 ns of it (the builder's
latency balancing inserted 124 on ``core_clk``). They pad the shorter
branches to the partition's longest natural branch, so the next attempt
must shorten that branch inside the partition, which means a new
partition layout.

Outcome
=======

None of the trial's changes was taken, and the flow of ``d3d17cd`` stands.
The flat core insertion stays in ``signoff/pending`` with run 36's figure.
