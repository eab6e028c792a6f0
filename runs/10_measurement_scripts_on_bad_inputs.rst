=============================================
Run 10: the measurement scripts on bad inputs
=============================================

1. Clock tree measurement
=========================

``scripts/clock_tree.tcl`` takes the arrival at every register clock pin and
every SRAM ``A_CLK`` of one corner, midway between early and late, and prints
the first and last arrival, the skew and the insertion delay of each clock.
Clock gates are nodes of the tree and are left out. It fails when a target is
missed, when a driver with a load lacks extracted parasitics, when no net is
marked as a clock net, or when a clock reaches no sink. The tree's dummy
loads and unused inputs drive nothing and are not counted.

It was run on the routed partition of run 11 with
a SPEF file that annotates one net, written by ``tests/cases/clock_tree_no_nets.py``.
The session exits with 1::

   FAIL parasitics: 62569 loaded drivers unannotated, such as cfg_addr[0]
   core_clk   slow     11066      1.795      2.697      0.901          0.8          5.1  FAIL
   FAIL core_clk at slow: skew 0.901 ns, insertion 2.697 ns
   clock tree: 2 failed

The figures in that run lack wire delay and mean nothing beyond the failure.

2. Utilization and channels
===========================

``scripts/check_floorplan.py`` now reads routed DEF files too. It takes the
pins of each net from ahead of its first attribute, so that routing points
are not read as pins, and it names every plain channel with its width. With
``--stage`` it prints its figures as ``FIGURE`` lines for the placed or the
routed database.

It was run with ``--stage routed`` on ``tests/cases/check_floorplan_bad_port.json``.
It exits with 1, and the lines for this task read::

   FAIL utilization: 60.90% of the core, target 52%
   INFO plain channel g_lane[3].u_mem_lane.u_sram.u_macro to core east: 45.00 um
   FAIL plain channels: g_lane[3].u_mem_lane.u_sram.u_macro to core east 45.0 um
   FIGURE utilization_routed_pct 60.90
   FIGURE widest_plain_channel_routed_um 45.00
   33 passed, 16 failed
