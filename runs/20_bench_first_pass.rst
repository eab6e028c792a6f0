=====================================================
Run 20: first bench runs on the whole RTL
=====================================================

1. Result
=========

The nine bench runs were run on the whole RTL by the sign-off command
(``signoff run signoff/vcat_top.toml --only bench``), four times in a row as
causes were found and fixed. The last run, on commit ``73f1eb3``, passed::

   PASS  bench        20 of 20 items passed, 434 s
           note: the runs took 335 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_line_bytes_per_cycle=4

The progress is given in the following table.

.. table::

   ======================  ===============  =============================================
   RTL                     Runs passed      First failure
   ======================  ===============  =============================================
   ``e16d116``             0 of 9           read stage fetch assertion, 191 us
   ``73f1eb3`` less gates  0 of 9           transmit parity on a zero word, 0.7 us
   ``73f1eb3`` less bench  0 of 9           transmit parity just as the gate opens
   ``73f1eb3``             9 of 9           none
   ======================  ===============  =============================================

2. Causes and fixes
===================

The read stage served all 16 AU-4s from one fetch pipeline, one fetch a
cycle, and a write on one lane blocked the others. When many AU-4s jumped in
the same overhead, a read count near the end of a word needed its second
buffer within one or two bytes and got it too late. Each lane now has its own
fetch pipeline. The same pass made the CRC-8 and MFI-2 nibbles pass as
received until a whole packet or multiframe has been sent after a new data
flag, sent every interpreter to LOP on a frame error, and counted a gated
clock stop as a restart only while the transmit direction is enabled.

The sign-off bench starts every flop at zero. A reset derived from ``rst_n``
then starts asserted and never falls, and a simulator applies an asynchronous
reset only on an event. Flops behind a closed clock gate saw no edge and kept
zero, so receive interpreters came up in NORM with pointer 0 instead of LOP,
took a pointer of 675 as an increment in every frame, and drained their
region. Every data clock gate is now opened while its own reset is held, which
in silicon changes nothing, since those flops are held in reset anyway.

The transmit domain's gate is the software clock stop and must stay closed
while the port is disabled, so its flops keep their start values in
simulation until the gate first opens. The bench judges a port's transmit pins
from 8 line cycles after it opens that gate. The bench's allowance for status
counters 7 to 9 was one event more than the checker had seen, and is now one
for each AU-4, because the checker adds a frame's events only at its end.

3. Open
=======

The runs take 335 s in all, against the 40 s that gate-level simulation and
mutants want. The cost is Verilator evaluating the several hundred gated
clocks at every edge (about 110 to 150 us of simulated time a second). The
transmit pins are not judged before a port's gate first opens, which leaves
the reset value of ``pN_tx_par`` to the four-state Icarus run, where it
passes.
