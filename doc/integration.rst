==========================================
Waterline-VCAT integration
==========================================

1 Design
========

``vcat_top`` is a hard macro of 7,658 x 3,786 um (28.99 mm2) in IHP SG13G2.
It holds four copies of the hardened partition ``vcat_port`` (``u_port0`` to
``u_port3``, 1,879.68 x 3,375.54 um each) in a row along the north edge, and
a strip 380 um tall along the south edge with the register port, the
status counters, the event list and the through bus. It contains 17 SRAMs and
runs from one supply pair (``VDD``, ``VSS``) at 1.2 V, with the core at
85 MHz.

These notes describe the final build: the partition of ``ecc7aaf`` (run
30) and the top of ``053a449`` on it (run 31), each signed off by a whole
sign-off run with ``--record`` and by a release run. The views of section 10
come from that build (``make handoff-views HANDOFF_RUN=31``).

2 Pins
======

The pins are placed by the flow's floorplan generator and are listed by
interface in the following table. ``N`` is the port number, 0 to 3. Input
and output delays count from the mean clock arrival at the registers of
their clock. The constraints assume an ``sg13g2_buf_4`` driving every input
and 30 fF on every output, and hold every edge inside the top to 1.5 ns.

====================== ======================== ===== ===== =========================== ================== ===========================
Interface              Pins                     Dir   Side  Layer                       Clock              Budget, ``func`` (ns)
====================== ======================== ===== ===== =========================== ================== ===========================
Core clock             ``core_clk``             in    west  Metal5                                         period 11.764
Reset                  ``rst_n``                in    west  Metal5                      asynchronous       5.0 to first register
Register port          ``reg_req``, ``reg_we``, in    west  Metal5                      asynchronous       5.0 to first register,
                       ``reg_addr[15:0]``,                                                                 no hold check
                       ``reg_wdata[31:0]``
Register port          ``reg_ack``,             out   west  Metal5                      asynchronous       5.0 from last register,
                       ``reg_rdata[31:0]``                                                                 no hold check
Through bus            ``through_in[143:0]``    in    west  Metal5                      ``core_clk``       input 5.9
Through bus            ``through_out[143:0]``   out   east  Metal3                      ``core_clk``       output 5.9
Line clocks            ``rx_clk_N``             in    north Metal2                                         period 12.858
Line clocks            ``tx_clk_N``             in    north Metal4                                         period 12.858
Receive port N         ``pN_rx_data[31:0]``     in    north Metal2 and Metal4 in turn   ``rx_clk_N``       input 5.8
Receive port N         ``pN_rx_sof``            in    north Metal2                      ``rx_clk_N``       input 5.8
Receive port N         ``pN_rx_par``            in    north Metal4                      ``rx_clk_N``       input 5.8
Transmit port N        ``pN_tx_data[31:0]``     out   north Metal2 and Metal4 in turn   ``tx_clk_N``       output 5.1
Transmit port N        ``pN_tx_par``            out   north Metal4                      ``tx_clk_N``       output 5.1
Transmit port N        ``pN_tx_fsync``          in    north Metal2                      ``tx_clk_N``       input 5.8
Test                   ``test_mode``,           in    west  Metal5                                         held at 0
                       ``scan_en``
Scan                   ``scan_in_top[1:0]``,    in    west  Metal5                      section 5          input 5.9
                       ``scan_in_pN[5:0]``
Scan                   ``scan_out_top[1:0]``,   out   east  Metal3                      section 5          output 5.9
                       ``scan_out_pN[5:0]``
Supply                 ``VDD``, ``VSS``         inout both  TopMetal2                                      section 7
====================== ======================== ===== ===== =========================== ================== ===========================

In ``shift`` mode every signal pin other than ``rst_n``, ``test_mode`` and
``scan_en`` has 16 ns (40% of the 40 ns period) as input or output delay on
the clock of its registers. ``rst_n`` is timed 5.0 ns from the pin to each
first register, of which 4.0 ns reach the partitions' ``rst_n`` pins as the
partition's view counts them.

The west pins lie between y = 39 and 363 um and the east pins between
y = 23 and 378 um, beside the strip. Each port's 70 north pins stand within
282 um of each other, straight above the partition pins that they feed, from
x = 824 um for port 0, 2,733 um for port 1, 4,643 um for port 2 and
6,552 um for port 3. Every signal pin is 1 um deep and as wide as its layer's
minimum wire. The line interface, the handshake of the register port and the
address map are given in the Waterline-VCAT interface description, sections 2
and 3.

3 Clocks
========

The design has nine mutually asynchronous clocks, and none is divided or
generated inside it. The following table gives each clock's source and its
insertion and skew over the flat design, both levels together, at the
sign-off RC corners, from ``make flat-timing`` on the final netlists of run
40 (the layout of release 1.2 with the boundary diodes, the top after its
status ECO), as run in ``make signoff`` at ``943c666``.

