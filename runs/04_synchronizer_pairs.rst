=====================================================
Run 04: synchronizer stages placed 1.3 mm apart
=====================================================

1. Result
=========

The first placement of the partition's own RTL stopped in the scan stitching
step, which runs after global placement::

   [ERROR FLW-0921] Synchronizer stage u_clock_monitor.u_transmit_sync.stage1\[0\]$_DFF_PN0_
   does not drive one second stage.
   Error: global_place.tcl, 78 FLW-0921

2. Cause
========

Global placement pulled the first stage toward its source in the transmit
domain and the second stage toward the clock monitor's logic. The two flops of
``u_clock_monitor.u_transmit_sync`` stood 1,311 um apart, and timing-driven
placement had put a buffer (``place27763``, ``sg13g2_buf_2``) between them.
The stitcher expected the first stage to drive the second stage's D alone, so
it stopped. The distance and the buffer also take time from the first stage's
resolution, which the synchronizer exists to give.

3. Fix
======

``flow/scripts/synchronizers.tcl`` runs after global placement, ahead of the
stitching. It removes any buffer between the two stages and moves each first
stage beside its second stage, and detailed placement legalizes both. The
stitcher also follows buffers from a first stage, so that a buffer added later
cannot stop it. On the next placement the step moved 28 first stages and
removed one buffer, and after detailed placement no pair stood more than
21 um apart. The outcome is given in the following table.

.. table::

   ======================================  ================  ==================
   Item                                    Before            After
   ======================================  ================  ==================
   ``u_transmit_sync`` stage distance      1,311 um          11 um
   Widest pair after detailed placement    not measured      21 um
   Buffers between synchronizer stages     1                 0
   Stage reached                           global placement  detailed placement
   ======================================  ================  ==================

4. Open
=======

The flow has no check yet that the two stages stay adjacent through later
steps, the clock tree's repair in particular.
