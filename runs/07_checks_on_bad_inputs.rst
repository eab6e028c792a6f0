==================================
Run 07: the checks on bad inputs
==================================

1. Floorplan check
==================

``tests/cases/check_floorplan_bad_port.json`` holds the figures of a partition
that misses its targets on purpose. It is 60.9% full, lane 2 stands R0 at the
south edge, lane 3 sits 12 um above the south edge and 45 um from the east
edge, one cell lies 1.4 um from an SRAM, ``tx_data[0]`` is on the south edge,
two ``rx_data`` bits are swapped, ``VSS`` has TopMetal2 pins, the routing
layers end at TopMetal1, and the scan chains number five, one of them mixes
``core_clk`` and ``rx_clk`` and one ends on a synchronizer's first stage. The
check exits with 1 and names each miss::

   FAIL utilization: 60.90% of the core, target 52%
   FAIL plain channels: g_lane[3].u_mem_lane.u_sram.u_macro to core east 45.0 um
   FAIL lane 2 orientation: R0, pins facing south
   FAIL pin sides: tx_data[0] on south
   FAIL bus pin order: rx_data
   FAIL chain 2 domain: core_clk, rx_clk
   FAIL chain 3 end: ends on u_rx_write_sync.stage1[2]$_DFF_PN0_
   33 passed, 16 failed

2. Constraint and placement checks
==================================

``flow/scripts/ci_checks.tcl`` was run on the partition's global placement
database of run 05 with a copy of ``constraints/vcat_port_func.sdc`` in which
``tx_fsync`` was misspelt and the transmit bus lost its output delays. The
session exits with 1, and ``flow/ci_place.sh`` also fails on the
``not found`` lines::

   [WARNING STA-0366] port 'tx_frame_sync' not found.
   Warning: There is 1 input port missing set_input_delay.
   Warning: There are 33 output ports missing set_output_delay.
   CHECK FAIL unconstrained endpoints and unclocked registers: check_setup
   CHECK FAIL legal placement: DPL-0033
   CHECK FAIL supply pins on a supply net: 18766 open
   CHECK FAIL VDD grid connected: PSM-0069

The last three come from the database itself, which is taken before
legalization and before the supplies of the placement buffers are joined. The
same checks pass on the detailed placement, as run 05 shows.