============ ============ ============== ========================== =========== =========== ====================
Clock        Source pin   Period (ns)    Insertion, slow (ns)       Skew, slow  Skew, fast  Target (ns)
                          func / shift   least / mean / most        (ns)        (ns)
============ ============ ============== ========================== =========== =========== ====================
core_clk     west         11.764 / 40    4.113 / 4.507 / 4.765      0.652       0.299       insertion 5.1, skew 0.8
rx_clk_N     north        12.858 / 40    0.639 / 0.657 / 0.677      0.038       0.020       insertion 2.7, skew 0.6
tx_clk_N     north        12.858 / 40    1.123 / 1.158 / 1.219      0.096       0.042       insertion 2.7, skew 0.6
============ ============ ============== ========================== =========== =========== ====================

The sinks of a clock are the clock pins of its registers and SRAMs, as in
``port-measure`` and ``top-measure``, so ``core_clk`` has 48,371 register
and 17 SRAM clock pins (48,388 sinks). Skew is the latest arrival at these pins less the
earliest, and insertion is the latest. Both are late arrivals with the
constraints' 5% derate, so they run about 5% above the per-level measure,
which takes the mean of early and late. The SPEFs are extracted with the
nominal rules, and the check reads copies with the capacitance scaled by
1.12 at the slow corner and 0.88 at the fast one, as sign-off does (section
10.3), and the slack of the same sessions is timed with it. A clock over
either target in any mode or corner fails the check.

Every clock meets both targets in both modes at both corners; ``core_clk``
has 0.148 ns of skew and 0.335 ns of insertion to spare at the slow corner.
In run 38 it missed both (0.977 and 5.162 ns): each partition clocked its
SRAM pins 0.35 ns ahead of their input registers, which made them the
earliest sinks, and a status counter at the top was the latest. Runs 39 and
40 lead the SRAM pins by 0.15 ns, route the top's trunk at double width and
spacing, and align the top's tree to the partitions' pins with offsets for
the global route estimate's errors. The top's tree is timed on
a global route of the top at the kit's sheet and via resistances while it
is balanced and aligned.

The clock uncertainty in the constraints is 0.35 ns (setup) and 0.05 ns
(hold) on ``core_clk`` and 0.40 ns and 0.05 ns on the line clocks. The
partition's own tree gives 0.567 ns at the slow corner, with the SRAM
clock pins that lead by design, in ``port-measure`` of run 40 (0.754 ns in
run 38), and the top's own sinks spread over 0.371 ns in ``eco-measure``
of run 40 (0.464 ns in run 38). Port skew at the top
is 0.180 ns at the slow corner (sign-off, run 31).

``core_clk`` enters on the west edge. An H-tree of ``sg13g2_buf_16`` along the
top of the strip drives the four partitions' clock pins with equal wire and
stages. The top's own
registers and the event SRAM hang from a separate root buffer, whose early
branches are padded with buffers to its latest, and which is delayed so
that they arrive, on average, with the partitions' registers, with the
top's latest register kept ahead of the partitions' latest. Each line clock
enters on the north edge above its partition and clocks only that partition.
``tx_clk_N`` passes a clock gate inside the partition. Software opens and
closes it, and it switches only while the clock is low.

4 Modes
=======

Two modes are timed, and the test pins select them as in the following
table. No capture mode is constrained or simulated, so the scan chains are
verified for shift only.

======== =============== ============= ========= ============================================
Mode     ``test_mode``   ``scan_en``   ``rst_n`` Clocks
======== =============== ============= ========= ============================================
func     0               0             as used   ``core_clk`` 85 MHz, line clocks 77.76 MHz
shift    1               1             1         all nine from their pins, at most 25 MHz
======== =============== ============= ========= ============================================

To enter scan shift, ``test_mode`` and ``scan_en`` are raised and held at 1
with ``rst_n`` held high for the whole shift. ``test_mode`` takes every reset
tree root straight from ``rst_n``, past the synchronizers and clock monitors,
and with both pins high the transmit clock gates pass the clock. The nine
clocks are then pulsed at up to 25 MHz (40 ns), and each chain shifts on the
rising edge of its own clock. ``scan_out_top[1:0]`` is held low while ``scan_en`` is low.

5 Scan chains
=============

The design has 26 scan chains. None crosses a clock domain or a level. The
flow stitches them after placement, as the flow settings give them (two on
``core_clk`` at the top, and four on ``core_clk``, one on ``rx_clk`` and one
on ``tx_clk`` in each partition). The lengths in the following table are from
``make scan-shift`` on the final netlists of run 31, where every chain
returned 2,961 shifted bits unchanged and uninverted.

