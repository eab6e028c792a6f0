=====================================================
Run 38: release 1.2, third layout
=====================================================

Run 38 is the third layout of release 1.2. It carries two more mends of the
partition's read side (design review, faults F5 and F6), the top's clock
tree balanced and aligned on a global route at the kit's resistances, and
the status ECO with the mended edit of ``97901fa``. ``make signoff`` started
at 01:58 in a fresh clone of ``3b56d72`` with an empty build folder
(``FLOW_CORES=12``, ``SIGNOFF_J=12``, ``SIGNOFF_STEP_J=4``) and was not
stopped. Commits that touch only the top's clock scripts, the ECO's antenna
round, the bench, the pending list and documents were pulled into the clone
while the partition was being built, each before the first step that reads
them started: ``97cdb48``, ``765843c``, ``6dd64b5``, ``b1d3818`` and the
design review's. The partition's stages read nothing that changed.

RTL faults F5 and F6
====================

F5. ``vcat_write_pack`` marked a realignment entry open, so that a stream
stop drops it with the incomplete word, only when bytes of the word were
already packed. An entry made with the first byte of a word lies on the
word's boundary and survived the stop. W returns to that boundary, the
resumption adds its interrupted entry at the same count, and the read side,
looking at the oldest pending entry, took the stale realignment and sent the
new stream far below its delay. Every entry made in the word being written
is now open.

F6. ``vcat_pointer_gen`` took ``fill_reached = p2_fill[15] || (p2_fill >=
D)``. After a transmit restart parks ``R`` on ``W`` inside a word, a stream
stop takes ``W`` back to the word's boundary, below ``R``, and the negative
fill counted as reached, so the AU-4 jumped at once into bytes written
before the restart. A negative fill now lies below every set delay: no
jump, no decrement, an increment if the AU-4 runs, and ``AU4_FILL`` reads
0.

The reference model and the bench's source model drop an entry on the
boundary that ``W`` returns to, and the model reads a negative fill as 0.
The bench's ``restarts`` run gained two cases, which fail on the RTL of
``6241dee`` and pass on this one (cases run alone; verification plan,
section 3.9)::

   boundary_stop on 6241dee: ERROR 1821.186 us: port 1 AU-4 0: byte 34 sent across the interruption at write count 18792
   restart_stop on 6241dee:  ERROR 893.636 us: port 2 AU4_FILL_0 reads 4 with the read count ahead of the write count, 0 expected

.. table::

   ================== ========================= =========================
   Case               RTL of ``6241dee``        RTL of ``3b56d72``
   ================== ========================= =========================
   ``boundary_stop``  BENCH FAIL, 16 errors     BENCH PASS, 2.36 ms
   ``restart_stop``   BENCH FAIL, 38 errors     BENCH PASS, 1.13 ms
   ================== ========================= =========================

Top clock estimate
==================

On run 36's top, the arrivals that the tree step used were compared with
those of the routed top's extracted SPEF (nominal rules, slow corner, mean
late arrival), as given in the following table.

.. table::

   ============================================ ================ ===============
   Estimate                                     Partition pins   Top registers
   ============================================ ================ ===============
   placement, platform resistances              3.230 ns         5.156 ns
   global route, platform resistances           2.454 ns         4.232 ns
   global route, LEF sheet and via resistances  2.224 ns         3.945 ns
   extracted (routed top)                       2.363 ns         3.908 ns
   ============================================ ================ ===============

The platform's layer resistances are 1.3 to 5 times the kit's sheet
resistance over the drawn width for Metal2 to Metal5, which suits short
wires but not a tree across a 7.6 mm die. The trunk's extracted loads are
1.3 to 1.8 times the estimated ones, from coupling in the strip, so the
pins stay 0.14 ns early in the best estimate. ``clock_estimate.tcl`` now
routes the top globally in the tree step and times it at the LEF's
resistances, and the balancing and the alignment work on that estimate,
routing again after each edit. The target gains ``VCAT_ALIGN_OFFSET`` =
0.32 ns, the pins' error, the top's, and the partitions' register mean over
their view's mean latency (0.15 ns), all from run 36.

A trial on run 36's placed top balanced the register groups from 2.628 to
3.634 ns to 3.595 to 3.700 ns with 234 buffers and added 9 alignment
buffers (3 in run 36). In run 38 the tree step gave::

   [INFO FLW-0962] clock balance: round 1, register groups 2.451 to 3.268 ns (581), 142 pads
   [INFO FLW-0962] clock balance: round 3, register groups 3.173 to 3.288 ns (581), 38 pads
   [INFO FLW-0963] clock balance: 321 buffers
   [INFO FLW-0986] clock align: 15 buffers, top registers 3.247 to 4.690 ns against 4.658 ns (pins 2.355 ns, 1.983 ns in the partition, offset 0.320 ns)

