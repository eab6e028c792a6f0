=====================================================
Run 35: release 1.2, first layout from synthesis
=====================================================

Run 35 is the first layout of release 1.2. The partition's RTL of
``088e2a3`` mends the four faults of the design review's section 4 (F1 to
F4), so both levels were rebuilt from synthesis by ``make signoff`` at
``2415247`` in the main build folder, which was empty at the start
(``FLOW_CORES=8``, ``SIGNOFF_J=6``, ``SIGNOFF_STEP_J=4``, from 05:12). The
bench with the ``restarts`` run (``f0fad55``) landed while the partition
was being laid out, before its sign-off started. The partition was laid out
and signed off, the top was rebuilt on its views, and the status ECO of
release 1.1 was made again on the rebuilt top.

Partition
=========

The partition flow passed in 2 h 08 min. Synthesis gave 101,106 cells
against 99,274 for release 1.1's RTL. Its own checks passed, apart from
utilization (``make port-measure``)::

   FAIL utilization: 52.28% of the core, from 50% to 52%
   core_clk   slow     11303      2.148      2.746      0.598          0.8          5.1  PASS
   rx_clk     slow       364      0.571      0.604      0.032          0.6          2.7  PASS
   tx_clk     slow       129      1.046      1.136      0.090          0.6          2.7  PASS

The sign-off with ``--record`` failed on two items, each at one pin::

   FAIL  electrical   17 of 19 items passed, 3603 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[2].u_mem_lane.u_sram.u_macro/A_DOUT[43] 66.22 fF (at most 64)
   FAIL  slack        34 of 36 items passed, 3609 s
           fail hold/func/fast_1p32V_m40C: -0.003361 ns (at least 0), u_write_pack.g_au4[6].accumulator_r[61]$_DFF_PN0_/Q to g_lane[2].u_mem_lane.u_sram.u_macro/A_DIN[61]; 1 of 24142 endpoints miss, by 0.003361 ns in all

Equivalence, structure, crossings, grid, parasitics, corners, LVS, DRC,
routing, IR drop, power (47.7 mW), coverage, mutants, the five bench runs on
RTL and gates, and the timing of every other endpoint passed, with setup at
+0.381 ns (+0.496 in run 30). The ``--release`` run that follows the record
was stopped, since the record had failed.

The record's ``rtl`` check also failed (1,210 of 11,722 registers' next
states and ``cfg_rdata[30]`` and ``[31]`` differ from the RTL). It ran at
about 10:00, after ``178a254`` had changed ``rtl/vcat_write_pack.sv`` in the
same checkout, so it compared run 35's netlist with RTL that the netlist was
not made from. Run again alone in a checkout of ``f84ecfe``, whose RTL is
that of run 35, it passes::

   PASS  rtl          6 of 6 items passed, 329 s

Causes
======

Utilization. The routed cell area is 1,326,174 um2 against 1,306,531 in
run 30. Synthesis of the mended RTL gave 19,382 um2 more than that of
release 1.1, about 8,000 of them the new write-side logic (the two 13-bit
compares of entry count and write word for each AU-4) and 11,438 a
different buffering by ABC. Of the routed cells, 2,493 are hold buffers
(40,710 um2), and 1,569 of them end at a scan data input, which the shift
mode's hold repair fixes with the flow's margin of 0.12 ns on estimated
wires. The partition cannot grow, because its die area goal is 6.35 mm2
and it has 6.345.

Hold and capacitance. The flow's last hold and electrical repair runs at
global route, on estimated wires. The routed path into lane 2's
``A_DIN[61]`` came out 3 ps short at the sign-off's fast RC (0.88 of the
nominal capacitance), and the routed wire from lane 2's ``A_DOUT[43]`` to
its read register came out at 66.22 fF against the SRAM pin's 64 fF. The
flow's final report already showed the hold path at 0.00 ns on the nominal
extraction.

Top and status ECO
==================

