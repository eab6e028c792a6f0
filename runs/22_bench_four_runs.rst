=================================
Run 22: bench cut to four runs
=================================

1. Cause
========

Nine runs took 362 s of simulation for 18.7 ms of simulated time, plus about
six minutes of compilation. A profile showed over 90% of the time in the
design's evaluation at each time step, whether traffic ran or not, so only
fewer time steps and fewer simulated milliseconds could help.

2. Change
=========

Outside the ``registers`` run, each line clock edge now falls on a core clock
edge, keeping the average period, the 100 ppm offsets and the drift. The
``registers`` run keeps exact periods for all nine clocks. The nine runs were
merged into four, each keeping the findings its parts covered, and the waits
after a reset now require the checker to have framed again.

.. table::

   ==========  ==========  =========
   Run         Simulated   Seconds
   ==========  ==========  =========
   workload    1.66 ms     18.5
   registers   0.69 ms     12.2
   events      3.58 ms     43.4
   resets      2.86 ms     35.6
   Total       8.79 ms     109.7
   ==========  ==========  =========

3. Result
=========

All four runs pass on the RTL of ``307d856`` with
``FIGURE line_bytes_per_cycle 4.000``. Coverage over the four runs is 98.9% of
lines and 96.2% of branches, with no exclusion. The total of 110 s still
misses the 40 s that gate-level and mutant runs want, and the ``events`` run
alone takes 43 s. A first mutant run, stopped after 60 minutes, had caught 20
of 33 drawn mutants over all modules and 11 of 21 in control logic, short of
both bars; survivors have no targeted test yet.