On the global route of run 38's top the same estimate puts the top's
registers at 4.635 to 4.866 ns (run 36: 3.669 to 4.216 ns) and the
partitions' pins at 2.143 ns.

Partition clock experiments
===========================

Two experiments on run 36's partition looked for the cause of its clock
spread, which the flat skew counts. The tree builder run again on run 36's
placement with the clock wire estimate at the kit's resistance (0.515
ohm/um) in place of the platform's (2.486 ohm/um) spread the registers over
0.433 ns on the global route estimate, against 0.402 ns with the platform's
value, so the builder's wire estimate is not the cause. Extracted, run 36's
partition clocks its registers from 2.109 to 2.526 ns (0.416 ns) and its
four SRAMs from 1.845 to 2.015 ns, so the SRAM clock lead of 0.35 ns
(``VCAT_SRAM_LEAD``) makes most of the rest of its 0.68 ns. At the slow
corner on the signed-off parasitics the SRAM read paths have 1.46 ns of
setup slack and the SRAM inputs 5.5 ns of setup and 0.20 ns of hold, so a
smaller lead leaves the read with time; the hold it gives up at the SRAM
inputs at the fast corner (+0.003 ns in run 30) must then be repaired.

Partition
=========

The partition flow, synthesis to views with ``port-eco``, took 2 h 38 min
(01:58 to 04:36) beside the bench and clock trials. Synthesis gave
3,366,877 um2. The flow's hold repair inserted 390 buffers at the tree step
and 349 at global route, and ``port-eco`` found 273 endpoints under its
margin on extracted wires and mended them with 6 buffers. ``port-measure``::

   PASS utilization: 51.82% of the core, from 50% to 52%
   core_clk   slow     11335      1.807      2.561      0.754          0.8          5.1  PASS
   rx_clk     slow       364      0.582      0.615      0.033          0.6          2.7  PASS
   tx_clk     slow       129      1.043      1.138      0.095          0.6          2.7  PASS

The partition's clock spread rose from 0.648 ns (run 36) to 0.754 ns and
its latest sink from 2.406 to 2.561 ns, with the same flow.

Its sign-off with ``--record`` passed in 2 h 19 min beside the top's flow
and the ECO (excerpt ``excerpts/38_signoff_vcat_port.txt``)::

   PASS  bench        10 of 10 items passed, 1880 s
           note: the runs took 402 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        36 of 36 items passed, 2024 s
   PASS  mutants      2 of 2 items passed, 7888 s
   figures: ... cell_area_um2=1.2972e+06 ... power_mw=47.532 period_ns=11.764 setup_slack_ns=0.27089 hold_slack_ns=0.033332 ...
   SIGNOFF PASS vcat_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check's survivors are the six of run 36 but survivor 22, and
``runs/signoff.csv`` takes the new figures. The ``--release`` run that
followed in the same ``make signoff`` passed as well (excerpt
``excerpts/38_release_vcat_port.txt``)::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS vcat_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top
===

The top took 1 h 24 min from synthesis to GDS (04:36 to 06:00). The tree
step's hold repair inserted 3,054 buffers (3,108 in run 36) and global
route's 4. On the extracted SPEF (nominal rules, slow corner, mean late
arrival) the top's registers arrive at 4.563 to 4.932 ns (mean 4.760 ns,
estimated at 4.635 to 4.866 ns) and the partitions' clock pins at 2.295 to
2.382 ns (estimated at 2.111 to 2.171 ns). The top's own registers thus
spread over 0.369 ns, against 0.659 ns in run 36.

Status ECO
==========

The ECO step of ``make signoff`` failed at the edit::

   eco_status_edit: g_region\[0\].arrived_write had 10 loads, 1 new ones moved to eco_rdata_tap_1_out, 9 left
   eco_status_edit: net10685 had 9 loads, 1 new ones moved to eco_fanout_tap_0_out, 9 left
   ECO-EDIT FAIL nets over the fanout limit of 8: g_region\[0\].arrived_write:9 net10685:9

