=============================================
Run 26: sign-off of both levels, second pass
=============================================

The routed partition of run 24 and the routed top of run 25 (databases of
``4d0ede0``) were signed off, both modes, slow, typical and fast corners,
with extracted parasitics. The partition ran whole with ``--record``. The
top ran without drc, which ran apart and was stopped after 7 minutes at
25 GB, to keep memory for the partition's run and CI.

A first partition run found scan_in timed for setup in functional mode::

   fail setup/func/slow_1p08V_125C: -2.3195 ns, scan_in[0] to
        u_write_pack.g_au4[2].accumulator_r[5]$_DFF_PN0_/SCD; 6 of 24167 endpoints miss

The top gates each partition scan input with scan_en, so the partition's
functional constraints now hold them at 0, and the run was started again.

The table gives each check that changed since run 23.

.. table::

   =============  ===============================  ===================================
   Check          vcat_port                        vcat_top
   =============  ===============================  ===================================
   slack          pass (was -0.195 / -0.022 ns)    setup pass (was -0.720 ns); hold
                                                   -0.117 ns at one scan input
   electrical     3 pins over their load limit     355 pins over the 1.5 ns edge at the
                  (fanout and port buffers pass)   slow corner; scan_in_top[0] unbuffered
   clocks         2 pins at 196.7 ps clock slew    pass (was core port skew 0.701 ns)
                  (port skew passes)
   sdc            pass                             pass
   bench          pass, four runs                  pass
   gatesim        pass                             pass (failed from a random start)
   power, ir      pass                             pass
   macros         pass                             the partition's LEF differs from the
                                                   one the top was built with
   mutants        27 of 30, 13 of 20 control       24 of 30, 13 of 20 control
                                                   (was 20 of 30, 11 of 20)
   drc, lvs       pass                             drc not judged; lvs waits on the
                                                   partition's own pass
   =============  ===============================  ===================================

The top's slew misses come from its own limit: the flow held edges to 1.5 ns
on nominal RC, and the sign-off's slow corner, with 12% more capacitance,
reads up to 2.74 ns on the partition input nets. The next pass gives the
top's repair a slew margin of 50% and buffers a scan input whose net has no
loads; neither has been run.

The project's own checks on the same databases:

.. table::

   ===========================  ==================================================
   Check                        Result
   ===========================  ==================================================
   Flat timing (all four)       setup +0.911 ns; hold -0.093 ns slow and -0.184 ns
                                fast; recovery -0.296 ns slow (rst_n to u_port3);
                                removal +0.260 ns
   Flat insertion, core_clk     5.365 ns max, 4.652 ns mean, slow
   Scan shift, 26 chains        pass
   Stop/restart, 8 line clocks  pass; transmit release only bounded (24.7 cycles)
   Partition clock tree         core skew 1.197 ns slow, rx skew 0.668 ns
   Partition utilization        54.21% routed
   ===========================  ==================================================

The flat recovery miss is new. rst_n crosses the die from its west pin to
``u_port3/rst_n`` in 4.16 ns, where the partition's constraints leave the top
2.5 ns of the 5 ns bound; the top's constraints bound only the whole path,
which its view of the partition shows as met. Survivors of the top's mutant
run are in ``runs/excerpts/26_signoff_vcat_top.txt``.