============================= ======================= ============== ===============
Scan in                       Scan out                Clock          Flops
============================= ======================= ============== ===============
``scan_in_top[0]``            ``scan_out_top[0]``     ``core_clk``   1,531
``scan_in_top[1]``            ``scan_out_top[1]``     ``core_clk``   1,531
``scan_in_pN[0]``             ``scan_out_pN[0]``      ``core_clk``   2,824
``scan_in_pN[1]``             ``scan_out_pN[1]``      ``core_clk``   2,829
``scan_in_pN[2]``             ``scan_out_pN[2]``      ``core_clk``   2,833
``scan_in_pN[3]``             ``scan_out_pN[3]``      ``core_clk``   2,824
``scan_in_pN[4]``             ``scan_out_pN[4]``      ``rx_clk_N``   364
``scan_in_pN[5]``             ``scan_out_pN[5]``      ``tx_clk_N``   129
============================= ======================= ============== ===============

The longest chain holds 2,833 flops, so a full load takes 2,833 shift cycles
(113 us at 40 ns). The SRAMs are not in any chain.

From release 1.1 the top has one flop without a scan input, the
``STATUS_CONTROL`` flop that the ECO adds (``u_regport.clear_on_read``). A
place in a chain would shift every later flop of that chain by one, so it
stays out, and its stuck-at faults are seen only through ``reg_rdata[0]``
and the counters' read clear. The floorplan check of the routed level counts
every flop without a scan input and fails on any that its run does not name
with ``--allow-plain``; the top's measure after the ECO names this one.

6 Resets and line clock stop
============================

``rst_n`` is active low and asserts asynchronously, with no clock running.
Its release passes a 2-stage synchronizer in every clock domain. Every core
flop leaves reset on the same ``core_clk`` edge, and a line direction leaves
reset only once its clock has been seen running. The through bus has no
reset and passes data through every reset.

A receive clock can stop at any time, and software can stop a transmit clock
at its gate. The port's clock monitor then declares the clock stopped and
holds that direction in reset. From the last edge to the fall of the line
reset synchronizer's output it takes at most 28 ``core_clk`` cycles and the
request's wire delay by design (specification, section 9), within the 64
required. Once the clock runs again, the direction leaves reset within 16 of
its own cycles with both FIFOs empty, and the other ports carry on
undisturbed. ``make stop-restart`` passed all eight cases on the final
netlists of run 31, each a netlist simulation of at most 50,000 line cycles,
with the figures in the following table. Line reset counts ``core_clk``
cycles from the last edge at the line reset synchronizer to the fall of its
output, as the design figure does. Seen stopped counts from the last edge to
the acknowledge of the first ``CLOCK_STATUS`` read that showed the clock
stopped, so it includes the register access and the polling and is an upper
bound. Release counts own clock cycles from the first edge after restart to
the release at the domain's reset synchronizer, whose FIFOs were empty every
time. Every transmit case showed 6.429 ns as the least high and low time of
the gated clock. Every case checked at least 81,572 bytes on each other port,
with no error there or on the through bus.

============ ====================== ====================== ============== ============================= ==============
Case         Line reset             Seen stopped           Released       Own port tracks again         Result
             (``core_clk`` cycles)  (``core_clk`` cycles)  (own cycles)   (line cycles after release)
============ ====================== ====================== ============== ============================= ==============
rx_clk_0     26.1                   33.1                   6              not within the run            pass
rx_clk_1     26.1                   33.1                   6              not within the run            pass
rx_clk_2     26.1                   33.1                   6              not within the run            pass
rx_clk_3     26.1                   42.1                   6              not within the run            pass
tx_clk_0     24.9                   32.9                   6              13,098, delay -4 to +6 bytes  pass
tx_clk_1     26.9                   32.9                   7              13,106, delay -6 to +7 bytes  pass
tx_clk_2     25.8                   40.8                   6              13,107, delay -5 to +8 bytes  pass
tx_clk_3     25.7                   39.7                   6              13,109, delay -4 to +6 bytes  pass
============ ====================== ====================== ============== ============================= ==============

A restarted receive direction acquires its pointers anew over three frames
(29,160 line cycles), as it did after reset, so it does not track again
within a 50,000-cycle run.

7 Power
=======

The design has one rail pair, ``VDD`` and ``VSS`` at 1.2 V, shared by cells
and SRAMs. The top's supply pins are 50 ``VDD`` and 50 ``VSS`` TopMetal2
straps across the whole core width (x = 10.08 to 7,647.84 um), 4.0 um wide
in pairs at a 75.6 um pitch. The chip grid lands on them. The grid layers are
given in the following table.

========= ============ ============== ============== ==================================================
Level     Layer        Width (um)     Pitch (um)     Use
========= ============ ============== ============== ==================================================
top       TopMetal2    4.0, pairs     75.6           supply pins, across the die
top       TopMetal1    2.2            75.6           feeds the rows and stops at the partitions, with
                                                     one more ``VDD`` strap in each gap between them
