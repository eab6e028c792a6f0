=====================================================
Run 05: first complete placement of the partition
=====================================================

1. Result
=========

The partition was placed from its RTL as it stood on 22 December (the
partition modules not yet committed, content hash ``79f3f9389254``), with the
synchronizer fix of run 04. The continuous-integration entry
(``flow/ci_place.sh``) took 9 min 34 s from synthesis to the last check on
4 threads. Every check passed::

   CHECK PASS unconstrained endpoints and unclocked registers: check_setup
   CHECK PASS legal placement: check_placement
   CHECK PASS supply pins on a supply net: 0 open
   CHECK PASS VDD grid connected: check_power_grid
   52 passed, 0 failed

Timing at placement at the slow corner (1.08 V, 125 C), with 5% OCV derates,
the stated uncertainty and ideal clocks, is given in the following table.
Each row takes every endpoint that its clock captures, crossings and reset
recovery included.

.. table::

   ==========  =============  =============  ============  ============
   Clock       Setup WNS      Setup TNS      Hold WNS      Hold TNS
   ==========  =============  =============  ============  ============
   core_clk    +1.148 ns      0              -0.378 ns     -29.97 ns
   rx_clk      +1.346 ns      0              +0.446 ns     0
   tx_clk      +1.346 ns      0              +0.355 ns     0
   ==========  =============  =============  ============  ============

Both goals (-0.59 ns on ``core_clk``, -0.64 ns on the line clocks) are met.
The size of the partition is given in the following table.

.. table::

   ============================  =====================
   Item                          Value
   ============================  =====================
   Flops (all scan)              11,549
   Cells at placement            57,010
   Cell area at placement        1,141,789 um2
   Die                           1,638.72 x 3,708.18 um
   Utilization, cells and SRAMs  51.6%
   ============================  =====================

2. Worst paths
==============

The worst ``core_clk`` path is the SRAM read. ``A_CLK`` to ``A_DOUT`` takes
9.53 ns with the derate, the read register ``g_lane[0].u_mem_lane.return_data``
sits 0.24 ns away, and 1.29 ns remain. This is the margin of the plan's
SRAM read budget, and it leaves the SRAM pins no room for more logic.

The worst crossing runs from the receive FIFO's storage
(``u_rx_fifo.storage[134]``, ``rx_clk``) through the FIFO read multiplexer and
about twenty gates of the receive engine's column counter into
``u_rx_engine.column_next[10]``, 3.48 ns against the 5 ns bound. The FIFO word
is used before any ``core_clk`` register. Registering it first would leave the
crossing with the multiplexer alone.

The hold misses, 224 endpoints with ideal clocks, are all SRAM inputs
(202 ``A_DIN`` and 22 ``A_ADDR`` pins) driven from registers beside the macro, such as
``u_write_pack.g_au4[3].accumulator_r[22]`` into lane 3. They are the Liberty
hold times of 0.4 to 1.4 ns that the plan assigns to clock lead and delay
cells after the clock tree.

3. Open
=======

The partition is 3,708 um tall at 52%, against about 2,950 um in the plan and
a die 3,350 um tall. Its flops by unit are ``u_write_pack`` 3,042,
``u_read_stage`` 2,935, ``u_pointer_gen`` 1,227, ``u_member_ctx`` 1,056,
``u_rx_engine`` 812 and ``u_poh_rewrite`` 627. Its 57,010 placed cells are
over the 36,000 of the partition's limits. Run 06 shows the top on a taller
die.

The clock tree, hold repair, routing and the fast corner were not run.
