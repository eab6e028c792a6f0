=====================================================
Run 34: status ECO of release 1.1, fixed script
=====================================================

Run 34 makes the release 1.1 ECO again from release 1.0's routed top with
the script of ``91e4433`` and signs the result off as ``vcat_top_eco``. The
ECO stage ran in the build folder of run 33 (release 1.0's databases of run
33, ``FLOW_CORES=8``), and a ``make signoff`` from a clean checkout of the
same commit ran beside it (``FLOW_CORES=12``, ``SIGNOFF_J=12``).

Script changes since run 33
===========================

The trial of run 33 missed antenna, slew and the frozen table's swept
cells. The script was changed as follows.

* Each of the 48 status pulses that feeds a read-clear event is tapped by a
  buffer placed beside its flop, which drives the branch of up to a
  millimetre to the counters. In the trial the pulse flops' own outputs
  drove it and broke the slew limit (1.727 ns against 1.5).
* Antenna rounds (``eco_antenna_edit.py``): ``check_antennas`` judges the
  assembled database, each input pin that it names gets a diode beside it,
  placed as the edit's cells are, and its net is routed again the same way.
  The rounds stop when nothing breaks the rule, after three edits, or when
  the only pins left lie on nets at the fanout limit (a diode counts as a
  load there).
* New loads of a net over the fanout limit of 8 share one buffer. The
  read-back cone's tap had gone onto two register port address nets that
  the control decode had filled already (nine loads each). The read select
  and the port selects were split so that the event cells and a diode
  beside each far one stay under the limit, and the edit stops on any net
  over it.
* A new cell that the legalizer moves over 20 um goes back to its spot with
  fillers cleared over 24 um and two rows, then 48 um and three rows. In the
  first edit of this run three pulse taps of port 3 had moved about 300 um.
* Supply pins of new cells and fillers are tied to ``VDD`` and ``VSS``
  directly, since a database read from DEF carries no global connection
  rules.
* The placement and route-set steps moved into ``eco_place.py``, which the
  edit and the antenna rounds share.

The antenna rounds were tried on the trial database of run 33 first: the
first round put 8 diodes beside the 8 pins of the 7 nets, routed 19 nets
with no router violation, and the second round found no net over the rule.

Bounds of the frozen goals
==========================

The goals of ``signoff/vcat_top_eco.toml`` were derived from the edit's own
lines before the sign-off ran::

   eco_status_edit: 6 cells of the old read data cone swept: _22630_ _22625_ _22629_ _22628_ _22626_ _22627_
   eco_status_edit: 262 cells added, 262 nets added, 410 existing nets touched
   eco_status_edit: 131 antenna diodes beside inputs more than 200 um from their driver, none on 0 nets at the fanout limit: none
   eco_place: 779 signal nets cross a new cell on Metal1 or Metal2 and are routed again, 4 clock nets cross one and keep their wires
   eco_place: 1192 nets to route, clock nets among them: clknet_leaf_0_clock_top_root_net14082_regs

.. table::

   ==============  =====  ======================================================
   Figure          Bound  Derivation
   ==============  =====  ======================================================
   cells_added     262    the edit's logic cells; the sign-off does not count
                          antenna diodes and fillers (run 33's trial: 208 added
                          with 168 diodes)
   cells_removed   6      the old next-state cone of ``reg_rdata[0]``, each
                          named under ``except``
   cells_resized   0      the edit resizes nothing
   cells_moved     0      every other cell is locked during legalization
   nets_rerouted   1,371  the 1,192 nets that the edit frees (413 with changed
                          pins, 779 crossing a new cell), and 15% more for the
                          held nets that router violations and antenna rounds
                          add (the trial of run 33 grew by 9%)
   ==============  =====  ======================================================
