===========================================================
Run 27: partition signed off, top rebuilt on routed views
===========================================================

The partition was taken again from its clock tree to GDS with two flow
changes, and the top was rebuilt from synthesis on the routed partition's
views. A top trial on the views of run 26 came first and decided the top's
changes. The partition's whole sign-off ran with ``--record``.

Partition
=========

Clock nets were split into groups by sorting their sinks along one axis, so
a group of two held sinks 1.4 mm apart in y, and its net had 197 ps of slew
at the typical corner. The groups now come from halving the sinks across the
wider side of their box until a group has eight sinks and spans 200 um at
most. Global route's repair now aims 20% under the load limits. A margin
given on the stage's make command line never reached ``repair_design``, so
the partition's global-route hook sets it. The first global route was
stopped for that reason and run again.

.. table::

   ==================  =========================  =========================
   Figure              Run 26                     Run 27
   ==================  =========================  =========================
   sign-off verdict    not signed off             SIGNOFF PASS
   setup, hold         +0.469 / +0.019 ns         +0.189 / +0.019 ns
   clock slew          196.7 ps at 2 pins         met
   load                3 pins over                met (worst 299.6 fF)
   mutants             27 of 30, 13 of 20         28 of 30, 14 of 20
   core skew (own)     1.197 ns                   1.160 ns (registers
                                                  alone 0.859 ns)
   rx skew (own)       0.668 ns                   0.586 ns
   utilization (own)   54.21%                     54.27%
   ==================  =========================  =========================

The first sign-off run was stopped after 29 minutes, once electrical and
clocks had passed and failed only on their stale pending rows. The rows were
removed and the run started again. It passed 28 checks::

   SIGNOFF PASS vcat_port: 28 passed; not applicable: frozen, rebuilt,
   levels, goals, faults, record

The mutants reached their limits exactly (14 of 20 in control logic).

Top
===

The trial on run 26's views showed three things. The strip overflowed by one
track in two gcells beside the event SRAM (GRT-0116), so its Metal3 and
Metal5 adjustments went to 0.30 and 0.05. Hold, macros, clocks and SDC then
passed in sign-off, and setup was +0.645 ns. Electrical still failed on 35
nets driven by a macro::

   slew/func/slow_1p08V_125C: 96 pins over; worst wire12702/A 2.07 ns
   capacitance/func/slow_1p08V_125C: u_event_list.u_sram.u_macro/A_DOUT[3]
   71.31 fF (at most 64)

``repair_design`` leaves a net alone when a macro drives it. A partition's
``cfg_rdata`` pin carries up to 241 fF of its own, and the first buffer stood
400 um away in the strip. Before global route the top now puts an
``sg13g2_buf_4`` beside every macro output whose loads lie over 50 um away
(303 buffers). At the final stage the flow still reads 1.58 ns on
``cfg_rdata[29]`` of each partition, whose own output buffer stands 1 mm
from its pin and carries 241 fF before the top's buffer. Only the
partition can mend that, by holding its outputs to the top's 1.5 ns limit.

The top's global route ended with no overflow and its detailed route with no
violation. The flow's last report gives setup +1.12 ns, hold met and 8 pins
over the slew limit.

Flat timing
===========

Flat timing of both final netlists (``make flat-timing``) now meets every
functional check. Recovery went from -0.296 to +2.162 ns once the top kept
rst_n within 2.5 ns of each partition pin. Shift-mode hold misses at the top's
register inputs::

   shift  slow  hold      wns    -0.353 ns  tns      -4.979 ns  violators     23
   Startpoint: reg_wdata[29] (input port clocked by core_clk)
   Endpoint: u_regport.request_wdata[29]$_DFFE_PN0P_

The top's tree balanced its own registers to the routed partitions' latency
with a chain of 30 delay buffers, so that register is clocked at 5.5 ns, and
the flat core insertion rose from 5.365 to 6.366 ns (skew 2.581 ns). The
top's own sign-off, which sees the partitions through their views, meets hold.
A shorter trunk to the partitions, and a top tree balanced to it, is the next
step.

In CI's sign-off stage at ``80de2bd`` the top's mutants reached 26 of 30
(met) and 13 of 20 in control logic, one short. The draw differs from run
26's, so mutant 90, which the new map read-back aims at, is caught, and a new
survivor (107, a status counter's clear taken by every index) needs a check
that clearing one counter leaves the others.

The top's whole sign-off of run 27 (``--record``) took about 78 minutes, drc
included, and ended::

   SIGNOFF FAIL vcat_top (not signed off): 23 passed; failed: macros, drc,
   lvs, slack, levels, record; open: mutants, electrical

Macros, drc, lvs, slack, levels and record failed only on pending rows that
nothing failed under any more, and those rows were removed. The top's real
misses are the 8 slew pins and the control mutants (13 of 20, the same as
in CI).

Not run
=======

The partition's ECO stage stays out of the chain. Scan shift passed on the
new netlists (26 chains, the longest of 2,833 flops), and so did the eight
stop/restart runs (transmit release still only bounded).
