==============================================
Run 08: partition clock tree and mode repair
==============================================

1. Result
=========

The partition was placed again from the RTL at ``9295447`` (57,128 cells,
51.56% utilization) and given its clock tree. The tree builder was run with
clusters of 8 sinks, a 60 um cluster diameter and buffers every 100 um, and
the flow's own repair was skipped. ``flow/scripts/post_cts.tcl`` then set the
SRAM clock lead and repaired the built tree. The first attempt, which read the
flow's constraints with ``test_mode`` and ``scan_en`` free, was stopped in
repair::

   [INFO RSZ-0094] Found 21106 endpoints with setup violations.
        280* | ... |   -8.464 |      -93.3 |   -25304.2 |  21106 | u_rx_fifo.storage\[48\]$_DFFE_PN0P_/RESET_B

2. Cause
========

Once the tree is built, the input budgets count from the mean register
arrival (3.67 ns on ``core_clk``). With the test pins free, ``test_mode``
arrives 7 ns after that and then drives the reset bypass and the scan enable
of every clock gate, the transmit gates among them. The 5 ns bound of the
core to transmit crossing then starts from an arrival of 10.67 ns::

   Startpoint: test_mode (input port clocked by core_clk)
   Endpoint: clone_1_u_tx_shell.u_gate.u_cell
            (rising edge-triggered flip-flop clocked by tx_clk)
                                    -9.755   slack (VIOLATED)

No repair can meet this, and neither sign-off mode times it, because each
holds both test pins by case analysis. The placement report did not show it
because it reads the functional constraints.

3. Fix
======

Each mode is now repaired against its own constraints on the built tree. The
shift constraints (test pins at 1, 40 ns period) come first and get hold
repair only, which covers the scan hops. The functional constraints follow
with setup and hold repair, and they stay loaded for routing. The shift file
holds ``rst_n`` at 1, so that case is removed before the functional file is
read.

Each SRAM clock pin is moved to the ungated ``core_clk`` tree net, within
300 um and below 8 loads, whose arrival gives the nearest lead of 0.35 ns
over the mean of the SRAM's input registers. The leads at the slow corner
with placement parasitics are given in the following table.

.. table::

   ======  ==============  ==============
   Lane    Lead as built   Lead after
   ======  ==============  ==============
   0       -0.109 ns       0.379 ns
   1       -0.030 ns       0.368 ns
   2       -0.108 ns       0.383 ns
   3       -0.205 ns       0.290 ns
   ======  ==============  ==============

Shift hold repair found 701 endpoints and inserted 557 buffers, which also
cover the SRAM input hold. Functional repair then found no setup or hold
violation. Timing after the tree, with propagated clocks, 5% derates and
placement parasitics, is given in the following table.

.. table::

   ========  ======  ===========  ===========  ==========  ==========
   Clock     Mode    Slow setup   Slow hold    Fast setup  Fast hold
   ========  ======  ===========  ===========  ==========  ==========
   core_clk  func    +0.856 ns    +0.053 ns    +2.152 ns   +0.030 ns
   rx_clk    func    +1.624 ns    +0.311 ns    +2.151 ns   +0.031 ns
   tx_clk    func    +1.618 ns    +0.460 ns    +2.148 ns   +0.075 ns
   core_clk  shift   +1.008 ns    +0.053 ns    +3.363 ns   +0.030 ns
   rx_clk    shift   +4.201 ns    +0.312 ns    +4.677 ns   +0.031 ns
   tx_clk    shift   +2.045 ns    +0.460 ns    +3.792 ns   +0.075 ns
   ========  ======  ===========  ===========  ==========  ==========

Every TNS is zero. The stage took 4 min 1 s on 8 threads.

4. Open
=======

Lane 3 leads by 0.290 ns, 10 ps short of the 0.3 ns floor, because no tree net
nearer the target lies within reach. The scan enable network itself is no
longer timed at the functional period, as in sign-off.
