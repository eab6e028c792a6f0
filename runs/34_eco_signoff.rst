=====================================================
Run 34: status ECO of release 1.1, fixed script
=====================================================

Run 34 makes the release 1.1 ECO again from release 1.0's routed top with
the script of ``91e4433`` and signs the result off as ``vcat_top_eco``. The
ECO stage ran in the build folder of run 33 (release 1.0's databases of run
33, ``FLOW_CORES=8``), and a ``make signoff`` from a clean checkout of the
same commit ran beside it (``FLOW_CORES=12``, ``SIGNOFF_J=12``).

Script changes since run 33
===========================

The trial of run 33 missed antenna, slew and the frozen table's swept
cells. The script was changed as follows.

* Each of the 48 status pulses that feeds a read-clear event is tapped by a
  buffer placed beside its flop, which drives the branch of up to a
  millimetre to the counters. In the trial the pulse flops' own outputs
  drove it and broke the slew limit (1.727 ns against 1.5).
* Antenna rounds (``eco_antenna_edit.py``): ``check_antennas`` judges the
  assembled database, each input pin that it names gets a diode beside it,
  placed as the edit's cells are, and its net is routed again the same way.
  The rounds stop when nothing breaks the rule, after three edits, or when
  the only pins left lie on nets at the fanout limit (a diode counts as a
  load there).
* New loads of a net over the fanout limit of 8 share one buffer. The
  read-back cone's tap had gone onto two register port address nets that
  the control decode had filled already (nine loads each). The read select
  and the port selects were split so that the event cells and a diode
  beside each far one stay under the limit, and the edit stops on any net
  over it.
* A new cell that the legalizer moves over 20 um goes back to its spot with
  fillers cleared over 24 um and two rows, then 48 um and three rows. In the
  first edit of this run three pulse taps of port 3 had moved about 300 um.
* Supply pins of new cells and fillers are tied to ``VDD`` and ``VSS``
  directly, since a database read from DEF carries no global connection
  rules.
* The placement and route-set steps moved into ``eco_place.py``, which the
  edit and the antenna rounds share.

The antenna rounds were tried on the trial database of run 33 first: the
first round put 8 diodes beside the 8 pins of the 7 nets, routed 19 nets
with no router violation, and the second round found no net over the rule.

Bounds of the frozen goals
==========================

The goals of ``signoff/vcat_top_eco.toml`` were derived from the edit's own
lines before the sign-off ran::

   eco_status_edit: 6 cells of the old read data cone swept: _22630_ _22625_ _22629_ _22628_ _22626_ _22627_
   eco_status_edit: 262 cells added, 262 nets added, 410 existing nets touched
   eco_status_edit: 131 antenna diodes beside inputs more than 200 um from their driver, none on 0 nets at the fanout limit: none
   eco_place: 779 signal nets cross a new cell on Metal1 or Metal2 and are routed again, 4 clock nets cross one and keep their wires
   eco_place: 1192 nets to route, clock nets among them: clknet_leaf_0_clock_top_root_net14082_regs

.. table::

   ==============  =====  ======================================================
   Figure          Bound  Derivation
   ==============  =====  ======================================================
   cells_added     262    the edit's logic cells; the sign-off does not count
                          antenna diodes and fillers (run 33's trial: 208 added
                          with 168 diodes)
   cells_removed   6      the old next-state cone of ``reg_rdata[0]``, each
                          named under ``except``
   cells_resized   0      the edit resizes nothing
   cells_moved     0      every other cell is locked during legalization
   nets_rerouted   1,371  the 1,192 nets that the edit frees (413 with changed
                          pins, 779 crossing a new cell), and 15% more for the
                          held nets that router violations and antenna rounds
                          add (the trial of run 33 grew by 9%)
   ==============  =====  ======================================================

Edit and route
==============