Both nets had eight or nine loads before the edit, so moving only the new
loads onto a shared buffer left nine. The old loads nearest the net's driver
now follow onto the buffer until the net fits (``d88b5a6``), and the
``[frozen]`` goals take the edit's figures on this top: 263 cells added (one
more fanout tap than on run 36's top), 6 removed, at most 1,359 nets
rerouted (1,182 freed and 15%). Every step that reads the ECO'd top
(``signoff-top-eco``, ``release-top-eco``, ``four-state``, ``scan-shift``,
``stop-restart``, ``flat-timing``, ``top-measure``) failed with it, and the
top's sign-off step, which only met a missing database, was stopped. The
ECO was then made again by hand in the same build (``make -f flow/flow.mk
eco-gds`` at ``d88b5a6``, 06:11 to 07:48). The route took three rounds of
1,182, 1,252 and 1,254 nets (88, 4 and 2 violations) and left two router
violations against held clock wires of two status counters. One antenna
round put 9 diodes in and routed 25 nets, after which ``check_antennas``
found no net over the rule::

   eco_assemble: 1254 of 1254 ECO nets have wires, 0 other nets changed, 0 instances moved, 199547 instances in all against 199547
   eco_antenna_edit: round a1: 9 nets break the antenna rule at 9 pins
   eco_antenna_edit: round a2: 0 nets break the antenna rule at 0 pins

Flat timing before the ECO
==========================

Flat timing ran by hand (``make flat-timing``) on the top's final netlist
before the ECO and the partition's final netlist, at sign-off RC::

   FLAT-TIMING TARGET mode=func corner=slow clock=core_clk skew=0.926 skew_limit=0.800 insertion=5.111 insertion_limit=5.100 result=missed
   FLAT-TIMING NOTE func slow: clock tree core_clk: registers 48370 at 4.459 to 5.111 ns, SRAMs 17 at 4.186 to 4.628 ns, earliest u_port2/g_lane[2].u_mem_lane.u_sram.u_macro/A_CLK, latest u_event_list.mf_count_q[9]$_DFF_PN0_/CLK
   FLAT-TIMING SUMMARY mode=func corner=fast check=hold wns=0.033 tns=0.000 violators=0 worst=core_clk wires=extracted
   FLAT-TIMING TARGET mode=func corner=fast clock=core_clk skew=0.418 skew_limit=0.800 insertion=2.292 insertion_limit=5.100 result=met

The figures are compared with run 36's in the following table.

.. table::

   ================================ ================ ================
   Figure (slow, sign-off RC)       Run 36 (ECO'd)   Run 38 (no ECO)
   ================================ ================ ================
   core skew                        1.213 ns         0.926 ns
   core insertion                   5.001 ns         5.111 ns
   earliest register                3.788 ns (top)   4.459 ns
   SRAM clock pins                  4.155 to 4.445   4.186 to 4.628
   latest sink                      5.001 (port 0)   5.111 (top)
   flat setup, slow                 +0.198 ns        +0.271 ns
   flat hold, fast                  -0.015 ns        +0.033 ns
   ================================ ================ ================

The top no longer leads: its registers now lie inside the partitions'
range, and flat hold passes. The earliest sinks are now the partitions'
SRAM clock pins, which the partition clocks 0.35 ns ahead of their input
registers by design, and the registers alone span 0.652 ns. The latest sink
is now a top register, 11 ps over the insertion target, because the
alignment to the partitions' mean took the top's latest registers to the
partitions' latest.

ECO'd top
=========

On the ECO'd top the project's own checks ran by hand in the same build.
Four-state and scan shift pass, and the stop/restart runs are given below.
Flat timing gives::

   FLAT-TIMING TARGET mode=func corner=slow clock=core_clk skew=0.977 skew_limit=0.800 insertion=5.162 insertion_limit=5.100 result=missed
   FLAT-TIMING NOTE func slow: clock tree core_clk by level: top 3063 at 4.796 to 5.162 ns, u_port0 11327 at 4.555 to 5.104 ns, u_port1 11327 at 4.505 to 5.054 ns, u_port2 11327 at 4.459 to 5.008 ns, u_port3 11327 at 4.468 to 5.017 ns
   FLAT-TIMING SUMMARY mode=func corner=fast check=hold wns=0.033 tns=0.000 violators=0 worst=core_clk wires=extracted

The ECO moved the latest sink to a status counter (5.162 ns, 51 ps later
than before the ECO), and partition 0's own registers reach 5.104 ns,
because the trunk reaches its pin 0.05 to 0.09 ns after the other
partitions' (2.382 against 2.295 to 2.337 ns extracted). A ceiling on the
top's alignment, which keeps its latest register 0.05 ns ahead of the
partitions' latest (``00b0ee6``, 14 buffers instead of 15 on run 38's placed
top), was therefore withdrawn (``d79f690``): it moves only the top and would
rebuild it. The insertion target needs partition 0's clock earlier as well,
and the skew target the SRAM clock lead smaller, both in a new layout.

