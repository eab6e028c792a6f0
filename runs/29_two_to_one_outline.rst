=================================================================
Run 29: both levels signed off, the 2:1 outline and its clock trees
=================================================================

Run 29 did three things. The build of run 28 was signed off at both levels
with the limits copied again, the RTL gained the pointer hold after a new
data flag, and the partition was built again on a 2:1 outline with a
redesigned clock tree, first with the RTL before the hold (trial ``b21``) and
then with it (the final build).

Sign-off of run 28's build
==========================

The locked limits changed before the run: the partition's cell ceiling
became 70,000 and both levels gained a die-area goal (6.35 mm2 and
29.0 mm2). Run 28's outline lies within both (6.08 and 27.60 mm2). The
partition was signed off again, then the top, alone on the machine while its
DRC ran, after its five run-28 pending rows were removed (a first start
failed only on those rows, as stale, and was stopped)::

   SIGNOFF PASS vcat_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vcat_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top is run 28's third trial (``a0b2220`` with ``cc6c363``): setup
+0.752 ns, hold +0.138 ns (shift mode, fast corner), DRC clean in 76 min,
LVS with the partition's pass, mutants 26 of 30 and 15 of 20 in control.
Excerpts are in ``excerpts/29_signoff_vcat_port.txt`` and
``excerpts/29_signoff_vcat_top.txt``.

Pointer hold after a new data flag
==================================

The bench's pointer hold case (events run) failed on the RTL of ``962ea81``
with 7 errors, and the resets run failed the same rule::

   ERROR 543.192 us: port 1 AU-4 14: pointer hold rule 3: realignment at write count 2349 reached 0 frame(s) after a new data flag sent on as valid bytes, stuff bytes then AU-AIS expected
   ERROR 579.696 us: port 1 AU-4 9: pointer hold rule 1: new data flag with pointer 21 sent 1 frame(s) after the previous one, the pointer must hold for three frames

The RTL's only hold blocked justifications. A pending delay change took
priority over it, and the read side sent a realignment it reached at once.
``9c869de`` adds the hold to the pointer generator (18 flops) and makes the
read side end the valid bytes at a realignment reached inside it. The four
runs then pass with the new bench (155 s, four at a time). The bench also
moved its two queued realignments on port 1 to AU-4 11, where the top's
surviving mutant 91 sits; applied by hand there, the mutant fails the events
run. The sign-off command's mutation run has not been repeated.

Outline and floorplan
=====================

The partition is 1,870 um wide in its core, with a 301 um feed-through
between the SRAMs of each pair. Its height is set by the die-area limit, at
0.9995 of it (891 rows, 3,367.98 um; trial ``b21`` had 890). The top's die
follows from the partitions: 7,658 x 3,766 um in the final build, 2.03:1.

At the flow's placement density of 0.60 the logic gathered in a column about
900 um wide in the middle of the partition, away from the SRAM lanes at both
sides (``29_port_density_060.png``). At 0.35 it fills the region between the
pairs (``29_port_density.png``, the final build; grey is cell density, colour
marks the write side in red, the read stage in green, the pointer generator
in yellow, the receive engine in purple, the transmit engine in blue and the
member contexts in pink).

Partition clock tree
====================

Run 28's core tree was 16 to 17 buffers deep. A register's arrival depended
most on how deep its clock gate sat, 6 to 13 buffers below the root, and the
tree builder had clustered up to four gates within 1,569 um behind one
buffer. Trials at the tree stage on run 28's placement, estimated wires, slow
corner, registers alone:

.. table::

   ==========================================  ===============  ============
   Tree                                        spread (ns)      clock cells
   ==========================================  ===============  ============
   run 28's settings                           0.720            3,714
   with -balance_levels                        0.720            3,714
   gates clustered by 8 within 100 um          0.552            3,658
   gates clustered by 2 within 50 um           0.563            3,795
   by 8 within 100 um, gates beside registers  0.539            3,651
   ==========================================  ===============  ============

A script that moved late gates and leaf buffers up the tree and delayed early
ones by buffers was tried on the last tree. Moves onto nets 300 um away
changed those nets' loads more than the arrivals it aimed at, so the spread
grew (0.54 to 0.56 ns with gates alone, to 1.5 ns with leaves as well), and
it was dropped.

Seven receive registers, the activity divider and the two reset
synchronizers of the clock monitor, sat 2.6 mm south of the ``rx_clk`` pin,
drawn there by ``rst_n``, and set the receive skew. They are now held beside
their pin during global placement, with the transmit side's twelve.