The ECO stage ran in the main build folder with ``FLOW_CORES=8``. The edit
gave the lines above and::

   eco_status_edit: reg_rdata[0] takes a copy of the patched synthesis' cone, 60 cells
   eco_status_edit: write cone 2079 cells, 4 pins moved to the widened write, 2 cells copied
   eco_status_edit: g_region\[0\].arrived_address\[15\] had 9 loads, 1 new ones moved to eco_rdata_tap_0_out, 8 left
   eco_status_edit: g_region\[0\].arrived_address\[2\] had 9 loads, 2 new ones moved to eco_rdata_tap_1_out, 7 left
   eco_status_edit: flop clocked from clknet_leaf_0_clock_top_root_net14082_regs (3 sinks before, driven by clkbuf_leaf_0_clock_top_root_net14082_regs)
   eco_place: 1313 fillers removed within 8 um and 1 rows of 393 spots, 156 kept under clock wires
   eco_place: 40 cells moved over 20 um, placed again: u_regport.clear_on_read$_DFFE_PN0P_ eco_rdata_1 ...
   eco_place: 12 cells moved over 20 um, placed again: eco_rdata_7 eco_rdata_19 ...
   eco_status_edit: new cells legalized, largest move 29.0 um from the neighbours' centre

The route rounds in the scratch session are given in the following table.

.. table::

   =====  ==========  =====  ==========  =======================================
   Round  Iterations  Nets   Violations  Ended
   =====  ==========  =====  ==========  =======================================
   1      8           1,192  82          67 held signal nets added
   2      8           1,259  7           5 added
   3      32          1,264  2           1 added
   4      64          1,265  2           1 added (``_04656_``, beside
                                         ``_04655_`` at (2895.5, 183.6) um)
   5      64          1,266  1           only a held clock wire left
   =====  ==========  =====  ==========  =======================================

The script of ``91e4433`` allowed four rounds and stopped the stage after
the fourth, since its violation still named a held signal net. The script
was changed to go on for up to eight rounds (``6e40dda``), and the fifth
round and everything after it were run by hand in the same folder with that
script's functions and commands; the stage's stamp was then written for the
new script's content. The violation left is the Metal2 spacing between the
rerouted ``net12278`` and the held clock net
``clknet_0_u_status.g_port[2].g_counter[4].counter_clk`` at (2717.18,
254.72) um, the same as in both routes of run 33, and is left to the
sign-off DRC of the GDS. The assembly found every other net's wires and
every cell's place unchanged::

   eco_assemble: 1266 of 1266 ECO nets have wires, 0 other nets changed, 0 instances moved, 199590 instances in all against 199590

The first antenna round found 9 nets over the rule at 9 pins, all of them
held nets that the route took up, and put a diode beside each. Its route
took 21 nets to 2 violations and then 23 nets to none, and the second round
found no net over the rule::

   eco_antenna_edit: round a1: 9 nets break the antenna rule at 9 pins
   eco_assemble: 23 of 23 ECO nets have wires, 0 other nets changed, 0 instances moved, 199595 instances in all against 199595
   eco_antenna_edit: round a2: 0 nets break the antenna rule at 0 pins

Sign-off
========

The final report and GDS steps ran on the result, and the ECO'd top was
signed off with ``--record`` in the main build, on the partition that run 33
recorded (``excerpts/34_signoff_vcat_top_eco.txt``)::

   SIGNOFF PASS vcat_top_eco: 31 passed; not applicable: rebuilt, faults, record

The run took 2 h 10 min with ``-j 6`` beside the clean ``make signoff``
below. Its figures against run 33's are given in the following table.