top       Metal5       2.0            40.0           over the event SRAM's Metal4 supply pins
top       Metal1       0.44           row            follow-pin rails
partition TopMetal1    2.2            75.6           supply pins (21 ``VDD``, 24 ``VSS``), met by
                                                     the top's TopMetal2
partition Metal5       2.0            40.0           over each SRAM's Metal4 supply pins
partition Metal1       0.44           row            follow-pin rails
========= ============ ============== ============== ==================================================

The 3% static IR-drop budget is shared as 2% in each partition and 1% at the
top. Sign-off measures each level from its own supply pins, held ideal, at the
power of its workload run. The results are given in the following table.

============ ======================= ============ ============= ====================================
Level        Worst drop              Share        Power (mW)    Run
============ ======================= ============ ============= ====================================
vcat_port    0.047% (0.561 mV), VSS  2%           47.7 each     sign-off, run 30 (``ecc7aaf``)
vcat_top     0.142% (1.71 mV), VDD   1%           19.7          sign-off, run 31 (``053a449``)
============ ======================= ============ ============= ====================================

Partition and top together use 0.189% of the 3%, before the chip grid's own
drop to the TopMetal2 straps. The top's power leaves out the partitions,
which it reads as timing views, so the design draws about 209 mW in all (18.8 + 4 x 47.7),
a sum that no single run has measured.

8 SRAMs
=======

The SRAMs are the kit's single-port macros, listed in the following table.
Every BIST pin is tied inactive, so no SRAM has test access from the chip's
pins.

==================================== ===== ========================================= ==================
Macro                                Count Place                                     Use
==================================== ===== ========================================= ==================
``RM_IHPSG13_1P_2048x64_c2_bm_bist`` 16    four per partition, north pair R0 and     delay memory, one
                                           south pair MX                             per lane
``RM_IHPSG13_1P_512x64_c2_bm_bist``  1     top, south edge below partitions 1 and 2, event list
                                           MX
==================================== ===== ========================================= ==================

The pins of both macros are tied as in the following table.

======================================================= ==============================
Pin                                                     Tied to
======================================================= ==============================
``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``,          0
``A_BIST_WEN``, ``A_BIST_REN``
``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``          all zeros
``A_DLY``                                               1, as the macro datasheet asks
``A_BM``                                                all ones
======================================================= ==============================

9 ECO procedure
===============

9.1 Changes by the flow
-----------------------

A change that may move every cell is made in the sources, and the flow is run
again. Each stage reruns when the content of its inputs changes, and every
stage after it follows.

1. The change enters at the earliest stage it touches. In run 30 a change to
   the partition's global route hook took the partition again from global
   route, in 40 minutes to GDS.
2. The stages ``port-eco`` and ``top-eco`` repair hold, setup, slew and
   capacitance on the routed database and route every signal net again from
   the incremental global route's guides. Fanout is left as the flow built
   it, since the resizer counts antenna diodes as loads and sign-off does
   not. ``port-eco`` is in the partition's chain to the final stage, and the
   flow's own hold repair on estimated wires uses a margin of 0.04 ns, with
   0.07 ns in the ECO on extracted wires. In run 36 the tree step then
   inserted 502 hold buffers and global route 117, against 1,982 and 511
   in run 35, and the ECO found 334 endpoints under its margin and mended
   them with 7 buffers. The ECO writes its database before it extracts the
   parasitics, since the extraction drops the router's patches (run 36).
   ``top-eco`` stays out of the top's chain.
3. A new partition gives new partition views (``port-views``), and the top is
   then built again from synthesis on them.
4. The partition's sign-off runs first and the top's after it, each with
   ``--record``, because the top's LVS and levels checks need the
   partition's passing run of the same GDS.

9.2 Functional ECO on the routed top (release 1.1)
--------------------------------------------------

Release 1.1 adds clear on read to the status counters (specification section
8.4) as a functional ECO on release 1.0's routed top. The RTL and scripts of
release 1.0 stay as they are, and ``make`` still rebuilds its databases,
whose final netlists ``make release-netlists`` compares with those signed off
(MD5). The steps below are those of ``make -f flow/flow.mk eco-gds``.

1. ``eco-sources`` applies the patch ``eco/status_clear_on_read.patch`` (RTL
   and bench) to a copy of ``rtl/`` and ``tb/`` in ``build/eco/src``, and
   stops on any hunk that does not apply exactly.
2. ``eco-synth`` synthesizes the patched copy as the flow variant ``eco`` of
   the top. Its netlist is the reference of the sign-off command's
   equivalence check.
