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
insertion and skew over every register of the flat design, both levels
together, from ``make flat-timing`` on the final netlists of run 31.

============ ============ ============== ========================== =========== =========== ====================
Clock        Source pin   Period (ns)    Insertion, slow (ns)       Skew, slow  Skew, fast  Target (ns)
                          func / shift   least / mean / most        (ns)        (ns)
============ ============ ============== ========================== =========== =========== ====================
core_clk     west         11.764 / 40    4.051 / 4.546 / 4.827      0.776       0.348       insertion 5.1, skew 0.8
rx_clk_N     north        12.858 / 40    0.650 / 0.687 / 0.715      0.065       0.029       insertion 2.7, skew 0.6
tx_clk_N     north        12.858 / 40    1.194 / 1.232 / 1.515      0.321       0.163       insertion 2.7, skew 0.6
============ ============ ============== ========================== =========== =========== ====================

The clock uncertainty in the constraints is 0.35 ns (setup) and 0.05 ns
(hold) on ``core_clk`` and 0.40 ns and 0.05 ns on the line clocks. The
partition's own tree gives 0.672 ns at the slow corner (0.500 ns over its
registers alone, the rest from SRAM clock pins that lead by design) in
``port-measure`` of run 30, and the top's own sinks spread over 0.412 ns in
``top-measure`` of run 31. Port skew at the top is 0.180 ns at the slow
corner (sign-off, run 31).

``core_clk`` enters on the west edge. An H-tree of ``sg13g2_buf_16`` along the
top of the strip drives the four partitions' clock pins with equal wire and
stages. The top's own
registers and the event SRAM hang from a separate root buffer, whose early
branches are padded with buffers to its latest, and which is delayed so
that they arrive, on average, with the partitions' registers. Each line clock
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

6 Resets and line clock stop
============================

``rst_n`` is active low and asserts asynchronously, with no clock running.
Its release passes a 2-stage synchronizer in every clock domain. Every core
flop leaves reset on the same ``core_clk`` edge, and a line direction leaves
reset only once its clock has been seen running. The through bus has no
reset and passes data through every reset.

A receive clock can stop at any time, and software can stop a transmit clock
at its gate. The port's clock monitor then declares the clock stopped within
64 ``core_clk`` cycles of its last edge (31.4 cycles at worst by design) and
holds that direction in reset. Once the clock runs again, the direction
leaves reset within 16 of its own cycles with both FIFOs empty, and the other
ports carry on undisturbed. ``make stop-restart`` passed all eight cases on
the final netlists of run 31, each a netlist simulation of at most 50,000
line cycles, with the figures in the following table. Release counts own
clock cycles from the first edge after restart to the release at the
domain's reset synchronizer, whose FIFOs were empty every time. Every
transmit case showed 6.429 ns as the least high and low time of the gated
clock. Every case checked at least 81,572 bytes on each other port, with no
error there or on the through bus.

============ ====================== ============== ============================= ==============
Case         Declared stopped       Released       Own port tracks again         Result
             (``core_clk`` cycles)  (own cycles)   (line cycles after release)
============ ====================== ============== ============================= ==============
rx_clk_0     33.1                   6              not within the run            pass
rx_clk_1     33.1                   6              not within the run            pass
rx_clk_2     33.1                   6              not within the run            pass
rx_clk_3     42.1                   6              not within the run            pass
tx_clk_0     32.9                   6              13,098, delay -4 to +6 bytes  pass
tx_clk_1     32.9                   7              13,106, delay -6 to +7 bytes  pass
tx_clk_2     40.8                   6              13,107, delay -5 to +8 bytes  pass
tx_clk_3     39.7                   6              13,109, delay -4 to +6 bytes  pass
============ ====================== ============== ============================= ==============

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

A change is made in the sources and the flow is run again. Each stage reruns
when the content of its inputs changes, and every stage after it follows.

1. The change enters at the earliest stage it touches. In run 30 a change to
   the partition's global route hook took the partition again from global
   route, in 40 minutes to GDS.