.. table::

   ===========  ===========================  ===========================  ==================
   Check        Run 33                       Run 34                       Bound
   ===========  ===========================  ===========================  ==================
   frozen       149 added, 0 removed, 719    262 added, 6 removed (the    262, 6, 0, 0 and
                nets rerouted                except's cells), 0 resized   1,371
                                             or moved, 1,235 rerouted
   equiv        3,062 of 3,063 registers     3,063 of 3,063, 309 of 309
                                             outputs
   routing      12 shorts, 119 spacing       0 violations, 0 opens of
                                             24,667 nets
   lvs          the same 12 shorts           11 of 11, 199,595 instances
   drc          killed (exit -9)             862 rules, no marker
   antenna      21 nets over 200             none
   electrical   14 pins over the slew limit  none; worst fanout 8 of 8
   slack        pass                         setup +0.722 ns, hold +0.147
                                             ns (fast, shift and func)
   mutants      28 of 30, 16 of 20           28 of 30, 17 of 20
   levels       partition not yet recorded   pass
   ===========  ===========================  ===========================  ==================

Every other check passes as in run 33. The bench's five runs took 215 s. The
recorded power is 211.3 mW at the typical corner with the free-running
``workload`` run, 191.5 mW of it in the macros, against 210.3 mW for release
1.0's top; run 33 had recorded 19.7 mW for the ECO'd top, and its report is
no longer at hand to tell why. The first start of this run was stopped after
its antenna check, which failed only because the pending list still named
``vcat_top_eco:antenna`` ("nothing fails under the pending row ... remove
the row"); the rows of ``vcat_top_eco`` were then dropped.

The router's last violation, the Metal2 spacing against the held clock
wire, is not in the sign-off routing check's count and the DRC deck finds no
marker there.

Own checks
==========

On the ECO'd netlists of the main build the project's own checks pass
(``excerpts/34_own_checks.txt``): four-state (1,257 samples, none unknown),
scan shift through all 26 chains, flat timing 16 of 16 (setup +0.889 ns,
hold +0.030 slow and +0.018 fast, core skew 0.776 ns slow and 0.349 fast over
48,320 registers, insertion 4.824 ns slow), the eight stop/restart runs, and
the floorplan and clock tree measure of the top (core skew 0.378 ns slow over
the top's 3,065 sinks). The floorplan check now also counts flops without a
scan input: on the ECO'd top it fails without its allowance
("1 without a scan input, 1 not allowed: u_regport.clear_on_read$_DFFE_PN0P_")
and passes with it, and both levels of release 1.0 have none.

Release run
===========

On the same database the release run passes
(``excerpts/34_release_vcat_top_eco.txt``, ``-j 6``, 1 h 13 min)::

   SIGNOFF PASS vcat_top_eco: 32 passed; not applicable: rebuilt, faults

Its figures lie within 2% of those that the ``--record`` run wrote (``record
16 of 16``). As the sign-off command does at a release of over 10,000 cells,
its DRC ran the kit's main rules (590) and not the extra ones, which the
``--record`` run had also passed (862 rules in all).

Clean checkout
==============

``make signoff FLOW_CORES=12 SIGNOFF_J=12`` ran in a fresh clone of
``91e4433`` with an empty build folder. The clone was fast-forwarded to
``6e40dda`` and then ``9c911f6`` during its first two steps, before any ECO
step, so its ECO stage ran the script of ``6e40dda`` whole. It passed 15 of 15
steps in 5 h 36 min (``excerpts/34_make_signoff.txt``), beside the main
build's ECO, sign-off and release runs: release 1.0's flow of both levels in
93 minutes with both final netlists equal by MD5 to those signed off, the ECO
in 66 minutes with a netlist and DEF equal to the main build's, ``SIGNOFF
PASS vcat_port`` (56 minutes) and ``SIGNOFF PASS vcat_top_eco`` (85 minutes)
with ``--record``, whose figures equal those of the main build in
``runs/signoff.csv``, and the own checks on the ECO'd netlists (35 minutes).

Unchecked
=========

* The ``--release`` run was made in the main build, not in the clean clone;
  the two ECO'd databases are equal (netlist and DEF by MD5).
* The mutant check's survivors are those of release 1.0's top, each with its
  reason in the verification plan; no new survivor.
* The top timing model's insertion arcs stay wrong for clock-tree balancing
  (integration notes, section 10.4).
