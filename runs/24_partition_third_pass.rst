=================================================
Run 24: partition rebuilt with repairs ahead of routing
=================================================

The partition was rebuilt from synthesis on the RTL of ``962ea81``, which
opens the transmit clock gate while its reset is held (a gate-level fault
from a random start, see run 26). The repairs that the failed ECO of run 16
was to make now run before routing:

- clock nets over a fanout of 8, or with a pin slower than 0.18 ns on
  estimated wires, are split after the tree (118 nets, 238 buffers);
- every scan output gets a buffer, and no chain ends on a synchronizer
  stage or on a flop behind another number of clock gates than most of its
  chain;
- hold from the pin edge is written against the mean arrival, so that the
  constraints check reads the input budgets right;
- setup and hold margins of 0.2 and 0.12 ns.

The first clock tree run ended at -2.40 ns of hold. The pin-edge hold was
taken against the slow corner's mean insertion, which asked the fast corner
for 1.5 ns more delay on scan_in than it needs, and setup repair at the
functional period then stripped those buffers again::

   repair_timing ... (functional)
      0* |  0 | ... |  -6.835 | ... | u_write_pack.g_au4[15].accumulator_r[14]$_DFF_PN0_/SCD
   worst slack min -2.40

The fast corner's mean is now taken, and the flow leaves setup from the
scan inputs to the shift constraints. Sign-off then still timed scan_in to
the first scan flop for setup in functional mode (-2.32 ns), so functional
mode holds the partition's scan inputs at 0, as the top's scan_en gates do.

.. table::

   ====================  =============  ===============
   Stage                 run 14         run 24
   ====================  =============  ===============
   tree, setup / hold    n/a            +0.85 / +0.11 ns
   global route          overflow 0     overflow 0, no setup miss at 0.2 ns margin
   detailed route        81 min         about 95 min, 0 violations after 5 antenna rounds
   flow's final slack    n/a            +0.91 ns setup, 0 hold misses
   routed utilization    53.81%         54.21%
   core skew, slow       1.033 ns       1.197 ns
   rx skew, slow         0.534 ns       0.668 ns
   ====================  =============  ===============

The routed partition's stamps were renewed by hand after edits that do not
change what the flow reads (the top's scan settings, which the partition
does not set, and functional-mode case analysis that the flow's free test
pins skip). Skew and utilization come from ``make -f flow/flow.mk
port-measure``; its two misses stand in the pending list.
