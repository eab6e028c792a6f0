====================================================
Run 01: SRAM output limit stops global placement
====================================================

1. Result
=========

The first placement of the partition, on an early netlist taken before its
RTL was complete, stopped in timing-driven global placement::

   [ERROR RSZ-0169] Max cap for driver g_lane\[3\].u_mem_lane.u_sram.u_macro/A_DOUT[9]
   of type RM_IHPSG13_1P_2048x64_c2_bm_bist is unreasonably small 0.000pF.
   Min buffer or inverter input cap is 0.001pF
   Error: global_place.tcl, 67 RSZ-0169

2. Cause
========

Every corner view of the 2048x64 and 512x64 SRAMs gives ``A_DOUT`` a
``max_capacitance`` of ``6.4e-14`` in a library whose capacitance unit is
1 pF. The resizer reads 0.064 fF and refuses the pin. The delay tables of the
same pin run to a load of 0.064 pF, so the value was meant in farads.

3. Fix
======

``flow/scripts/sram_liberty.sh`` writes run-time copies of the six SRAM views
into ``build/flow/lib`` with the limit stated as 0.064 pF, and both levels'
flow settings read those copies. The script stops if a view does not carry the
expected value, so a corrected kit cannot pass through unnoticed. The kit's
own files are unchanged, and sign-off still reads them.

The outcome is given in the following table.

.. table::

   ==================  ==========================  ===========================
   Item                Before                      After
   ==================  ==========================  ===========================
   Stage reached       global placement, stopped   detailed placement
   SRAM A_DOUT limit   0.000 pF as read            0.064 pF
   ==================  ==========================  ===========================

4. Open
=======

Sign-off judges capacitance against the kit's views. If it reports the
``A_DOUT`` pins, they need an entry under ``[[timing.macro_pin]]``.