The top flow passed on the partition's views. The status ECO stopped in its
edit::

   ECO-EDIT FAIL no CLK net of the register port has room under the fanout limit

On the rebuilt top every ungated leaf of the register port drives 8 sinks.
The edit now takes the nearest ungated leaf within 400 um of the register
port when none of its own has room (``e196d54``, ``92c3ca7``). A first
version of that fallback took a leaf of a status counter's gated clock and
was stopped before routing; a candidate leaf must now reach the clock port
through buffers and inverters alone. The edit then clocked the flop from a
leaf of the top's register tree with 3 sinks, and added 262 cells and
removed 6, as in release 1.1. The ECO stage was run again by hand, outside
``make signoff``, whose later steps had failed for want of the ECO's
files. It routed 1,203 to 1,314 nets in four rounds and left four router
violations against held clock wires, and two antenna rounds of 27 and 3
nets left none::

   eco_status.sh: 4 router violations against held clock wires remain, see eco_route_drc_4.rpt
   eco_antenna_edit: round a3: 0 nets break the antenna rule at 0 pins

The top's sign-off (``vcat_top_eco``) was not run on it. The own checks
ran on the ECO'd netlists of both levels, as ``make signoff`` runs them.

.. table::

   ================ ============================================================================
   Check            Result on run 35's netlists
   ================ ============================================================================
   four-state       pass, 1,253 samples, none unknown
   scan shift       pass, every chain
   stop/restart     8 of 8 pass, line reset 24.9 to 26.9 core cycles after the last edge,
                    release 6 or 7 own cycles, FIFOs empty, no byte error on the other ports
   flat timing      fails: ``core_clk`` insertion 5.192 ns at the slow corner against 5.1 at
                    sign-off RC (4.980 ns at nominal RC); skew 0.702 ns with the SRAM pins; line
                    clocks met; setup +0.381 ns, slow hold +0.031 ns, fast hold -3 ps at the
                    partition's miss
   ================ ============================================================================

Changes for the next layout
===========================

Two changes follow from the causes above, each tried on its own, and
both are in the flow and RTL of ``0172cb7``.

.. table::

   ======================================== ==================================================================
   Change                                   Result
   ======================================== ==================================================================
   Open-entry flag per AU-4 in place of the synthesis 3,369,290 um2 against 3,381,988 with the compares
   two entry-word compares (``178a254``)    (release 1.1: 3,362,607); the five bench runs pass
   Flow hold margin 0.04 ns instead of 0.12 trial from run 35's placement: 427 hold buffers at the tree step
   on estimated wires, and ``port-eco`` in  instead of 1,982 and 511 at global route as before; the ECO found
   the chain with 0.07 ns on extracted      319 endpoints under 0.07 ns on extracted wires (worst -0.13 ns) and
   wires (``0172cb7``)                      fixed them with about 500 buffers; its detailed route of every
                                            signal net had 24,263, 4,762 and 3,460 violations after its first
                                            three passes and none after the fifth (about 50 minutes on 6
                                            threads beside other runs); an antenna round of 17 nets (21
                                            diodes) was being routed when the session ended
   ======================================== ==================================================================

With about 1,000 hold buffers fewer (about 17,000 um2) and the smaller
write side, utilization should come under 52%; that is an estimate from
the trial's repair logs, not a measured figure. The flat ``core_clk``
insertion needs about 0.1 ns less at the top.

The sign-off's lines are in ``runs/excerpts/35_signoff_vcat_port.txt`` and
those of the own checks in ``runs/excerpts/35_own_checks.txt``.

Not run
=======

The release runs of both levels and the top's sign-off did not run. The
own checks ran by hand after the ECO, not as steps of the make signoff.
The clock tree and floorplan measure of the ECO'd top (``eco-measure``) did
not run: started after ``0172cb7`` had changed the partition's flow in the
same checkout, it began to rebuild the partition from synthesis in run 35's
build folder and was stopped at placement. Run 35's final partition files
are untouched, but that folder's partition stages up to placement now
belong to the flow of ``0172cb7``.