3. ``eco-edit`` (``flow/scripts/eco_status.sh``) starts from release 1.0's
   ``6_final.odb`` of the top and edits the netlist at its nets
   (``eco_status_edit.py``). The ``STATUS_CONTROL`` flop, its write enable
   and its read-back are added in the register port. In the status counters
   the write bit is replaced by (write or clear on read) in every cell whose
   loads reach only counter flops and clock gates, and the few cells whose
   loads reach the read data as well are copied. Each counter's bit 0 takes
   its event on a read clear through a predecode of the address, and each
   status pulse reaches its event cell through a buffer placed beside the
   pulse flop. The next state of ``reg_rdata[0]`` is a copy of the patched
   synthesis' cone, and the six cells of its old cone are swept. No fan-in
   cone of a counter is copied. New loads of a net over the fanout limit of
   8 share one buffer, and the edit stops on any net still over it.
4. The new flop takes its clock from an ungated leaf of the built tree that
   clocks register port flops, has room under the fanout limit of 8, and has
   its sinks closest to the register port, so it arrives with that leaf's
   other sinks. Where every such leaf is full, it takes the nearest ungated
   leaf with room among the flops within 400 um of the register port. A
   leaf counts as ungated when buffers and inverters alone lead from it to
   the clock port. It stays out of scan, since a place in a
   chain would shift every later flop of the chain.
5. Each new cell goes to the centre of its neighbours (a pulse buffer to its
   flop), and an input whose driver lies over 200 um away gets an antenna
   diode beside it unless its net is at the fanout limit. Fillers give way
   under each spot, except under a clock net's Metal1 or Metal2 wire. The
   new cells are legalized with every other cell locked; a cell moved over
   20 um goes back to its spot with fillers cleared further, twice at most.
   The gaps are filled again and the new cells' supply pins tied.
6. The nets whose pins changed lose their wires, and so do the signal nets
   whose Metal1 or Metal2 shapes cross a new cell. In a scratch session from
   the DEF, every other net becomes a special net with its shapes, the
   router's patches included, as special wires, and the changed nets are
   routed alone (``eco_scratch_route.py``). A held signal net that meets a
   new wire in a router violation is routed again with them in the next
   round, for up to three rounds. Clock nets keep their wires throughout.
   The routed nets are spliced into the patched DEF (``eco_splice.py``),
   which is read into a new database, and every other net's wires and every
   cell's place are compared with the patched database shape for shape
   (``eco_assemble.py``).
7. Antenna rounds (``eco_antenna_edit.py``): ``check_antennas`` judges the
   assembled database, each pin that it names gets a diode beside it, placed
   as in step 5, and those nets and the nets crossing the diodes are routed,
   spliced and compared again as in step 6. The rounds end when no net
   breaks the rule, after three edits, or when the only pins left lie on
   nets at the fanout limit.
8. ``eco-final`` and ``eco-gds`` run the flow's final report and GDS steps on
   the result, which is then signed off as ``vcat_top_eco``
   (``signoff/vcat_top_eco.toml``) with a ``[frozen]`` table against release
   1.0's routed top.

In run 33 the route took four rounds, of 668, 722, 737 and 739 nets, and
the sign-off of the result failed on shorts where held nets had router
patches, which the scratch session had not seen, on the read data bit 0's
equivalence, on antennas and on slew. In run 34 the fixed script's route took
five rounds, of 1,192, 1,259, 1,264, 1,265 and 1,266 nets, to 82, 7, 2, 2
and 1 router violations; the last is a Metal2 spacing against a held clock
wire, which neither the sign-off routing check nor the DRC deck finds. The
script of ``91e4433`` stopped after four rounds, so the fifth round and the
rest of the stage were run by hand with the functions of ``6e40dda``, which
goes on to eight; the clean ``make signoff`` of run 34 ran the whole stage
with that script and gave the same netlist and DEF (equal MD5). One antenna
round put diodes beside 9 pins and routed 23 nets, and the second found no
net over the rule. ``SIGNOFF PASS vcat_top_eco`` holds with ``--record`` on
the result: 262 cells added, 6 removed, 1,235 nets rerouted, and every other
cell's place and every clock net's wires but those of the new sink's leaf
unchanged (run 34 record).

10 Hand-off views
=================

``make handoff HANDOFF_RUN=N`` brings the flow's final stages (``port-gds``,
``port-views``, ``top-gds``) up to date, writes the views to
``build/handoff`` and times them in bare sessions (section 10.5).
``make handoff-views HANDOFF_ROOT=DIR HANDOFF_RUN=N`` hands off another
build folder without running any flow stage, and ``HANDOFF_TOP_RESULTS=DIR``
takes the top from a results folder of its own, such as that of an ECO.
Both compare the build with each level's sign-off report under
``signoff/`` in that folder and fail without it, unless ``HANDOFF_REPORTS``
names other reports or is set empty. The views are given in the following
table.