The top's sign-off checks that the earlier layouts missed ran by hand
(``signoff run signoff/vcat_top_eco.toml --only
slack,equiv,rtl,antenna,frozen,electrical,goals``). Every one passes; the
goals item failed only on two figures that a run with ``--only`` does not
measure::

   PASS  equiv        6 of 6 items passed, 92 s
   PASS  electrical   19 of 19 items passed, 101 s
   PASS  slack        36 of 36 items passed, 101 s
   PASS  frozen       7 of 7 items passed, 114 s
   PASS  antenna      1 of 1 items passed, 131 s
   PASS  rtl          6 of 6 items passed, 168 s
   figures: period_ns=11.764 setup_slack_ns=0.83613 hold_slack_ns=0.17012

A second subset (``--only
routing,lvs,placement,macros,grid,ir,structure,clocks,sdc``) passed
structure, placement, grid, macros, clocks, sdc, routing and LVS; the
routing check does not find the two router violations against held clock
wires. IR drop passed too. DRC, the bench, gate-level bench, coverage,
mutants, crossings, power and the record were not run on the ECO'd top.

The top's whole sign-off and both ``--release`` runs of the top did not run
in this session. With the flow inputs of ``d88b5a6`` unchanged, a ``make
signoff`` in the same clone path and build folder finds every flow stage and
the ECO current and runs only the sign-off and the own checks.

Summary of ``make signoff``
===========================

``make signoff`` ended at 08:25 after 6 h 27 min (excerpt
``excerpts/38_make_signoff.txt``)::

   STEPS FAIL 8 of 16: flow-eco signoff-top-eco release-top-eco four-state scan-shift stop-restart flat-timing top-measure

Every failed step failed with the ECO's edit or after it. The partition's
flow, sign-off and release run, the top's flow, the unit test of the
patched counters and the floorplan checks passed in it. What ran by hand
afterwards on the ECO'd top is given above. ``make -f flow/flow.mk
eco-measure``, the ``top-measure`` step's target, then ran by hand and passed
every floorplan and clock target::

   core_clk   slow      3065      4.281      4.745      0.464          0.8          5.1  PASS

The top's own sinks spread over 0.464 ns at the slow corner, against
0.706 ns in run 36.


Second ``make signoff``
=======================

The refactor of the bench's receive stop cases (``cb96cb9``) made the
ECO's patched source copy, which holds the bench, differ from run 38's, and
so its synthesis and route stale. ``bf645bb`` restored the bench of run
38's layout, after which a check of every flow stage's stamp found all of
them current. ``make signoff`` then ran again at 12:13 in a fresh clone of
``bf645bb`` at the same path and with the same build folder
(``FLOW_CORES=12``, ``SIGNOFF_J=8``, ``SIGNOFF_STEP_J=4``), beside run
39's flow. The flow steps passed at once, and only the sign-off and the own
checks ran::

   SIGNOFF PASS vcat_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vcat_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FLAT-TIMING TARGET mode=func corner=slow clock=core_clk skew=0.977 skew_limit=0.800 insertion=5.162 insertion_limit=5.100 result=missed

The partition's record took 2 h 52 min and its release run 2 h 21 min.
Four-state, scan shift, the eight stop/restart runs, the unit test of the
status counters and the floorplan and clock measures of both levels
passed. The top's ``--record`` run passed in 3 h 31 min (15:05 to 18:36), with
DRC the last check to end::

   PASS  frozen       7 of 7 items passed, 594 s
   PASS  mutants      2 of 2 items passed, 10851 s
   PASS  drc          3 of 3 items passed, 12680 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... power_mw=210.38 period_ns=11.764 setup_slack_ns=0.83613 hold_slack_ns=0.17012 ...
   SIGNOFF PASS vcat_top_eco: 31 passed; not applicable: rebuilt, faults, record

Its ``--release`` run started at 18:36 and was stopped at 18:48 with the
whole ``make signoff``, since it could not end within the session and ran
beside run 39's status ECO, so the step summary was not printed. 14 of the
16 steps passed; flat timing failed and the top's release did not finish
(excerpts ``excerpts/38_second_signoff_vcat_port.txt``,
``38_second_release_vcat_port.txt`` and
``38_second_signoff_vcat_top_eco.txt``).
