===================================================
Run 40: release 1.2, diodes at partition and SRAM pins
===================================================

Run 40 rebuilds both levels from synthesis with the flow of ``db50889``,
in a clone at ``/work/r40`` with an empty build folder under
``/var/cache/vcat-r40`` (``FLOW_CORES=12``). The RTL and every other flow
setting are those of run 39.

Cause
=====

Run 39's ECO'd top, read with the kit's antenna deck changed so that a
driver or diode counts only from the metal layer that joins it to the
gate, breaks the rule at the buffers of eight partition scan outputs::

   macro_output_buffer_11517474/A (net port_scan_out[18]): 572 on Metal4, against 200
   macro_output_buffer_22417583/A (net port_scan_out[6]): 572 on Metal4, against 200
   macro_output_buffer_29417653/A (net port_scan_out[0]): 570 on Metal4, against 200
   macro_output_buffer_22717586/A (net port_scan_out[9]): 418 on Metal4, against 200

and four more between 413 and 572. The router's ``check_antennas`` reads a
partition only through its abstract, which holds no gates or wires. The
buffer stands 3 um outside the partition, so its net at the top is short,
but the partition's own wire to the pin reaches the scan chain's last flop
only through a higher metal, and the buffer's gate counts all of it. The
top placed diodes only on nets across a partition edge whose pins spanned
100 um or more, so these nets had none. The kit's own deck passes most of
them, since it counts a driver from Metal1 up wherever it joins.

Fix
===

``flow/scripts/boundary_antennas.tcl`` replaces the top's diode script:

* a diode beside every partition input pin and beside every top gate that
  a partition drives, with no length floor;
* a diode beside every SRAM input (partition and top), since the SRAM's own
  wire is not all in its LEF, except an input whose tie cell lies within
  20 um;
* it runs before global routing and again after the last ``repair_design``
  of the top's global route and in the partition's routed ECO, adding only
  what is missing, so that repair buffers on those nets get diodes too.

``make strict-antenna`` (``scripts/strict_antenna.py``) reads the ECO'd
top's GDS with the partitions and SRAMs inside by that changed copy of the
kit's deck, written at run time into the build folder. A ratio over the
limit by at most 10% is listed and stands. It is a step of ``make signoff``.
``make strict-antenna-cases`` shows it failing on a gate on 100 um of Metal2
with no diode and with a diode joined only through Metal3 (which the kit's
own deck passes), both at 464, and passing with the diode joined on Metal1.

As run here, the check also let a via ratio (rule Ant.d) up to 22 against
20 stand. It now lets only a metal ratio (rule Ant.b) up to 220 against 200
stand, and ``make strict-antenna-cases`` shows a gate with a metal ratio of
199.1 and a via ratio of 21.1 failing. Run 40's reading below holds no via
error, so its verdict is the same under either.

Results
=======

The diode passes placed::

   partition grt:  [INFO FLW-0965] Boundary diodes: 0 at partition inputs, 0 beside gates that partitions drive, 930 at SRAM inputs.
   partition ECO:  [INFO FLW-0965] Boundary diodes: 0 at partition inputs, 0 beside gates that partitions drive, 6 at SRAM inputs.
   top grt, first: [INFO FLW-0965] Boundary diodes: 388 at partition inputs, 416 beside gates that partitions drive, 161 at SRAM inputs.
   top grt, after: [INFO FLW-0965] Boundary diodes: 1 at partition inputs, 0 beside gates that partitions drive, 104 at SRAM inputs.

``make strict-antenna`` on the ECO'd top
(``runs/excerpts/40_strict_antenna.txt``)::

   STRICT-ANTENNA PASS build/flow/vcat_top/results/ihp-sg13g2/vcat_top/eco/6_final.gds: 28 errors at 6 gates, 0 gates over the allowance, 6 within 10% of the limit

The six gates lie inside the partition cell, at 200.0 to 201.2 on Metal3
and Metal4, at (315, 2050), (1374, 1260) and (1071, 421) um, in pairs. None
lies near a partition pin or an SRAM's pin edge, and the partition's own
``check_antennas`` passes them. The check took about 40 minutes and 5.2 GB.