The SRAM lead script took for lane 0 the only net in reach, which gave a
0.69 ns lead, and it now takes only a net giving 0 to 0.45 ns. In the final
build lane 0 found none and kept its tree's clock, 0.34 ns after its input
registers.

Results
=======

The routed partition, measured by ``port-measure`` at the slow corner:

.. table::

   ==========================  ==========  ==========  ==========  ======
   Figure                      run 28      ``b21``     final       target
   ==========================  ==========  ==========  ==========  ======
   core skew (ns)              1.160       0.762       0.700       0.8
   core skew, fast (ns)        0.483       0.362       0.301       0.8
   core insertion (ns)         2.962       2.651       2.612       5.1
   rx skew (ns)                0.629       0.024       0.062       0.6
   tx skew (ns)                0.212       0.063       0.329       0.6
   utilization                 54.28%      52.05%      51.99%      50-52%
   die (um)                    1,639x3,712 1,880x3,372 1,880x3,376
   detailed route              120 min     41 min      46 min
   route violations            0           0           0
   ==========================  ==========  ==========  ==========  ======

The tree of the final build has 11,318 sinks. Shift-mode hold repair at the
tree stage inserted 1,782 buffers in ``b21`` and the global route stage 400
more (run 28: 2,742 hold buffers in all).

Top on the new outline
======================

A top built on ``b21``'s partition (trial ``t21``) routed, and its flow's
final report missed setup by 0.16 ns on the 2.5 ns bound from ``rst_n`` to
``u_port3/rst_n``::

   1.99   data arrival time
   2.50    2.50   max_delay
  -0.67    1.83   library setup time
  -0.16   slack (VIOLATED)

The die is 958 um wider, so the pin is that much farther from port 3, and
the partition view's setup on ``rst_n`` rose from -0.65 to +0.67 ns against
``rx_clk``: the line monitors' reset synchronizers now sit at the north
edge, 3.3 mm from the partition's ``rst_n`` pin, and the line clock reaches
them 1 ns sooner.

With 4.0 ns at the partition's pin (``034efc8``, the whole path staying
within 5 ns, see the specification's timing budgets), the final build's top
was taken again. Its first global route, with a 360 um strip, overflowed by
29 edges beside the event SRAM (21 on Metal5, 7 on Metal3)::

   Metal5         1026224        161342           15.72%             3 /  0 / 21
   [ERROR GRT-0116] Global routing finished with congestion.

Run 28's strip was 378 um. At 380 um (``84fc2b8``, die 7,658 x 3,786 um,
28.99 mm2) global route had no overflow and the flow's final report gives
setup +0.70 ns.

Sign-off of the final partition
===============================

``signoff run signoff/vcat_port.toml --record`` on the final partition
(excerpt ``excerpts/29_final_signoff_vcat_port.txt``) passes 27 checks,
among them DRC, LVS, IR drop (0.050%), the bench on gates and mutants (27 of
30, 14 of 20 in control), and fails two::

   fail slew/func/slow_1p08V_125C: 20 pins over; worst ANTENNA_238/A 3.137 ns (at most 2.507)
   fail hold/func/fast_1p32V_m40C: -0.010153 ns, u_write_pack.g_au4[0].accumulator_r[10]$_DFF_PN0_/Q to g_lane[0].u_mem_lane.u_sram.u_macro/A_DIN[10]
   fail hold/shift/fast_1p32V_m40C: -0.30849 ns, scan_in[5] to u_tx_shell.send_data[2]$_DFF_PN0_/SCD

* The 20 slow pins are nine diodes, and the loads beside them, on one scan
  enable net, put there by detailed route's antenna repair after the last
  slew repair.
* Lane 0's SRAM clock came through ten delay buffers of the tree builder's
  latency balancing, 0.34 ns after its input registers, and no net within
  300 um gave a lead, so the SRAM lead script left it.
* ``scan_in[5]`` enters at the south edge, and the first transmit chain flop
  now stands 3 mm north. Shift-mode hold was repaired only at the tree stage,
  on placement's estimate; the routed wire (339 fF behind a buf_2) arrives
  0.31 ns too soon at the fast corner.