============================================ ============================================== ======================================
File                                         Contents                                       Made by, checked against
============================================ ============================================== ======================================
``gds/vcat_top.gds``                         top with the four partitions and SRAMs inside  copy of what sign-off reads, whose
                                                                                            ``vcat_port`` cell holds the same
                                                                                            elements as the partition's GDS
``gds/vcat_port.gds``                        partition alone                                copy of what sign-off reads
``lef/vcat_top.lef``                         top abstract, every used layer blocked         ``write_abstract_lef``, size and pin
                                                                                            count equal to the database's
``lef/vcat_port.lef``                        partition abstract                             copy of what sign-off reads
``lib/vcat_port_{slow,typ,fast}.lib``        partition timing views                         copies of what sign-off reads
``lib/vcat_top_{slow,fast}.lib``             top timing model (section 10.4)                ``write_timing_model``, pins equal to
                                                                                            the netlist's ports, corner's
                                                                                            conditions
``verilog/vcat_{top,port}.v``                final netlists                                 ``write_verilog``, instance count
                                                                                            equal to the database's
``verilog/vcat_{top,port}_pg.v``             final netlists with supply pins                ``write_verilog -include_pwr_gnd``
``spef/vcat_{top,port}_{slow,fast}.spef``    extracted parasitics of each corner            ``extract_parasitics``, capacitance
                                             (section 10.3)                                 unit of the corner
``sdc/vcat_{top,port}_{MODE}_{CORNER}.sdc``  resolved constraints of each mode and corner   ``write_sdc``, timed as the committed
                                             (section 10.2)                                 SDC (section 10.2)
``manifest.json``                            file, size, SHA-256, run, commit, build root   ``handoff_manifest.py``
============================================ ============================================== ======================================

The manifest is written only when every view is present and not empty and
every check above passes. It also records whether the databases and views
are the ones that each level's last sign-off report judged, and the
committed SDC that each written one comes from.

The figures of this section come from the rebuild of run 32's netlists
(``make handoff-views HANDOFF_ROOT=DIR HANDOFF_REPORTS=``, with no sign-off
report of that build to compare).

10.1 Netlists and abstract
--------------------------

The netlists leave out fillers, decaps, taps and every other cell with
supply pins alone. Unlike the flow's own final netlist, they keep the
antenna diodes (``sg13g2_antennanp``), because the SPEF files name the
diodes' pins as nodes of the nets they protect. Without them a timer reads
the SPEF with warnings and drops part of those RC trees (1,502 SPEF lines
and 106 drivers of the partition). The top's netlists hold the partitions
as instances of ``vcat_port``, defined in the partition's netlists.

The top abstract blocks Metal1 to TopMetal2 over the whole macro except a
1.1 um band along the south edge, where no shape of the top lies.

10.2 Constraints
----------------

The committed SDC files count port budgets from the mean clock arrival at
the registers through a helper of the sign-off tool (``at_mean_arrival``),
and the partition's hold budgets subtract that mean insertion from a fixed
offset. The handed-off files hold the resolved values instead. For each
level, mode and corner, an OpenROAD session loads the final database, the
corner's Liberty and the handed-off SPEF of that corner as sign-off loads
them, sources the committed SDC with the clock tree marked as built,
propagates every clock and writes the constraints with ``write_sdc``. Each
port delay on ``core_clk`` then names the register clock pin nearest the
mean (``-reference_pin``), and each partition hold budget is a number. The
helper finds no register of a line clock outside the partitions, so the
top's line ports carry no reference pin. The chosen pin and the partition's budgets depend on the
corner (the partition's receive hold budget is -0.970 ns at the slow corner
and -0.570 ns at the fast one), so each mode has a file for each corner.
``write_sdc`` leaves out the analysis type, so
``set_operating_conditions -analysis_type on_chip_variation`` is added at
the end. No file sources another.

A second session reads each written file alone in the same environment. The
hand-off fails unless both sessions give the same check_setup warnings
(none), the same clocks and the same worst setup and hold slack within
0.5 ps. The following table gives the figures of both sessions.

================ ======= ======== ================= ======================== ========================
Level            Mode    Corner   check_setup       Setup slack (ns)         Hold slack (ns)
                                  warnings          committed / written      committed / written
================ ======= ======== ================= ======================== ========================
vcat_port        func    slow     0 / 0             0.496 / 0.496            0.066 / 0.066
vcat_port        func    fast     0 / 0             1.920 / 1.920            0.003 / 0.003
vcat_port        shift   slow     0 / 0             0.759 / 0.759            0.066 / 0.066
vcat_port        shift   fast     0 / 0             3.375 / 3.375            0.003 / 0.003
vcat_top         func    slow     0 / 0             0.718 / 0.718            0.376 / 0.376
vcat_top         func    fast     0 / 0             2.378 / 2.378            0.087 / 0.087
vcat_top         shift   slow     0 / 0             17.015 / 17.015          0.376 / 0.376
vcat_top         shift   fast     0 / 0             20.774 / 20.774          0.087 / 0.087
================ ======= ======== ================= ======================== ========================

