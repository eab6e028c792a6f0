=====================================================
Run 02: cells added in placement had open supplies
=====================================================

1. Result
=========

The placement check of the partition, run on the same early netlist as
run 01, failed on supplies while the grid itself was whole::

   CHECK FAIL supply pins on a supply net: 5758 open
   CHECK PASS VDD grid connected: check_power_grid
   CHECK PASS VSS grid connected: check_power_grid

2. Cause
========

The supply pins are joined to ``VDD`` and ``VSS`` when the power grid is
built. Port buffers, timing-driven placement buffers and repair buffers arrive
after that step, and the flow saved them with their ``VDD`` and ``VSS`` pins
on no net (2,879 cells).

3. Fix
======

``flow/scripts/global_connect.tcl`` runs after detailed placement at both
levels (``POST_DETAIL_PLACE_TCL``). The outcome is given in the following
table.

.. table::

   ===========================  ======  =====
   Item                         Before  After
   ===========================  ======  =====
   Supply pins on no net        5,758   0
   ``check_power_grid`` VDD     pass    pass
   ``check_power_grid`` VSS     pass    pass
   ===========================  ======  =====