``8884ecb`` let the SRAM lead take a net up the SRAM's own chain at any
distance (lane 0 then got a lead of 0.255 ns at the tree stage), and added a
global-route hook that repaired shift-mode hold on the global routes,
repaired antennas there with a 20% margin and repaired slew after it. The
second iteration, from the tree stage, measured 0.671 ns of core skew and
51.95% in ``port-measure``, and its sign-off (excerpt
``excerpts/29_second_iteration_vcat_port.txt``, stopped after the timing
checks) gave::

   fail slew/func/slow_1p08V_125C: 24 pins over; worst ANTENNA_234/A 3.091 ns (at most 2.507)
   fail setup/func/slow_1p08V_125C: -0.21585 ns, u_rx_engine.lane_group[0]$_DFF_PN0_/Q to u_write_pack.g_au4[7].phase_r[9]$_DFF_PN0_/D; 26 of 24197 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.38025 ns, scan_in[5] to u_tx_shell.send_data[2]$_DFF_PN0_/SCD

Lane 0's hold was mended. The hook's shift-mode repair on the global routes
did not see the ``scan_in[5]`` miss (14 buffers, worst +0.120 ns there),
detailed route still put diodes on the scan enable net (59 and 2), and the
setup loss came with the hook's repair on placement's estimate. ``b2012f9``
removes the hook and keeps the SRAM lead change. The two remaining misses
are the next work: the input path of ``scan_in[5]`` needs hold delay judged
on its routed wire, and the scan enable net needs a stronger driver or
fewer diodes.

Flat timing and the top's clock
===============================

``make flat-timing`` on the final build passes all 16 checks (excerpt
``excerpts/29_final_flat_timing.txt``): functional setup +0.699 ns, hold
+0.031 ns slow and +0.008 ns fast, recovery +1.459 ns, removal +0.248 ns,
shift hold +0.031 and +0.008 ns. Core insertion is 4.978 ns at most, within
5.1 ns. The line clocks are flat at 0.065 ns (rx) and 0.346 ns (tx) of skew.
Core skew is 3.055 ns, set by one register::

   func   slow  core_clk   registers  48319  min   1.923 ns  mean   4.667 ns  max   4.978 ns  skew   3.055 ns
   EARLY 1.923470 {g_strip\[3\].cfg_req$_DFF_PN0_} sg13g2_sdfrbpq_2

That register hangs on a clone of the root buffer of the top's register tree
(``clone_1_clock_top_root``), ahead of the tree and of its alignment delay.
It was first taken for the work of setup repair after the tree. The next earliest top cells are the
status counters' clock gates at 3.99 ns. ``83b59f5`` set every clock net
do-not-touch at the end of the top's alignment, which stopped the next top
run at its SRAM lead::

   [ERROR ODB-0372] Attempt to disconnect iterm u_event_list.u_sram.u_macro/A_CLK of dont_touch net clknet_leaf_7_clock_top_root_net14076

``b2012f9`` held the clock nets only during the repairs after the tree, and
``1fc22ea`` the cells driving them and the trunk, root and alignment buffers
too. A top trial on the second partition iteration (``t22``) still had the
clone after its tree stage, though its placement had none and the repairs
reported 807 nets and 798 cells held::

   clone_1_clock_top_root14077 sg13g2_buf_16 in net14096 out clonenet_1_clock_top_root_net14076 loads ['g_strip\\[3\\].cfg_req$_DFF_PN0_']

The holds were taken out again (``759d044``) and the trial stopped at global
route. The tree stage was then replayed by hand on t22's placement: after the
trunk and ``repair_clock_inverters`` no clone exists and the register hangs
on ``clock_top_root``'s net, and ``clock_tree_synthesis`` with the flow's
arguments makes the clone::

   CLONES after repair_clock_inverters: 0
   CLONES after clock_tree_synthesis: 1
   cfg_req CLK net after CTS clonenet_1_clock_top_root_net14076

The tree builder, which the trunk hands ``clock_top_root``'s net as a root,
leaves that one register behind a clone of the root buffer instead of in its
tree. Why that register is left out was not found in this run.

CI
==

``.ci/run`` passed in a fresh clone at ``034efc8`` with an empty HOME,
SIGNOFF_J=3 and FLOW_CORES=3, in 76 minutes beside a sign-off and two flow
runs. The mutants took 61 minutes, and the top's control mutants are now 16
of 20: mutant 91 is caught in the sign-off command's run.

Not run
=======

The final build's top sign-off (its partition fails), scan shift,
stop/restart and four-state on the final netlists, and the sign-off
command's mutation run with the new bench outside CI.