10.3 Parasitics
---------------

The platform has one set of OpenRCX rules (``rcx_patterns.rules``, the
kit's ``IHP_rcx_patterns.rules``), and its RC is nominal. Sign-off times
the slow corner with the capacitance of these rules scaled by 1.12 and the
fast corner with it scaled by 0.88, the spread of the kit's other rule
sets, and leaves resistance nominal. The hand-off extracts each level once
with these rules and writes each corner's SPEF with its capacitance unit
scaled in the same way (``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``). A
timer that reads the files therefore applies sign-off's corner RC,
coupling capacitance included. The slow and fast files differ in that line
alone, which the manifest check verifies.

For both levels the nominal extraction equals the flow's final SPEF apart
from its date and capacitance unit. With nominal capacitance at both corners, the partition's worst
setup slack in functional mode read 0.889 ns at the slow corner instead of
0.496 ns, and its worst hold slack 0.018 ns at the fast corner instead of
0.003 ns (written SDC of the scaled corner in both cases).

10.4 Timing model of the top
----------------------------

``lib/vcat_top_slow.lib`` and ``lib/vcat_top_fast.lib`` are OpenSTA
``write_timing_model`` views of the routed top, written as the partition's
views are: one corner for each session, the handed-off functional SDC of
that corner, the handed-off SPEF, propagated clocks, no source latency and
no driving cell, since the tool counts the clock port's driving cell into
every arc. The partitions enter the model through their own views. Scan
paths are not in the model, because functional mode holds ``test_mode``
and ``scan_en`` low.

The model holds no derate, so a chip timer must apply its own (5% early and
late in these constraints). Each output has a single clock-to-output arc,
taken from the latest path, so a hold check at a receiver of ``vcat_top``
sees no earlier path than that one.

The following table sets the model's arcs beside the handed-off netlists of
both levels, timed flat in ``sta`` with both SPEF files in the way the
model measures its arcs (``make handoff-model-table``): no derate, setup
and hold at an input relative to the clock edge at its pin, clock to output
at 30 fF, and the clock insertion over every register of ``core_clk``. All
figures are in ns, for a rising data edge. The falling edge differs from
the flat figures by amounts within 10 ps of these, the insertion arcs
aside. ``reg_wdata`` has no hold arc, since its hold check is false
by design, and at the three outputs the earliest and latest flat arrivals
are equal.

================== ================= ============== ============== ============== ==============
Port               Arc               Slow model     Slow flat      Fast model     Fast flat
================== ================= ============== ============== ============== ==============
``reg_wdata[0]``   setup             -0.402         -0.402         -0.505         -0.505
``p0_rx_data[0]``  setup             1.645          1.660          0.703          0.711
``p0_rx_data[0]``  hold              -1.568         -1.583         -0.673         -0.681
``p0_tx_data[0]``  clock to output   2.412          2.513          1.038          0.999
``through_in[0]``  setup             -1.957         -1.957         -0.998         -0.998
``through_in[0]``  hold              2.036          2.036          1.026          1.026
``through_out[0]`` clock to output   5.805          5.906          2.498          2.536
``reg_rdata[0]``   clock to output   6.184          6.256          2.648          2.672
``core_clk``       insertion, least  2.084          3.843          0.970          1.732
``core_clk``       insertion, most   2.158          4.611          1.015          2.055
================== ================= ============== ============== ============== ==============

Setup and hold at the top's own inputs equal the flat figures. At the
receive bus, whose registers lie in the partition, the model is within
15 ps. Clock to output is 72 to 101 ps early at the slow corner and 24 to
39 ps off at the fast one, at the partition's transmit bus and at the top's
own outputs alike. The same top netlist, SPEF and SDC in ``sta``, with the
partitions as their views, put ``through_out[0]`` at 5.906 ns like the flat
netlists, so that offset lies in the model's clock-to-output arcs, and its
cause was not found. The insertion arcs (2.08 to 2.16 ns at the slow corner)
are far below the flat insertion of every ``core_clk`` register (3.84 to
4.61 ns), so they must not be used to balance the chip's clock tree. They lie
near the latency of the top's tree to the partitions' clock pins: a bare
``sta`` session on release 1.1's hand-off at the slow corner (run 34) puts
``core_clk`` at ``u_port0/core_clk`` at 2.453 ns, with the 5% late derate
and the 0.122 ns of the clock port's driving cell, which the model leaves out (about 2.22 ns
without them). The arcs thus leave out both the partitions' own trees (2.36
ns in the partition's view) and the top's registers (3.98 to 4.36 ns in run
34's measure). Only that one pin was timed, so this narrows the cause and
does not settle it. Release 1.1's model gives the same insertion arcs (2.159
ns at slow against 4.612 flat) and clock-to-output within 101 ps.