2. The stages ``port-eco`` and ``top-eco`` repair hold, setup, slew and
   capacitance on the routed database and route every signal net again from
   the incremental global route's guides. Fanout is left as the flow built
   it, since the resizer counts antenna diodes as loads and sign-off does
   not. On copies of the final databases (run 32) setup stayed at +0.90 ns
   on the partition and +0.91 ns on the top, hold rose to +0.08 and
   +0.23 ns on the flow's extraction, and both routed with no DRC or antenna
   violation. Neither was signed off, and the stages stay out of the chain
   to the final stage, so the signed-off build has no ECO applied.
3. A new partition gives new partition views (``port-views``), and the top is
   then built again from synthesis on them.
4. The partition's sign-off runs first and the top's after it, each with
   ``--record``, because the top's LVS and levels checks need the
   partition's passing run of the same GDS.
5. ``make signoff`` runs the flow, both sign-offs and every own check in that
   order, goes on past a failed step, and ends with one line for each step
   (name, PASS or FAIL, log). A sign-off step passes only on
   ``SIGNOFF PASS``. From a clean checkout it passed all 12 steps in 4 h 16
   min with 12 threads (run 32), and rebuilt the netlists of runs 30 and 31
   unchanged.
6. ``make handoff HANDOFF_RUN=N`` writes the new views with a new run name.
   The manifest's SHA-256 figures show which views changed. The SPEF files
   carry the date of their extraction, so their figures change on every
   hand-off.

10 Hand-off views
=================

``make handoff HANDOFF_RUN=N`` brings the flow's final stages (``port-gds``,
``port-views``, ``top-gds``) up to date and writes the views to
``build/handoff``. ``make handoff-views HANDOFF_ROOT=DIR HANDOFF_RUN=N`` hands
off another build folder without running any flow stage. Both compare the
build with each level's sign-off report under ``signoff/`` in that folder
and fail without it, unless ``HANDOFF_REPORTS`` names other reports or is
set empty. The views are given in the following table.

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
``verilog/vcat_{top,port}.v``                final netlists                                 ``write_verilog``, instance count
                                                                                            equal to the database's
``verilog/vcat_{top,port}_pg.v``             final netlists with supply pins                ``write_verilog -include_pwr_gnd``
``spef/vcat_{top,port}_{slow,fast}.spef``    extracted parasitics                           ``extract_parasitics``
``sdc/vcat_{top,port}_{func,shift}.sdc``     constraints of both modes                      copies of what sign-off reads
``manifest.json``                            file, size, SHA-256, run, commit, build root   ``handoff_manifest.py``
============================================ ============================================== ======================================

The manifest is written only when every view is present and not empty and
every check above passes. It also records whether the databases and views
are the ones that each level's last sign-off report judged.

The netlists leave out fillers, decaps, antenna diodes and every other cell
with supply pins alone, as the flow's own final netlist does. The top's
netlists hold the partitions as instances of ``vcat_port``, defined in the
partition's netlists.

The SPEF files are extracted with the platform's OpenRCX rules
(``rcx_patterns.rules``, the kit's ``IHP_rcx_patterns.rules``), its only set,
so both corners carry the same nominal RC. For the run 28 partition they
equalled the flow's final extraction and sign-off's typical one. Sign-off
extracts its own parasitics and, in the partition's run 28, read the slow
corner with capacitance scaled by 1.12 and the fast corner by 0.88. Chip timing that wants those
corners must scale the handed-off files likewise.

The SDC files source the sign-off command's ``sdc.tcl`` for the mean clock
arrival, so a chip-level timer needs that file or its own replacement for
``at_mean_arrival``.

The top abstract blocks Metal1 to TopMetal2 over the whole macro except a
1.1 um band along the south edge, where no shape of the top lies.

11 Open items
=============

The items that are still open are given in the following table, each with its
figure.

========================================= =========================================================== ===============================
Item                                      Figure                                                      Run
========================================= =========================================================== ===============================
Receive restart tracking                  not within the 50,000-cycle run (section 6)                  run 31
Scan capture                              not constrained and not simulated                            not measured
ECO stages                                outside the final chain, not signed off (section 9)         run 32
SPEF corners                              nominal RC at both corners (section 10)                      run 28
========================================= =========================================================== ===============================
