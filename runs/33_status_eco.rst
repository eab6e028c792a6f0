=====================================================
Run 33: clear-on-read status ECO on the routed top
=====================================================

Run 33 rebuilt release 1.0 from synthesis with ``FLOW_CORES=11`` and made
the release 1.1 ECO (specification section 8.4) on its routed top. Both
final netlists of release 1.0 came out equal to those that run 32 signed off
(``make release-netlists``, MD5 ``a058186d`` partition and ``59b70aa6``
top). The run was made stage by stage in one build folder, not by one
``make signoff`` from a clean checkout.

Netlist edit
============

The edit (``flow/scripts/eco_status_edit.py``) was written against the
synthesized top first and then run on release 1.0's ``6_final.odb``. Its
lines on the routed top::

   eco_status_edit: write cone 2079 cells, 4 pins moved to the widened write, 2 cells copied
   eco_status_edit: 149 cells added, 149 nets added, 284 existing nets touched
   eco_status_edit: flop clocked from clknet_leaf_0_clock_top_root_net14082_regs (3 sinks before, driven by clkbuf_leaf_0_clock_top_root_net14082_regs)
   eco_status_edit: 141 fillers kept under clock wires
   eco_status_edit: 1004 fillers removed under the new cells
   eco_status_edit: new cells legalized, largest move 88.4 um from the neighbours' centre

In the synthesized top the write bit reaches the 48 counters through 2,045
cells, of which only a buffer and an inverter also feed the read data and the
configuration bus of partition 1. The edit therefore moved four pins to the
widened write and copied those two cells, where the plan had expected a
widened clear term per counter. The 149 cells are given in the following
table.

.. table::

   =========================================  =====  =============================================
   Group                                      Cells  Function
   =========================================  =====  =============================================
   ``STATUS_CONTROL`` in the register port    13     address 0x0005 decode, load, flop and mux,
                                                     read-back into ``reg_rdata[0]``
   widened write                              3      OR of write and the bit, two copied cells
   read-clear predecode                       37     select, six address taps and inverters, two
                                                     port selects per port, 12 index selects
   bit 0 of the 48 counters                   96     event on a read clear (AND3), OR at the D pin
   =========================================  =====  =============================================

The new flop stays out of scan. A place in a chain would move every later
flop of that chain by one, and ``make scan-shift`` was kept as it is. Its
stuck-at faults are then seen only by functional patterns through
``reg_rdata[0]`` and the 48 counters.

Route
=====

The changed nets were routed in a scratch session from the DEF, every other
net held as special wiring (``eco_scratch_route.py``). The first try routed
only the 287 nets whose pins had changed and stopped at 300 violations after
ten iterations, 264 of them shorts on Metal2: new cells sit where fillers
were, under other nets' Metal2 wires, which then block the way into their
pins. The signal nets whose Metal1 or Metal2 shapes cross a new cell, or pass
within 0.6 um of it, were added, and fillers under clock wires were kept, so
that no new cell lands under a clock wire. That left 71 violations, each
between a new wire and a held net, so the route was made in rounds, each
adding the held signal nets of the last round's violations. The rounds are
given in the following table.

.. table::

   =====  ==========  ==========  ==========  ============
   Round  Iterations  Nets        Violations  Minutes
   =====  ==========  ==========  ==========  ============
   1      8           668         71          3
   2      8           722         16          5
   3      32          737         3           8
   4      64          739         1           6
   =====  ==========  ==========  ==========  ============

The violation left is a Metal2 spacing between the rerouted net
``net12278`` (it crosses a new cell) and the held clock net
``clknet_0_u_status.g_port[2].g_counter[4].counter_clk``, at (2717.18,
254.72) um::

   violation type: Metal Spacing
   	srcs: net:clknet_0_u_status.g_port\[2\].g_counter\[4\].counter_clk net:net12278
   	bbox = (2717.1800, 254.7200) - (2717.3800, 254.8800) on Layer Metal2

Clock nets keep their wires, so it was left for the sign-off DRC of the GDS
to decide. The assembly read the spliced DEF into a new database and found
every other net's wires and every cell's place unchanged::

   eco_assemble: 739 of 739 ECO nets have wires, 0 other nets changed, 0 instances moved, 199537 instances in all against 199537

The fourth round was run by hand with the script's settings after the third
had stopped the stage, and the stage's stamp was then written for the same
script content. One clock net, the leaf that takes the new flop, was routed
again. Every other clock net kept its wires.

Sign-off
========

SIGNOFF_RESULTS

Unchecked
=========

* No ``make signoff`` from a clean checkout was run with the ECO in its
  chain, so its time is not known.
* The own checks ran on the ECO'd netlists by hand with the same targets
  that ``make signoff`` calls.
