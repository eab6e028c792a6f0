==================================
Run 25: top rebuilt, ECO attempts
==================================

The top was rebuilt on the partition views written after the clock tree of
run 24, with setup and hold margins of 0.3 and 0.25 ns, a tree that
balances levels across clock gates, and scan ports with buffers. Three
starts were stopped at global route after reading the paths:

- The top's chains run from scan pins on the west edge to pins on the east
  edge, and a chain end moved to a plain flop 2 mm away added 7 ns of wire
  to ``scan_out_top[1]`` (setup -1.67 ns). Chain ends now stay within
  200 um, the last flop leaves through an AND with scan_en beside it, and a
  buffer stands at the pin.
- A buffer_4 drove 0.49 pF into ``u_port3/rst_n`` at a 2.3 ns edge, which
  Liberty's 2.5 ns limit allowed. The top's SDC sets 1.5 ns.
- Status counters behind clock gates arrived 0.54 ns after the mean of the
  top's registers; the chain ends stayed on them because no ungated flop
  lies within 200 um of those ends.

.. table::

   ==================  ==================  ==================
   Stage               setup WNS           hold WNS
   ==================  ==================  ==================
   clock tree          +0.33 ns            +0.25 ns
   global route        no miss             +0.07 ns, overflow 0
   final, flow's RC    +0.76 ns            1 miss; 56 pins over 1.5 ns, 2 over 300 fF
   ==================  ==================  ==================

The ECO stage (``flow.mk top-eco``) repaired 25 slew nets and 104 hold
endpoints and then stopped in detailed routing three times::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.5, 321.72)
                    end=(1.46, 322.14), layer Metal5 on net reg_rdata[2]

The net is a port net whose buffer was resized; the router's incremental
pass drew a diagonal step to the pin on the die edge. Holding the port nets
and their cells stopped hold repair on the through bus outputs (RSZ-3009),
so the hold was dropped again. The final stage reads the router's database,
and the ECO stays out of the chain. Sign-off of this top is in run 26.
