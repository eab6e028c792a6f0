==========================================
Run 16: ECO on the routed partition, failed
==========================================

The ECO stage starts from the router's database, splits the clock nets that
exceed the fanout or slew limits, buffers the scan outputs, repairs fanout,
hold and setup against its own extraction, and routes incrementally. On the
partition of run 14 it split 55 clock nets, repaired 17 fanout violations,
inserted 607 hold buffers and resized two cells for setup.

Both attempts then stopped in detailed routing::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1555.2, 630.35)
                    end=(1554.72, 640.8), layer Metal2 on net net831

The three nets named each join a tie cell to an SRAM pin. The routed
database has no diagonal step on them, and rerouting every net whose pins
changed or moved (3,346) did not include them. A second attempt also
rerouted every wire with a diagonal step, found none, and stopped on the same
nets, so the bend appears only when the router reads the wire. The stage is
therefore kept out of the chain to the final stage, and the partition's
timing and fanout misses of run 14 stand.
