=====================================================
Run 36: release 1.2, second layout with port-eco
=====================================================

Run 36 is the second layout of release 1.2 and the first with the
partition's repair ECO (``port-eco``) in its chain and the smaller write
side of ``178a254``. ``make signoff`` started at 14:48 in a fresh clone of
``d3d17cd`` with an empty build folder (``FLOW_CORES=12``,
``SIGNOFF_J=12``, ``SIGNOFF_STEP_J=4``). It was stopped twice and started
again in the same build folder, as described below, so the figures come
from one build but not from one uninterrupted ``make signoff``.

Partition
=========

The partition flow, synthesis to views with ``port-eco``, took 2 h 22 min.
Synthesis gave 3,369,290 um2, as in the trial of ``178a254``. The flow's
hold repair on estimated wires (margin 0.04 ns) inserted 502 buffers at
the tree step and 117 at global route, against 1,982 and 511 in run 35. On
extracted wires ``port-eco`` found 334 endpoints under its 0.07 ns margin
and mended them with 7 buffers and one resize, then took up every signal
wire and routed again (22,389, 4,331 and 3,263 violations after the first
three passes, none after the sixth). ``port-measure``::

   PASS utilization: 51.80% of the core, from 50% to 52%
   core_clk   slow     11335      1.757      2.406      0.648          0.8          5.1  PASS
   rx_clk     slow       364      0.603      0.627      0.025          0.6          2.7  PASS
   tx_clk     slow       129      1.047      1.141      0.094          0.6          2.7  PASS

The routed cell area is 1,296,006 um2 against 1,326,174 in run 35. The
tree builder's latency balancing inserted 94 delay buffers on ``core_clk``
against 124, and the partition's insertion fell from 2.746 to 2.406 ns.

First partition sign-off
========================