10.5 Check in a bare timer
--------------------------

``make handoff-check`` times each level, mode and corner in its own ``sta``
session that reads only the hand-off folder and the kit's timing views: the
standard cells of the corner as the flow and sign-off read them, the kit's
SRAM views and, for the top, the partition's handed-off view. The session
fails on any file that is missing or empty, any warning while linking or
reading Liberty, SPEF or SDC, any loaded driver without full parasitics, any
check_setup warning (unconstrained endpoints included) and any negative
slack, and prints a ``HANDOFF-CHECK FAIL`` line for each. ``make
handoff-check-cases`` runs it on two bad inputs written by a script of the
test cases: the top's functional SDC of the slow corner without
``tx_clk_2`` and every command that names it, and the top's slow SPEF with
one driven net renamed. Both must fail on their own fault. The following
table gives the worst slack of each session.

================ ======= ================== ================== ================== ==================
Level            Mode    Setup, slow (ns)   Hold, slow (ns)    Setup, fast (ns)   Hold, fast (ns)
================ ======= ================== ================== ================== ==================
vcat_port        func    0.496              0.066              1.920              0.003
vcat_port        shift   0.759              0.066              3.375              0.003
vcat_top         func    0.718              0.376              2.378              0.087
vcat_top         shift   17.015             0.376              20.774             0.087
================ ======= ================== ================== ================== ==================

Every session passed (``HANDOFF-CHECK PASS 8 sessions``), and each slack
equals that of the OpenROAD session of section 10.2. The partition's hold
at the fast corner is 2.7 ps. In the two bad inputs the session failed with
35 unconstrained endpoints for the missing clock, and with the renamed net
not found in the SPEF.

The kit ships a later revision of the standard-cell views (0.1.4) in its
own library folder than the flow's copy (0.1.3) that the flow and sign-off
read, with different tables. With the later views the partition's hold at
the fast corner read -0.014 ns into an SRAM and its setup at the slow
corner 0.103 ns, while the top read 0.708 ns of setup and 0.065 ns of hold
in functional mode. The hand-off therefore holds for the flow's copy
alone.

10.6 Hand-off of release 1.1
----------------------------

``make handoff-eco HANDOFF_RUN=N`` writes the views of release 1.1: the
partition of release 1.0 and the ECO'd top, each compared with its own
sign-off report (``vcat_port`` and ``vcat_top_eco``), and then runs the bare
timer check of section 10.5. Run 34 wrote 25 views in the main build
(``HANDOFF PASS 25 views of run 34``); the manifest records that every build
file that both reports judged is unchanged, and the top's GDS and the
partition's GDS, LEF and timing views equal the files that sign-off read
(``runs/excerpts/34_handoff.txt`` gives each view's size and SHA-256). The
bare sessions gave the following slack, and every session passed
(``HANDOFF-CHECK PASS 8 sessions``).

================ ======= ================== ================== ================== ==================
Level            Mode    Setup, slow (ns)   Hold, slow (ns)    Setup, fast (ns)   Hold, fast (ns)
================ ======= ================== ================== ================== ==================
vcat_port        func    0.496              0.066              1.920              0.003
vcat_port        shift   0.759              0.066              3.375              0.003
vcat_top         func    0.722              0.450              2.380              0.147
vcat_top         shift   17.018             0.450              20.775             0.147
================ ======= ================== ================== ================== ==================

The top's figures equal run 34's sign-off of ``vcat_top_eco`` (setup 0.722
ns, hold 0.147 ns), and the partition's those of release 1.0. The manifest
names the commit ``a9e9ce4`` with a modified working copy, since the README
and these notes were not yet committed when the views were written; no file
that the views come from differed from that commit. The top's timing model
was written the same way as release 1.0's, and its open item (section 11)
stands for it too.

11 Open items
=============

The items that are still open are given in the following table, each with its
figure.

========================================= =========================================================== ===============================
Item                                      Figure                                                      Run
========================================= =========================================================== ===============================
Receive restart tracking                  not within the 50,000-cycle run (section 6)                  run 31
Scan capture                              not constrained and not simulated                            not measured
Top repair ECO stage                      ``top-eco`` outside the top's final chain (section 9.1)     run 32
Top timing model                          clock to output 72 to 101 ps early at the slow corner,      rebuild of run 32's netlists
                                          insertion arcs 2.08 to 2.16 ns against 3.84 to 4.61 ns
                                          flat (section 10.4)
Hand-off views of release 1.2            not written; section 10.6 gives those of release 1.1         run 40
========================================= =========================================================== ===============================
