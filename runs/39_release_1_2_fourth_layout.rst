=====================================================
Run 39: release 1.2, fourth layout (flat clock)
=====================================================

Run 39 is the third attempt at the flat ``core_clk`` targets, which run 38
missed with a skew of 0.977 ns and an insertion of 5.162 ns (slow corner,
sign-off RC). It keeps run 38's RTL and placement and changes the clock
steps only: the partition's SRAM clock lead, and at the top the trunk's
routing rule and the alignment targets. It was built in a clone at
``/work/r39`` with its build folder under ``/var/cache/vcat-r39``. The
partition's stages up to placement were copied from run 38's build, whose
inputs have the same content, and its stamps written for the new clone
without running them. Its flow then ran from the clock tree step
(``FLOW_CORES=8``) beside run 38's sign-off.

Cause
=====

Run 38's flat figures by level were::

   FLAT-TIMING NOTE func slow: clock tree core_clk by level: top 3063 at 4.796 to 5.162 ns, u_port0 11327 at 4.555 to 5.104 ns, u_port1 11327 at 4.505 to 5.054 ns, u_port2 11327 at 4.459 to 5.008 ns, u_port3 11327 at 4.468 to 5.017 ns

and the SRAM clock pins lay at 4.186 to 4.674 ns. Three causes add up.

* Each partition clocks its SRAMs 0.35 ns ahead of their input registers
  (``VCAT_SRAM_LEAD``), so its SRAM pins are the earliest sinks of the flat
  tree, 0.27 ns ahead of the earliest register.
* The trunk's nets ran at the default width and spacing. The feed runs
  beside the trunk's west half, whose extracted nets carried about a
  quarter more capacitance than the east half's (0.095 and 0.102 against
  0.071 and 0.080 pF on the middle stages), and the pins of partitions 0
  and 1 came 0.03 to 0.09 ns after those of 2 and 3 (2.382, 2.337, 2.295,
  2.303 ns at nominal RC).
* The alignment offset of 0.32 ns, fitted to run 36's placement estimate,
  put the top's registers 0.3 ns after the partitions' register mean once
  the estimate moved to the global route (mean 4.760 ns at nominal RC,
  against about 4.46 ns for the pins' 2.329 ns and the partition's own
  register mean).

Fix
===

* Partition (``7f936a6``): ``VCAT_SRAM_LEAD`` is 0.15 ns. The tree step
  moved the four SRAM clock pins to nets that lead by 0.067, 0.086, 0.185
  and 0.145 ns (0.261 to 0.383 ns in run 38). Hold repair inserted 671
  buffers at the tree step (390 in run 38) and 364 at global route (349).
* Top (``01d99d1``): the trunk's 19 nets carry a non-default rule of
  double width and spacing on Metal2 to Metal5.
* Top (``5e2e113``): the global route estimate does not see the rule. On
  a trial route of run 38's placed top with it, extracted at nominal RC,
  the pins came at 2.003 to 2.035 ns (mean 2.019 ns, 2.329 ns without the
  rule) against 2.376 ns estimated, and the top's registers at 4.629 ns
  against 4.583 ns. ``VCAT_ALIGN_OFFSET`` is therefore 0.15 - 0.36 - 0.05
  = -0.25 ns, where 0.15 ns is the partitions' register mean over the mean
  of their view's latencies.
* Top (``ca59539``): the alignment also stops before the top's latest
  register passes the partitions' latest less 0.05 ns on the same estimate
  (the ceiling of ``00b0ee6``). On run 39 it did not bind.

A trial with the feed 60 um below the trunk instead of the rule made the
feed 0.07 ns slower on the estimate near the crowded west end of the
strip, and was dropped.

Partition
=========

The partition took 2 h 49 min from the tree step to its views (12:21 to
15:10), beside run 38's sign-off. ``port-measure``::

   PASS utilization: 51.85% of the core, from 50% to 52%
   core_clk   slow     11335      1.988      2.564      0.576          0.8          5.1  PASS
   core_clk   fast     11335      0.903      1.135      0.232          0.8          5.1  PASS

