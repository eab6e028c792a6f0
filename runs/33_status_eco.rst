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

The ECO'd top of run 33 is drawn in ``33_vcat_top_eco_layout.png``. At that
scale it is the routed top of release 1.0, since the 149 cells lie in the
strip's rows among fillers that gave way.

The partition, rebuilt with the bench of this release (free-running
``workload`` clocks and the checks aimed at the mutant survivors), gives
``SIGNOFF PASS vcat_port`` with ``--record``
(``excerpts/33_signoff_vcat_port.txt``)::

   SIGNOFF PASS vcat_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.496 and hold +0.003 ns, mutants 29 of 30 and 14 of 20, and
bench runs of 184 s. The ECO'd top was signed off as ``vcat_top_eco`` with
``--record`` while the partition's run was still going, and fails, as
given in the following table (``excerpts/33_signoff_vcat_top_eco.txt``).

.. table::

   ===========  ======  ==========================================================
   Check        Result  Figure
   ===========  ======  ==========================================================
   frozen       PASS    ports, pins, pin order, outline, placement and clock tree
                        kept; 149 cells added, 0 removed, resized or moved, 719
                        nets rerouted
   slack        PASS    36 of 36, both modes, every corner
   bench        PASS    5 runs on the patched RTL, ``clear_on_read`` included
   gatesim      PASS    every run on the patched synthesis and the ECO'd netlist
   rtl          PASS    ECO'd netlist against the patched RTL
   mutants      PASS    28 of 30 and 16 of 20; survivor 96 is a bit of the new
                        read-clear value
   equiv        FAIL    3,062 of 3,063 registers proved; ``reg_rdata[0]`` differs
   routing      FAIL    12 shorts on Metal3, 119 spacing violations on Metal2 to 4
   lvs          FAIL    the same 12 shorts; the partition's passing run was not
                        yet recorded when it ran
   antenna      FAIL    21 new nets over the ratio of 200 (up to 263.6)
   electrical   FAIL    slew of 14 pins at the slow corner, worst 2.769 ns at
                        ``eco_read_select/B`` against 1.5
   drc          ERROR   one KLayout deck killed (exit -9) with three other runs
                        on the machine, so not judged
   levels       FAIL    no run of the partition had judged its GDS yet
   ===========  ======  ==========================================================

The shorts and spacing violations lie where held nets had router patches
(RECT shapes at a wire's point, for example 0.57 um on Metal3 at
``u_status.g_port[1].g_counter[11].u_gate.enable``). The wire path iterator
that turned held wires into special wires does not return them, so the
scratch route saw no metal there. ``reg_rdata[0]`` differs because the
read-back was ORed into the old D pin with the DECODE state taken from
``state[2]``, while the patched synthesis decodes it as neither WAIT nor
DONE. The two agree in every state the register port reaches (the ``rtl``
and ``gatesim`` checks pass) but not in the other state codes, which the
equivalence check also compares. The antenna and slew misses come from the
smallest cells driving wires of up to a millimetre, since each new cell was
placed at the centre of its neighbours.

Fixes and trial
===============

The script was changed in three places: the scratch route reads the held
nets' patches from the DEF (34,865 of them), ``reg_rdata[0]`` takes a copy of
its cone from the patched synthesis (60 cells, 6 cells of the old cone
swept), and the new logic takes cells of twice the smallest drive, with an
antenna diode beside every input that is over 200 um from its driver (168).
The trial was run with the script of ``30ce3f0``, before the fanout
change of ``afd932e``, from the same release 1.0 database into a folder of
its own, with the script's settings, and gave::

   eco_status_edit: reg_rdata[0] takes a copy of the patched synthesis' cone, 60 cells
   eco_status_edit: 6 cells of the old read data cone swept
   eco_status_edit: 208 cells added, 208 nets added, 356 existing nets touched
   eco_status_edit: 168 antenna diodes beside inputs more than 200 um from their driver
   eco_scratch_route: 34865 patches read from the DEF
   eco_scratch_route: 1 violations after the detailed route
   eco_assemble: 1073 of 1073 ECO nets have wires, 0 other nets changed, 0 instances moved, 199651 instances in all against 199651

The rounds took 982, 1,060, 1,072 and 1,073 nets to 86, 13, 4 and 1
violation. The last is the same spacing against the held clock wire as
before. The trial database went through the flow's final report and GDS
steps and the sign-off command's checks named in the following table, with
the trial's files in a copy of the configuration
(``excerpts/33_trial_vcat_top_eco.txt``). The other checks were not run on
it.

.. table::

   ===========  ======  ==========================================================
   Check        Result  Figure
   ===========  ======  ==========================================================
   equiv        PASS    every register, ``reg_rdata[0]`` included
   routing      PASS    no short and no spacing violation
   slack        PASS    36 of 36
   frozen       FAIL    the six swept cells count as removed; every other item
                        passes
   antenna      FAIL    7 nets, all held nets routed again, ratio up to 360 on
                        Metal3 at cells that the edit did not add
   electrical   FAIL    slew of 10 pins, worst 1.727 ns at
                        ``eco_read_event_2_4/C`` (a status pulse with a new far
                        load); fanout 9 on two register port address flops
   lvs          PASS    11 of 11, the partition's run of run 33 recorded
   ===========  ======  ==========================================================

The fanout was fixed in the script after the trial (the uses that the cone
copy hands out now count as loads). Still to do: name the six swept cells
under the frozen table's ``except``, with the goals of the trial's figures;
tap each status pulse with a buffer beside its flop for the far event cell;
and give the rerouted held nets diodes where their new route breaks the
antenna ratio, or keep them out of the reroute.

Unchecked
=========

* No ``make signoff`` from a clean checkout was run with the ECO in its
  chain, so its time is not known, and no ``--release`` run of
  ``vcat_top_eco`` was made.
* The own checks ran on run 33's ECO'd netlists by hand with the same
  targets that ``make signoff`` calls, and gave: flat timing 16 of 16 (setup
  +0.889, hold +0.030 ns, core skew 0.776 ns slow over 48,320 registers,
  insertion 4.825 ns), scan shift through every chain, four-state, and the
  eight stop/restart runs. ``make -f flow/flow.mk eco-measure`` stopped on a
  missing floorplan setting, fixed since, and was not run again. None of
  these ran on the trial.
* The trial was checked by part of the sign-off command's checks only, and
  its own checks, DRC, IR and bench on gates were not run.
* The hand-off views of release 1.1 were not written, since no ECO'd top is
  signed off.