The following table compares the figures with run 39's (slow corner, sign-off
RC, ECO'd top).

.. table::

   ================================== ============== ==============
   Figure                             Run 39         Run 40
   ================================== ============== ==============
   partition utilization              51.85%         51.92%
   partition's own core skew          0.576 ns       0.567 ns
   flat core skew, func               0.653 ns       0.652 ns
   flat core insertion, func          4.704 ns       4.765 ns
   flat setup, func                   +0.517 ns      +0.164 ns
   flat hold, slow and fast           +0.178, +0.017 +0.174, +0.035
   top sign-off setup, hold (timing)  not run        +0.952, +0.064
   strict antenna, gates over 220     8              0
   ================================== ============== ==============

``make flat-timing`` gives ``FLAT-TIMING PASS`` over 16 checks and 36 clock
targets (``runs/excerpts/40_top_checks.txt``). ``signoff run
signoff/vcat_top_eco.toml --only
placement,macros,grid,antenna,routing,power,ir,timing`` passes 15 checks.
The status ECO added 263 logic cells with 131 diodes, and one antenna round
6 more diodes. The whole flow, partition and top with the ECO, took 2 h 21
min (10:48 to 13:09).
On the ECO'd netlists four-state passes, scan shift passes through 26
chains and the eight stop/restart runs pass (``make four-state``, ``make
scan-shift``, ``make stop-restart``).

Sign-off of the ECO'd top
=========================

``signoff run signoff/vcat_top_eco.toml --record -j 8`` ran at ``f889ab4``
(flow inputs those of ``db50889``) from 20:42 to 22:30 on 28 December, with
the partition's record run of the same GDS (``runs/excerpts/40_signoff_vcat_port.txt``)
as its ``levels`` and LVS reference, and passed (``runs/excerpts/40_signoff_vcat_top_eco.txt``)::

   PASS  lvs          11 of 11 items passed, 2764 s
   PASS  drc          3 of 3 items passed, 5202 s
   PASS  mutants      2 of 2 items passed, 6479 s
   figures: ... power_mw=209.6 period_ns=11.764 setup_slack_ns=0.9522 hold_slack_ns=0.064187 ...
   SIGNOFF PASS vcat_top_eco: 31 passed; not applicable: rebuilt, faults, record

DRC and LVS of the ECO'd top are clean with the top's 1,070 boundary diodes,
the status ECO's 137 and the partition's 936. The longest DRC job was the kit deck's latch-up part (rules
LU.c and LU.c1, one thread, 4,048 s, 1.7 GB). The machine's memory in use
peaked at 18 GB, sampled each minute. Its figures went into
``runs/signoff.csv``. ``make strict-antenna`` with the metal-only
allowance gave the same reading on the same GDS, with no via error.

make signoff
============

``make signoff FLOW_CORES=12 SIGNOFF_J=6 SIGNOFF_STEP_J=4`` ran at
``943c666`` in ``/work/r40`` with run 40's build folder, from 22:56 to 02:52
(3 h 56 min). Every flow stage and the status ECO were current by their
stamps, so only the sign-off runs and the own checks ran. The release steps
ran beside the record steps and compared with the committed record
(``runs/excerpts/40_make_signoff.txt``)::

   SIGNOFF PASS vcat_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vcat_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vcat_top_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS vcat_top_eco: 32 passed; not applicable: rebuilt, faults
   STEPS PASS 17 of 17

The machine's memory in use peaked at 33.7 GB, sampled each minute, with
both top runs side by side. The record runs rewrote ``runs/signoff.csv``
with the committed figures.

Not done
========

* The partition gives ``SIGNOFF PASS vcat_port`` with ``--record`` (29
  checks, setup +0.164 and hold +0.039 ns, ``runs/excerpts/40_signoff_vcat_port.txt``).
  Its ``--release`` run has not run.
* An earlier run of the top's DRC and LVS
  alone, beside the partition's sign-off, failed without a design result:
  the kernel killed one of its klayout jobs for want of memory (exit -9),
  and LVS found no signed-off run of the partition's GDS yet.
* The second pass at the top added a second diode on 84 nets of the event
  SRAM's inputs, whose first diode had been legalized more than 20 um from
  its pin. They do no harm but serve nothing.