Its own ``core_clk`` spread fell from 0.754 to 0.576 ns, since the SRAM
pins (first sink 1.988 ns, 1.807 ns in run 38) now lie among the registers.

First top
=========

The first top built on this partition aligned its registers with 15
buffers::

   [INFO FLW-0986] clock align: 15 buffers, top registers 2.623 to 4.119 ns against 4.155 ns (pins 2.311 ns, 2.094 ns in the partition, offset -0.250 ns), latest 4.177 ns against 4.643 ns
   [INFO FLW-0988] clock align: clone_1_clock_top_root14087 15 buffers, its registers 2.580 to 4.090 ns against 4.119 ns

The view's latency mean rose from 1.983 to 2.094 ns because its earliest
path is now an SRAM pin, so the target came about 0.1 ns later than
intended. Flat timing on the routed top before the status ECO gave::

   FLAT-TIMING TARGET mode=func corner=slow clock=core_clk skew=0.867 skew_limit=0.800 insertion=4.690 insertion_limit=5.100 result=missed
   FLAT-TIMING NOTE func slow: clock tree core_clk: registers 48370 at 3.823 to 4.690 ns, SRAMs 17 at 4.044 to 4.350 ns, earliest g_strip[3].cfg_req$_DFF_PN0_/CLK, latest u_port1/u_write_pack.g_au4[1].g_slot[1].old_r[2]$_DFF_PN0_/CLK
   FLAT-TIMING NOTE func slow: clock tree core_clk by level: top 3062 at 3.823 to 4.563 ns, u_port0 11327 at 4.133 to 4.687 ns, u_port1 11327 at 4.136 to 4.690 ns, u_port2 11327 at 4.118 to 4.672 ns, u_port3 11327 at 4.129 to 4.684 ns
   FLAT-TIMING SUMMARY mode=func corner=fast check=hold wns=-0.059 tns=-0.059 violators=1 worst=core_clk wires=extracted

The partitions' registers now start within 0.018 ns of each other, and
the latest sink of the flat tree is 4.690 ns, 0.47 ns below run 38's. The
one sink outside the window is the register of the trunk-fed clone,
``g_strip[3].cfg_req``, whose padding to the top's mean had been judged
on the same estimate through the trunk. At nominal RC on the top's own
SPEF it arrived at 3.746 ns, 0.465 ns before the top's next register
(4.211 ns), with the top's mean at 4.302 ns and the partitions' pins at
1.978 to 1.994 ns. It also
made the one flat hold miss, into the scan data input of
``g_region[3].return_data[30]`` (-0.059 ns fast). Without it the flat
skew would lie between the SRAM pins' 4.044 ns and 4.690 ns, 0.646 ns.
Flat setup was +0.517 ns slow, recovery +1.483 ns and removal +0.688 ns.

``d12d404`` pads the clone to the top's mean plus ``VCAT_CLONE_OFFSET`` =
0.40 ns, what the estimate puts on the trunk against the top's tree, and
the top was built again from its tree step, where the clone took 19
buffers instead of 15. The first top's status ECO was stopped.

Second top
==========

The second top, built again from its tree step (16:47 to 17:55), padded
the clone with 19 buffers::

   [INFO FLW-0988] clock align: clone_1_clock_top_root14087 19 buffers, its registers 2.580 to 4.492 ns against 4.519 ns

