=======================================================
Run 23: whole sign-off of both levels and own checks
=======================================================

The routed partition of run 14 and the routed top of run 15 (RTL of
``307d856``) were signed off whole, both modes, slow, typical and fast
corners, with extracted parasitics. The partition's run took 55 min and the
top's 83 min on 6 and 5 threads.

.. table::

   =============  ===============================  ===================================
   Check          vcat_port                        vcat_top
   =============  ===============================  ===================================
   drc            pass (2,380 s)                   klayout killed (exit -9)
   lvs            pass                             open, partition not signed off
   routing        pass                             pass
   antenna        pass                             pass (partition inputs unchecked)
   equiv, rtl     pass                             pass
   crossings      pass                             pass
   bench          old run names                    pass, four runs
   coverage       old run names                    pass (98.9% lines, 96.2% branches)
   mutants        old run names                    20 of 30, 11 of 20 control
   gatesim        old run names                    fails from the third random start
   setup slow     -0.195 ns                        -0.720 ns
   hold fast      -0.022 ns                        -0.142 ns
   clocks         rx port skew 0.511 ns, slew      core port skew 0.701 ns
   electrical     clock fanout, scan outputs       slew and load on strip wires
   power, ir      workload ran at core period      workload ran at core period
   =============  ===============================  ===================================

The project's own checks on the same databases:

.. table::

   ===========================  ==================================================
   Check                        Result
   ===========================  ==================================================
   Flat timing (all four)       setup +0.165 ns slow; hold -0.210 ns slow and
                                -0.256 ns fast; recovery +2.186, removal +0.234
   Scan shift, 26 chains        pass at 25 MHz; bad cases fail as expected
   Stop/restart, 8 line clocks  pass, detection within 42 core cycles, receive
                                release 7 own cycles, no byte errors elsewhere
   Partition clock tree         core skew 1.033 ns slow (SRAM lead 0.615 ns),
                                insertion 2.622 ns
   Top clock tree               core insertion 4.864 ns slow at the top's own
                                registers, skew 2.860 ns counting partition pins
   Partition utilization        53.81% routed
   ===========================  ==================================================

The transmit release within 16 own cycles cannot be seen from the pins; the
register view bounds it at 24.7 cycles, which does not prove the limit. Flat
timing's summary is in ``runs/excerpts/23_flat_timing.txt``.
