========================================================
Run 32: make signoff from a clean checkout, and the ECO
========================================================

Run 32 ran ``make signoff`` in a fresh clone of ``731bd24`` with an empty
build folder, ``FLOW_CORES=12`` and ``SIGNOFF_J=12``, and tried the ECO
stages again on copies of the final databases.

Clean checkout
==============

The run rebuilt both levels from synthesis, signed off the partition and
then the top with ``--record``, and ran every own check on the same build.
The times of its steps are given in the following table.

.. table::

   ==============  ======  ==========  ===================================
   Step            Result  Minutes     Note
   ==============  ======  ==========  ===================================
   flow-port       PASS    42          synthesis to GDS and views
   flow-top        PASS    34          synthesis to GDS
   signoff-port    PASS    56          ``SIGNOFF PASS vcat_port``
   signoff-top     PASS    87          ``SIGNOFF PASS vcat_top``
   port-check      PASS    under 1     floorplan and scan targets
   top-check       PASS    under 1     floorplan and scan targets
   four-state      PASS    1           both final netlists
   scan-shift      PASS    6           26 chains
   stop-restart    PASS    11          8 of 8 runs
   flat-timing     PASS    16          16 of 16, core skew 0.776 ns
   port-measure    PASS    2           every clock target met
   top-measure     PASS    1           every clock target met
   ==============  ======  ==========  ===================================

The whole run took 4 h 16 min (15,365 s) and ended with ``STEPS PASS 12
of 12`` (``excerpts/32_make_signoff.txt``). Each own check gave the same
figures as on the netlists of run 31.

Both final netlists came out byte for byte equal to those of runs 30 and 31
(same MD5 sums of ``6_final.v``), and the sign-off figures repeat theirs::

   SIGNOFF PASS vcat_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vcat_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with partition setup +0.496 and hold +0.003 ns, and top setup +0.718 and
hold +0.087 ns. The bench runs took 145 s in the partition's sign-off and
132 s in the top's, against the 40 s aimed at. The ECO stages are not part
of the run.

ECO stage
=========

Run 30 had left the ECO stage out of the chain to the final stage, since
setup fell from +0.88 to -0.62 ns on a copy of the partition and the cause
was not found. The stage was run again on a copy of run 30's routed
partition with the script of ``731bd24``, and reported its worst path::

   4    0.128    0.217    0.346    4.473 ^ place28945/X (sg13g2_buf_4)
   8    0.273    1.718    1.357    5.830 ^ fanout34566/X (sg13g2_buf_1)
   8    0.169    0.866    0.846    8.363 v fanout34556/X (sg13g2_buf_1)
                                  -0.823   slack (VIOLATED)

Both ``buf_1`` cells are the ECO's own fanout buffers. Its ``repair_design``
had found 21 fanout violations on the routed partition, which sign-off
passes (``place23697/X 8 (at most 8)`` at worst). The resizer counts the
partition's antenna diodes as loads. ``place23697`` drives 8 cells and 15
``sg13g2_antennanp``, and ``place28945`` drives 6 cells and 5 diodes. With
no wire estimate on a routed database (EST-0027), the resizer split those
nets with the weakest buffer, which then drove up to 0.27 pF of routed wire.

Since ``8bee532`` the ECO calls ``repair_design`` only when a slew or
capacitance violation is found, and leaves fanout as the flow built it. The
results of the ECO on copies of both final databases are given in the
following table. The figures are the ECO's own reports on the flow's
nominal extraction, not sign-off's.

.. table::

   ==================  ===============  =============  ==============  ===========
   Database            Setup before     Setup after    Hold after      DRC, antenna
   ==================  ===============  =============  ==============  ===========
   partition, 731bd24  +0.89 ns         -0.82 ns       +0.09 ns        0, 0
   partition, 8bee532  +0.89 ns         +0.90 ns       +0.08 ns        0, 0
   top, 8bee532        +0.89 ns         +0.91 ns       +0.23 ns        0, 0
   ==================  ===============  =============  ==============  ===========

Hold before the ECO read +0.00 ns on the partition and +0.06 ns on the top.
Excerpts are in ``excerpts/32_eco.txt``.

Not run
=======

Neither ECO'd database was signed off, and the ECO stages are still outside
the chain to the final stage, so the signed-off build has no ECO applied.
Putting them into ``make signoff`` changes both final databases and needs a
new sign-off of both levels.