The first ``signoff run vcat_port --record`` (excerpt
``excerpts/36_first_partition_signoff.txt``) passed hold and the SRAM
output load, which had failed in run 35, so the slack and electrical
checks failed only on their pending rows::

   fail pending/*: nothing fails under the pending row vcat_port:slack: remove the row

Its routing check failed::

   fail rules/Min_Area/Metal2: 16662 in .../routing/violations.txt
   fail rules/Min_Area/Metal3: 2181 ...
   fail rules/Min_Area/Metal4: 251 ...
   fail rules/Metal_Spacing/Metal2: 11 ...
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

``eco.tcl`` extracted the routed database's parasitics before it wrote
``5_route.odb``, and the extraction drops the router's patches. It now
writes the database first (``53f34ca``). The three pending rows that the
partition now meets (hold, electrical, utilization) were removed
(``f1e5cb5``, pulled into the clone while that sign-off ran). The run was
stopped at 18:10, after 3,512 s of its sign-off, and the clone was moved
to ``53f34ca``. Between ``d3d17cd`` and ``53f34ca`` only ``eco.tcl``, the
pending list and run records changed.

Second start
============

``make signoff`` started again at ``53f34ca`` in the same build folder. The
partition reran from ``port-eco``, whose route repeated the first run's
violation counts pass for pass. The partition's views came out byte for
byte equal to those from which the top had already been built (same MD5
sums), so the top's stages up to its final database were marked current
by hand rather than rebuilt. The stamps hash their inputs' stamps, so a
new partition run makes the top rebuild even when its views are equal. The
top's GDS was merged again with the new partition GDS, and the status ECO
and every sign-off and own check ran on this build. A stale run folder of
the stopped sign-off made the first of these starts fail at once
(``SIGNOFF ERROR: another run is using .../signoff/vcat_port``); the folder
was removed and ``make signoff`` started a third time at 19:04.

Flat timing of the first partition
==================================

Flat timing ran by hand, in functional mode, on the top's final netlist
(before the status ECO) and the first partition's netlist, which equals
the second's in every cell::

   FLAT-TIMING TARGET mode=func corner=slow clock=core_clk skew=1.231 skew_limit=0.800 insertion=5.010 insertion_limit=5.100 result=missed
   FLAT-TIMING NOTE func slow: clock tree core_clk: registers 48370 at 3.779 to 5.010 ns, SRAMs 17 at 4.115 to 4.454 ns, earliest u_through.west_stage[86]$_DFF_P_/CLK, latest u_port0/u_write_pack.g_au4[14].g_slot[1].new_r[0]$_DFF_PN0_/CLK
   FLAT-TIMING SUMMARY mode=func corner=fast check=hold wns=-0.033 tns=-0.062 violators=2 worst=core_clk wires=extracted

The insertion now meets its target, but the skew does not. The mean
clock arrivals (mean of early and late, slow corner, sign-off RC) of the
groups of sinks are given in the following table.

.. table::

   ======================== ============ ============
   Sinks                    Run 35       Run 36
   ======================== ============ ============
   partition registers      4.63 to 4.69 4.44 to 4.54
   partition SRAMs          4.29 to 4.34 4.06 to 4.16
   top registers            4.77         3.98
   through bus registers                 3.73
   status counters                       3.81
   ======================== ============ ============

The top's tree is delayed to the partitions' mean on placement estimates
(``clock_align.tcl``). On this build the estimate put the top's registers
at 4.874 ns before the alignment, against a target of 5.129 ns, so only
three buffers went in, but routed they arrive 0.5 ns ahead of the
partitions. Before the padding of ``clock_balance.tcl`` the estimated
register groups spread from 3.955 to 4.918 ns (3.192 to 3.532 in run 35),
so the tree was padded towards a group that is late only in the estimate.
The fast hold miss is a top-to-partition path
(``g_strip[2].cfg_wdata[23]`` to ``u_port2/pin_cfg_wdata[23]``) launched
by that early top clock. Run 37's trial showed that with the top's clock
nets on Metal4 and Metal5 and estimated with those layers, the top's tree
came out within 0.06 ns of its estimate, while a long trunk stage did not.

Four-state run
==============

The ``four-state`` step failed on the ECO'd netlists with 126 wrong
through bus samples and no unknown value::

   FOUR-STATE FAIL 82.348 ns: through_out is d612c76cdb8ff93069f2677696ce74007ae8, through_in two edges earlier was d612c7ecdb8ff93069f2677696ce74007ae8
   FOUR-STATE 3132.623 ns: 1254 samples checked, 126 failures

Every failure is bit 119. Its output register's clock passes 23 buffers
from the clock pin, and the clock of the register that launches its data
18, with one delay cell between them. The kit's cell models have no delay,
so the output register took the new data in the same time step, which the
static timing of the same path does not show. The run now simulates
flip-flops and latches with a 0.1 ns output delay (``1a10a6d``). By hand on
run 36's netlists it then passes (1,253 samples, none unknown), and both of
its bad cases still fail on their lines.

Top, status ECO and own checks
==============================

The top was built on the partition's views from synthesis to GDS in the
first start. Its clock alignment added 3 buffers (21 in run 35), and
``top-measure`` gives the top's own sinks 3.432 to 4.138 ns at the slow
corner, 0.706 ns of skew against 0.412 in run 31. The status ECO was made
on it in the third start: 259 cells added and the 6 cells of the old read
data cone removed, 1,216 to 1,292 nets routed in three rounds with one
router violation left against a held clock wire, then antenna rounds of
14 and 1 nets. The last net still breaks the rule, since it is at the
fanout limit and takes no diode::

   eco_antenna_edit: no diode beside place10499/A, net10550 is at the fanout limit
   eco_status.sh: antenna violations remain after three rounds, see .../eco_work/a4/antenna.rpt

The own checks on the ECO'd netlists of both levels are given in the
following table.

.. table::

   ============ ==================================================================
   Check        Result
   ============ ==================================================================
   scan shift   pass, every chain
   stop/restart 8 of 8 pass, detection within 42.1 core cycles, release 6 or 7 own
                cycles, FIFOs empty, no byte error on the other ports
   flat timing  fails: core skew 1.213 ns, fast hold -0.015 ns at two
                top-to-partition paths; core insertion 5.001 ns, line clocks, setup
                (+0.198 ns), slow hold, recovery and removal met
   four-state   failed on the zero-delay race above; passes with ``1a10a6d``
   ============ ==================================================================

A run of the top's sign-off limited to slack, electrical, clocks and
frozen, with its own output folder, ran while the partition's DRC was
still running::

   FAIL  slack        34 of 36 items passed, 68 s
           fail hold/func/fast_1p32V_m40C: -0.001458 ns (at least 0), g_strip[2].cfg_wdata[13]$_DFFE_PN0P_/Q to u_port2/cfg_wdata[13]; 1 of 6559 endpoints miss, by 0.001458 ns in all
   PASS  frozen       7 of 7 items passed, 68 s
   PASS  clocks       10 of 10 items passed, 184 s

Setup at the top is +0.540 ns. The hold miss is at a partition input that
the early top clock launches into, the same class of path as the flat hold
misses. It stands in ``signoff/pending`` (``4c7d784``).

The partition is drawn in ``36_vcat_port_layout.png`` and the ECO'd top
in ``36_vcat_top_eco_layout.png``.

Not run or not finished
=======================

The partition's second sign-off passed with ``--record`` (excerpt
``excerpts/36_signoff_vcat_port.txt``)::

   figures: ... cell_area_um2=1.296e+06 ... power_mw=47.141 period_ns=11.764 setup_slack_ns=0.19609 hold_slack_ns=0.047652 ...
   SIGNOFF PASS vcat_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its DRC took the last 70 minutes of the run's 1 h 55 min on one thread.
The ``--release`` step stopped at once, since its output folder held files
of the stopped second start::

   SIGNOFF ERROR: /var/cache/vcat-r36/signoff/release_vcat_port holds files that signoff did not write; give another --out

It was not run again, since it would not have ended within the session.
The top's whole sign-off (``signoff-top-eco``) had not ended when the
session closed. Up to 22:01 its antenna, slack and equivalence checks
were open on their pending rows, its ``rtl`` check failed on the same 13
counter bits as equivalence, and LVS, routing, frozen, clocks, electrical,
bench, gate-level bench, power and coverage passed (excerpt
``excerpts/36_signoff_vcat_top_eco_partial.txt``). Its mutants, DRC and IR
drop had not reported. The top's release run, ``make signoff``'s summary
and the hand-off views of release 1.2 were not made.

Status ECO equivalence
======================

A run of the top's sign-off limited to antenna, routing and equivalence
found the ECO'd top not equivalent to the patched synthesis::

   FAIL  equiv        5 of 6 items passed, 64 s
           fail registers: 13 of 3063 registers' next states differ from the synthesised netlist: u_status.g_port[2].g_counter[10].count[28], ... and 8 more
   FAIL  antenna      0 of 1 items passed, 61 s
           fail nets: 1 nets break an antenna rule: net10550 on Metal3 at place10499/A (ratio 201.25, at most 200.00)
   PASS  routing      6 of 6 items passed, 247 s

The same check passes on run 36's top before the ECO and on run 35's ECO'd
top. All 13 registers are bits of counter 10 of ports 2 and 3. On run 36's
top the write bit passes a hold delay cell (``hold18072``,
``sg13g2_dlygate4sd3_1``) on its way to their clear terms, and the edit's
pattern for latches (``sg13g2_dl``) also matched the delay cell, so the
cone walk stopped there: the edit moved 1 pin to the widened write and
copied no cell, against 4 and 3 on run 35's top. Latches are now matched
as ``sg13g2_dlh`` and ``sg13g2_dll`` only (``97901fa``). Run alone in its
logic-only mode on run 36's top, the mended edit moves 4 pins, copies 3
cells (the delay cell among them) and adds 262 cells, and the fan-in of
each of the 13 bits then reaches the widened write. The sign-off's
equivalence check, run alone on that logic-only database with its own
output folder, passes every item and fails only on the pending row::

   FAIL  equiv        6 of 7 items passed, 18 s
           fail pending/*: nothing fails under the pending row vcat_top_eco:equiv: remove the row

The ECO has not been placed, routed or signed off with the mended edit.