Flat timing on it before the status ECO (``make flat-timing`` with the
base netlists, func mode; the shift sessions had not ended when this was
written) gave::

   FLAT-TIMING TARGET mode=func corner=slow clock=core_clk skew=0.653 skew_limit=0.800 insertion=4.706 insertion_limit=5.100 result=met
   FLAT-TIMING NOTE func slow: clock tree core_clk: registers 48370 at 4.127 to 4.706 ns, SRAMs 17 at 4.053 to 4.365 ns, earliest u_port2/g_lane[2].u_mem_lane.u_sram.u_macro/A_CLK, latest u_port1/u_write_pack.g_au4[1].g_slot[1].old_r[2]$_DFF_PN0_/CLK
   FLAT-TIMING NOTE func slow: clock tree core_clk by level: top 3062 at 4.248 to 4.601 ns, u_port0 11327 at 4.149 to 4.704 ns, u_port1 11327 at 4.151 to 4.706 ns, u_port2 11327 at 4.127 to 4.682 ns, u_port3 11327 at 4.142 to 4.697 ns
   FLAT-TIMING TARGET mode=func corner=fast clock=core_clk skew=0.275 skew_limit=0.800 insertion=2.069 insertion_limit=5.100 result=met
   FLAT-TIMING SUMMARY mode=func corner=fast check=hold wns=0.029 tns=0.000 violators=0 worst=core_clk wires=extracted

The figures of the three layouts are compared in the following table (func
mode, sign-off RC; run 38 after its status ECO, run 39 before it).

.. table::

   ================================ ============== ============== ==============
   Figure                           Run 38         Run 39, top 1  Run 39, top 2
   ================================ ============== ============== ==============
   core skew, slow                  0.977 ns       0.867 ns       0.653 ns
   core insertion, slow             5.162 ns       4.690 ns       4.706 ns
   earliest sink, slow              4.186 (SRAM)   3.823 (clone)  4.053 (SRAM)
   top's registers, slow            4.796 to 5.162 3.823 to 4.563 4.248 to 4.601
   partitions' registers, slow      4.459 to 5.104 4.118 to 4.690 4.127 to 4.706
   core skew, fast                  0.469 ns       0.359 ns       0.275 ns
   flat setup, slow                 +0.271 ns      +0.517 ns      +0.517 ns
   flat hold, fast                  +0.033 ns      -0.059 ns      +0.029 ns
   ================================ ============== ============== ==============

Both flat ``core_clk`` targets are met on the second top before its ECO,
with 0.147 ns of skew and 0.394 ns of insertion to spare. The line clocks
keep run 38's figures (rx skew 0.038 ns, tx 0.087 ns, slow).

The checks' lines are collected in ``excerpts/39_eco_top_checks.txt``. The
routed partition and the second top (before its status ECO) are drawn
in ``39_vcat_port_layout.png`` and ``39_vcat_top_layout.png``.

ECO'd top
=========

The status ECO on the second top (17:55 to 19:13) added 261 cells and
routed 1,181 nets in its first round, three route rounds in all (the last
with 0 violations, 1,271 nets) and two antenna rounds::

   eco_antenna_edit: round a3: 0 nets break the antenna rule at 0 pins

On the ECO'd netlists, run by hand, four-state, scan shift and the eight
stop/restart runs pass, and flat timing passes in both modes at both
corners (``FLAT-TIMING PASS 16 checks and 36 clock targets``, shift mode the
same as func)::

   FLAT-TIMING TARGET mode=func corner=slow clock=core_clk skew=0.653 skew_limit=0.800 insertion=4.704 insertion_limit=5.100 result=met
   FLAT-TIMING NOTE func slow: clock tree core_clk: registers 48371 at 4.126 to 4.704 ns, SRAMs 17 at 4.052 to 4.364 ns, earliest u_port2/g_lane[2].u_mem_lane.u_sram.u_macro/A_CLK, latest u_port1/u_write_pack.g_au4[1].g_slot[1].old_r[2]$_DFF_PN0_/CLK
   FLAT-TIMING TARGET mode=func corner=fast clock=core_clk skew=0.294 skew_limit=0.800 insertion=2.088 insertion_limit=5.100 result=met
   FLAT-TIMING SUMMARY mode=func corner=fast check=hold wns=0.017 tns=0.000 violators=0 worst=core_clk wires=extracted

Not done in this run
====================

Neither level of run 39 was signed off, and its own checks ran by hand,
not in a ``make signoff``, when this record was written. ``doc/specification.rst`` section 10.3 still
gives the clock figures of runs 30 and 31, and the integration notes those
of run 38.
