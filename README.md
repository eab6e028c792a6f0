# Waterline-VCAT

Waterline-VCAT is the four-port STM-16 virtual-concatenation differential-delay
emulator of a transport tester's impairment ASIC. Each port takes a framed
STM-16 on a 32-bit bus, delays up to 12 of its 16 AU-4s by a set number of
bytes and the others by the least delay in four 2048x64 SRAMs, rewrites the H4
byte of each VC-4 member as software and a scheduled event list direct,
recomputes B3, and sends the stream out with fresh AU-4 pointers. It is built
in IHP SG13G2 at 85 MHz as a top level, `vcat_top`, with four hardened
`vcat_port` partitions and 17 SRAMs.

![The routed and ECO'd top of release 1.2 (run 40), 7,658 x 3,786 um (2:1), four vcat_port partitions in a row above the strip](runs/40_vcat_top_eco_layout.png)

**Release 1.2 (run 40), signed off.** The partition's RTL mends six faults
found by cases worked through the specification (design review, section
4): a stream stop drops every realignment entry made in the dropped word,
one on its boundary included, a transmit restart keeps the multiframe
count, a frame error no longer costs each AU-4 a frame of pointer
acquisition, the read stage's assertion that legal input could break is
removed, and a negative fill (the read count parked ahead of a cut-back
write count) counts as below every delay. Each fault has a case in the
bench's `restarts` run that fails on the RTL where it was found and passes
on this one.

Run 38's layout (RTL of `3b56d72`, flow and ECO of `d88b5a6`) was signed
off in a second `make signoff` at `bf645bb`, in the clone path and build
folder of its first, where every flow stage and the status ECO were
current, so that only the sign-off and the own checks ran. The partition
gives `SIGNOFF PASS vcat_port` with `--record` (29 checks) and with
`--release` (30 checks, excerpts `runs/excerpts/38_second_*_vcat_port.txt`).
The ECO'd top gives `SIGNOFF PASS vcat_top_eco` with `--record` (31
checks, setup +0.836 and hold +0.170 ns, excerpt
`runs/excerpts/38_second_signoff_vcat_top_eco.txt`). Its `--release` run
was stopped unfinished, because it could not end within the session and
ran beside run 39's ECO. Four-state, scan shift, the eight stop/restart runs, the
unit test of the status counters and the floorplan and clock measures
pass. Flat timing misses core skew (0.977 ns against 0.8, from the
partitions' SRAM clock pins) and core insertion (5.162 ns against 5.1, at a
status counter).

Run 39 is the third attempt at the flat core clock, with the flow at
`HEAD` (run record `runs/39_release_1_2_fourth_layout.rst`): the
partition's SRAM clock lead is 0.15 ns instead of 0.35, the top's clock
trunk is routed at double width and spacing, and the top's alignment
targets allow for what the global route estimate misses. On its ECO'd top
flat timing passes in both modes at both corners (skew 0.653 ns, insertion
4.704 ns slow; hold +0.017 ns fast), and four-state, scan shift and the eight stop/restart runs pass. Its
layout was not signed off. Read with the kit's antenna deck changed to count
each driver or diode only from the metal layer that joins it, its top
breaks the antenna rule at the buffers of eight partition scan outputs (up
to 572 on Metal4 against 200), since it placed diodes only on nets across a
partition edge whose pins spanned 100 um. Releases 1.0 and 1.1 and run 38
were built with the same floor and were not read so.

Run 40 (flow of `db50889`, record `runs/40_boundary_antennas.rst`) rebuilt
both levels from synthesis with a diode beside every partition input pin,
every top gate that a partition drives and every SRAM input whose tie cell
is not within 20 um, placed before global routing and again after the last
repairs (specification section 10.5). `make strict-antenna`, a new step of
`make signoff`, reads the ECO'd top's GDS with the partitions and SRAMs
inside by that changed deck and passes: no gate with a metal ratio over
220 and no via error, six inside the partition at 200.0 to 201.2
(`runs/excerpts/40_strict_antenna.txt`). On the same layout flat timing
passes in both modes at both corners (core skew 0.652 ns, insertion 4.765
ns slow), four-state, scan shift and the eight stop/restart runs pass, the partition's utilization is 51.92%, and a sign-off run of the
ECO'd top limited to its placement, routing, antenna, power, IR and timing
checks passes 15 checks (`runs/excerpts/40_top_checks.txt`). The partition
gives `SIGNOFF PASS vcat_port` with `--record` (29 checks, setup +0.164 and
hold +0.039 ns), and the ECO'd top `SIGNOFF PASS vcat_top_eco` with
`--record` (31 checks, DRC and LVS clean with the diodes, setup +0.952 and
hold +0.064 ns, excerpt `runs/excerpts/40_signoff_vcat_top_eco.txt`). `make
signoff` at `943c666`, in a clone whose build folder held run 40's
flow results with every stage current by content, passed 17 of 17 steps in
3 h 56 min: `SIGNOFF PASS` at both levels with `--record` and with
`--release`, flat timing, strict antenna, four-state, scan shift, the eight
stop/restart runs, the status unit test and the floorplan and clock
measures (`runs/excerpts/40_make_signoff.txt`). Run 40's layout is
release 1.2.
Flat timing fails on a clock's skew or insertion over its target, with the
SRAM clock pins counted and the capacitance scaled as sign-off scales it.

**Final build (runs 30 and 31), signed off.** Both levels were rebuilt
from synthesis with the RTL of `9c869de` on the 2:1 outline (7,658 x 3,786
um). The partition, built with the flow of `ecc7aaf` (run 30), gives
`SIGNOFF PASS vcat_port` (excerpt `runs/excerpts/30_signoff_vcat_port.txt`).
The top, rebuilt from its clock tree stage with the flow of `053a449` (run
31) on that partition, gives `SIGNOFF PASS vcat_top` in a whole run with
`--record` (excerpt `runs/excerpts/31_signoff_vcat_top.txt`), and the
release runs (`signoff run --release`) of both levels pass on the same build
(`runs/excerpts/31_release_vcat_*.txt`). On the final netlists the
project's own checks pass: flat timing in both modes at both corners with
flat core skew 0.776 ns (nominal RC, before the check compared skew and
insertion with their targets), scan shift through all 26 chains, the eight
stop/restart runs and four-state. A restarted rx port does not track again
within the 50,000-cycle run, and bench and CI run times miss what is aimed
at; these stay listed in `signoff/pending`. Run 31's record
(`runs/31_top_clock_balance.rst`) gives the top's clock tree fix.

**Release 1.1 (run 34), signed off.** Clear on read of the status
counters is made as a functional ECO on release 1.0's routed top: 262 cells
added, 6 removed, no other cell moved or resized, 1,235 nets rerouted with
every other net held and every clock net but the new sink's leaf keeping its
wires. `SIGNOFF PASS vcat_top_eco` holds with `--record` and with
`--release` (excerpts `runs/excerpts/34_signoff_vcat_top_eco.txt` and
`34_release_vcat_top_eco.txt`) on the partition that run 33
signed off with this release's bench, and the own checks pass on the ECO'd
netlists. `make signoff` from a clean checkout rebuilds release 1.0's
netlists unchanged, makes the ECO and passes 15 of 15 steps in 5 h 36 min
(section Releases below).

**Clean checkout (run 32).** `make signoff` in a fresh clone of `731bd24`
with an empty build folder, FLOW_CORES=12 and SIGNOFF_J=12, rebuilt both
levels from synthesis to the same netlists as runs 30 and 31 (equal MD5
sums), gave `SIGNOFF PASS` on both levels with `--record` and passed every
own check, `STEPS PASS 12 of 12`, in 4 h 16 min (excerpt
`runs/excerpts/32_make_signoff.txt`, record
`runs/32_clean_signoff_and_eco.rst`).

**Earlier sign-off.** The build of run 28 (partition of `7c61e2d`, top of
`a0b2220` with `cc6c363`, 6,700 x 4,120 um, 1.63:1) gave `SIGNOFF PASS
vcat_port` and then `SIGNOFF PASS vcat_top` in run 29 (excerpts in
`runs/excerpts/29_signoff_*.txt`), but missed the outline, utilization,
core skew and rx skew targets.

**RTL freeze.** The RTL was frozen as of commit `307d856`. After freeze an RTL
change needs a reason from a report, a review or a failing test. Two changes
followed. In `962ea81`, gate-level simulation from a random start counted a
transmit restart that never happened, because the transmit clock gate stayed
shut through reset, so the gate now opens while its reset is held. In
`9c869de`, the bench's pointer hold case failed (7 errors), and the pointer
is now held for three frames after a new data flag, as the specification
says. The RTL of the final build is that of `9c869de`.

## Targets and measured results

Each figure names its commit and run. Sign-off figures come from the sign-off
command, the others from the project's own scripts. "Final" is the build of
runs 30 and 31 (partition `ecc7aaf`, top `053a449`).

Closed on the final build: sign-off of both levels, throughput, bench runs,
coverage, mutants, setup, hold, recovery and removal flat in both modes,
slew, DRC and LVS, IR drop, line clock skew and insertion,
utilization, plain channels, die outline, scan shift, stop/restart and
four-state, and `make signoff` from a clean checkout. Open, as
`signoff/pending` lists with each figure: the rx re-tracking time in the
stop/restart runs, bench run time, CI time, and the flat `core_clk`
skew and insertion at the sign-off RC corners, which `make flat-timing`
now times and which miss on run 38's netlists. The ECO stages
keep setup since `8bee532` (run 32) but stay out of the chain to the final
stage, so the signed-off build has no ECO applied.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Sign-off, both levels | SIGNOFF PASS | `vcat_port` PASS (29 checks, `--record`); `vcat_top` PASS (30 checks, `--record`); both PASS with `--release` | `ecc7aaf`, run 30; `053a449`, run 31 | met |
| Throughput, bytes per line cycle per port | 4 | 4 (least of four ports) | final, run 31 sign-off | met |
| Bench runs on RTL | all pass | 4 of 4 | final, run 31 sign-off | met |
| Bench runs on gates | all pass | passes at both levels | final, runs 30 and 31 sign-off | met |
| Coverage | 90% | lines 99.1%, branches 96.9% | final, run 31 sign-off | met |
| Bench run time | 40 s | 215 s (five runs of the patched bench, `vcat_top_eco` sign-off), 184 s (partition's sign-off, free-running workload clocks), 132 s (top's sign-off of run 32) | `9c911f6`, run 34; run 33; `731bd24`, run 32 | open |
| Mutants | 85% all, 70% control | partition 96.7% (29 of 30), 70% control (14 of 20) with the checks aimed at survivors; top 86.7%, 80% control (run 31), 93.3% and 85% with those checks on the bench of run 33's mutant check | run 33; final, run 31 sign-off | met |
| Setup and hold, sign-off | >= 0 | partition setup +0.496, hold +0.003 ns (lane 3 A_DIN[61], fast); top setup +0.718, hold +0.087 ns | `ecc7aaf`, run 30; `053a449`, run 31 | met |
| Setup, hold, recovery, removal, flat, both modes and corners | >= 0 | setup +0.889, hold +0.030 slow and +0.018 fast, recovery +1.151, removal +0.255 ns (16 of 16) at nominal RC (final); at sign-off RC on run 38's netlists (top before its ECO) setup +0.271 ns, hold +0.190 slow and +0.033 ns fast; -0.015 ns fast on run 36's | final, `make flat-timing` (run 31); run 38 | met |
| Slew, capacitance, fanout, sign-off | limits | met at both levels | final, runs 30 and 31 | met |
| Port skew, sign-off | 0.5 ns | top 0.180 ns slow, 0.056 fast | `053a449`, run 31 | met |
| Skew, core_clk | 0.8 ns | flat at sign-off RC with the 17 SRAM clock pins 0.926 slow, 0.418 fast (run 38, top before its ECO, the SRAM pins earliest); 1.213 slow (run 36, the top's registers 0.5 ns early); partition 0.754 slow (run 38), 0.648 (run 36); top's own sinks 0.464 slow (run 38), 0.706 (run 36) | `make flat-timing`, `port-measure`, `top-measure`, runs 38 and 36 | open |
| Skew, line clocks | 0.6 ns | flat at sign-off RC rx 0.038, tx 0.081 slow (run 35's netlists); rx 0.065, tx 0.321 at nominal RC (final) | `make flat-timing`, run 35's netlists; final (run 31) | met |
| Insertion, core_clk | 5.1 ns | flat at sign-off RC 5.111 slow at a top register, 2.292 fast (run 38, top before its ECO); 5.001 slow (run 36); 5.192 slow (run 35) | `make flat-timing`, runs 38 and 36 | open on run 38, met on run 36 |
| Insertion, line clocks | 2.7 ns | flat at sign-off RC rx 0.660, tx 1.214 slow (run 35's netlists); rx 0.715, tx 1.515 at nominal RC (final) | `make flat-timing`, run 35's netlists; final (run 31) | met |
| Partition utilization | 50 to 52% | 51.97% routed | `ecc7aaf`, `port-measure` (run 30) | met |
| Plain channels | 30 um | none in the partition, widest at the top 29.76 um | final, runs 30 and 31 | met |
| Die outline | about 2:1, 6.35 and 29.0 mm2 | 7,658 x 3,786 um (2.02:1, 28.99 mm2), partition 6.345 mm2 | final, runs 30 and 31 | met |
| DRC, LVS | clean | both levels clean | final, runs 30 and 31 sign-off | met |
| Static IR drop | 2% partition, 1% top | partition 0.047%, top 0.142% | final, runs 30 and 31 sign-off | met |
| Eight stop/restart runs | all pass | 8 of 8, detection within 42.1 core cycles, release 6 to 7 own cycles with FIFOs empty, least high and low 6.429 ns, 0 byte errors; rx ports do not track again within the 48,089-cycle run | final, `make stop-restart` (run 31) | met, rx re-tracking open |
| Scan shift, every chain | all chains | 26 of 26 | final, `make scan-shift` (run 31) | met |
| Four-state, no control output unknown | none | 0 of 1,257 samples, both gate netlists | final, `make four-state` (run 31) | met |
| `make signoff` from a clean checkout | 12 of 12 steps pass | `STEPS PASS 12 of 12` in 4 h 16 min, FLOW_CORES=12, SIGNOFF_J=12 | `731bd24`, run 32 | met |
| CI time | 20 min | 37 min in a fresh clone with an empty HOME, SIGNOFF_J=12 and FLOW_CORES=12 on an idle machine, mutants 17 of them; 76 min at 3 and 3 beside other runs; 64 min at 6 and 4 beside other runs | `49e1516`; `034efc8`, run 29; `cff075c`, run 34 | open |

The targets of release 1.1 and their measured figures are given in the
following table (run 34, ECO scripts of `6e40dda`, sign-off at `9c911f6`).

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| `SIGNOFF PASS vcat_port` with this release's bench | PASS | PASS, 29 checks, `--record` | `aaec76d`, run 33 | met |
| `SIGNOFF PASS vcat_top_eco` with `--record` | PASS | PASS, 31 checks | `9c911f6`, run 34 | met |
| `SIGNOFF PASS vcat_top_eco` with `--release` | PASS | PASS, 32 checks, the record within 2% (`runs/excerpts/34_release_vcat_top_eco.txt`) | `fa116d4`, run 34 | met |
| Frozen goals | cells added 262, removed 6, resized and moved 0, nets rerouted 1,371 | 262, 6, 0, 0, 1,235 | `9c911f6`, run 34 | met |
| Equivalence with the patched synthesis | every register | 3,063 of 3,063, 309 of 309 outputs | `9c911f6`, run 34 | met |
| Routing, LVS, DRC, antenna of the ECO'd top | clean | clean | `9c911f6`, run 34 | met |
| Setup and hold, sign-off | >= 0 | setup +0.722, hold +0.147 ns | `9c911f6`, run 34 | met |
| Slew, capacitance, fanout, sign-off | limits | met; worst fanout 8 of 8 | `9c911f6`, run 34 | met |
| Mutants of the patched design | 85% all, 70% control | 93.3% (28 of 30), 85% (17 of 20) | `9c911f6`, run 34 | met |
| Flat timing, skew, insertion on the ECO'd netlists | >= 0; 0.8 ns; 5.1 ns | 16 of 16, setup +0.889, hold +0.018 ns; core skew 0.776 ns slow; insertion 4.824 ns, all at nominal RC and before the check compared skew and insertion with their targets | run 34, `make flat-timing` | met at nominal RC, not measured at sign-off RC |
| Scan shift, four-state, stop/restart on the ECO'd netlists | pass | 26 of 26 chains, 0 of 1,257 samples unknown, 8 of 8 | run 34 | met |
| Clear-on-read run and unit test, failing on release 1.0 | fail on 1.0, pass on 1.1 | 14 and 313 errors on 1.0; pass on 1.1 | run 33 | met |
| Release 1.0 netlists rebuilt unchanged | equal MD5 | equal (`make release-netlists`), runs 33 and 34 | run 34 | met |
| Hand-off of release 1.1 | views checked in a bare timer | 25 views with manifest; 8 of 8 bare `sta` sessions pass, top setup +0.722 and hold +0.147 ns (`runs/excerpts/34_handoff.txt`) | `a9e9ce4`, run 34 | met |
| `make signoff` with the ECO, clean checkout, six hours | PASS in 6 h | `STEPS PASS 15 of 15` in 5 h 36 min, FLOW_CORES=12, SIGNOFF_J=12, beside the main build's runs; release 1.0 netlists equal, ECO netlist and DEF equal to the main build's (`runs/excerpts/34_make_signoff.txt`) | `91e4433` to `9c911f6`, run 34 | met |

The figures of release 1.2's third layout are given in the following table
(run 38, first `make signoff` started at `3b56d72`, second at `bf645bb`
with every flow stage current; runs 35 and 36 are in their records).

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| `SIGNOFF PASS vcat_port` | PASS | PASS with `--record`, 29 checks, setup +0.271 and hold +0.033 ns, power 47.53 mW, and with `--release`, 30 checks, in both `make signoff` runs (`runs/excerpts/38_second_signoff_vcat_port.txt`, `38_second_release_vcat_port.txt`) | `bf645bb`, run 38 | met |
| `SIGNOFF PASS vcat_top_eco` | PASS | second `make signoff`: PASS with `--record`, 31 checks, setup +0.836 and hold +0.170 ns, frozen goals met (`runs/excerpts/38_second_signoff_vcat_top_eco.txt`); the `--release` run was stopped unfinished | `bf645bb`, run 38 | met with `--record`, release open |
| Fault cases of the `restarts` run | fail where found, pass on 1.2 | 6 of 6 (four on release 1.1's RTL, two on `6241dee`'s) | `f0fad55`, `b1d3818` | met |
| Bench runs on RTL and gates | all pass | 10 of 10 items each at both levels; the partition's runs 297 s in all | `bf645bb`, run 38 | met |
| Partition utilization | 50 to 52% | 51.82% | `3b56d72`, run 38 | met |
| Skew, flat, sign-off RC, SRAM pins counted | core 0.8, line 0.6 ns | core 0.977, rx 0.038, tx 0.087 ns slow | `bf645bb`, run 38 | open (core) |
| Insertion, flat, sign-off RC | core 5.1, line 2.7 ns | core 5.162 at a status counter, partition 0 to 5.104, rx 0.674, tx 1.215 ns slow | `bf645bb`, run 38 | open (core) |
| Flat setup and hold, sign-off RC | >= 0 | setup +0.271 ns slow, hold +0.190 slow and +0.033 ns fast | `bf645bb`, run 38 | met |
| Four-state, scan shift, eight stop/restart runs, status unit test | pass | pass on the ECO'd netlists in the second `make signoff` (26 chains, 8 of 8 runs) | `bf645bb`, run 38 | met |
| `make signoff`, every step | all steps pass | first run: the ECO step and the seven steps after it failed; second run: 14 of 16 steps passed, flat timing failed, and the top's release step was stopped unfinished | `3b56d72`, `bf645bb`, run 38 | open |

The figures of run 39, the third attempt at the flat core clock, are given
in the following table (flow of `d12d404`, RTL and placement of run 38).

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Skew, flat, sign-off RC, SRAM pins counted | core 0.8 ns | 0.653 slow, 0.294 fast, func mode, ECO'd top (0.653 and 0.275 before the ECO) | `d12d404`, run 39 | met in func and shift |
| Insertion, flat, sign-off RC | core 5.1 ns | 4.704 slow, 2.088 fast, func mode, ECO'd top (4.706 before the ECO) | `d12d404`, run 39 | met in func and shift |
| Flat setup and hold, sign-off RC | >= 0 | setup +0.517 ns slow, hold +0.178 slow and +0.017 ns fast, ECO'd top; `FLAT-TIMING PASS` in both modes at both corners (`runs/excerpts/39_eco_top_checks.txt`) | `d12d404`, run 39 | met |
| Four-state, scan shift on the ECO'd netlists | pass | pass, by hand | `d12d404`, run 39 | met |
| Partition utilization | 50 to 52% | 51.85% | `7f936a6`, run 39 | met |
| Partition's own core skew | 0.8 ns | 0.576 ns slow (`port-measure`) | `7f936a6`, run 39 | met |
| Eight stop/restart runs on the ECO'd netlists | all pass | 8 of 8, by hand | `d12d404`, run 39 | met |
| Sign-off of both levels | PASS | not run | run 39 | open |

The figures of run 40, with diodes at every partition and SRAM pin, are
given in the following table (flow of `db50889`, built from synthesis).

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Antenna ratio, ECO'd top's GDS with the partitions and SRAMs, diodes counted from the layer that joins them | 200; a metal ratio up to 220 listed, every via error fails | `STRICT-ANTENNA PASS`, 0 gates over 220, 6 inside the partition at 200.0 to 201.2 (run 39: 8 over, up to 572) | `db50889`, run 40 | met |
| Skew, flat, sign-off RC, SRAM pins counted | core 0.8 ns | 0.652 slow, 0.299 fast, func and shift | `db50889`, run 40 | met |
| Insertion, flat, sign-off RC | core 5.1 ns | 4.765 slow, 2.113 fast | `db50889`, run 40 | met |
| Flat setup and hold, sign-off RC | >= 0 | setup +0.164 ns slow, hold +0.174 slow and +0.035 ns fast; `FLAT-TIMING PASS`, 16 checks and 36 clock targets | `db50889`, run 40 | met |
| Partition utilization | 50 to 52% | 51.92% | `db50889`, run 40 | met |
| Partition's own core skew | 0.8 ns | 0.567 ns slow (`port-measure`) | `db50889`, run 40 | met |
| ECO'd top, sign-off limited to placement, macros, grid, antenna, routing, power, IR and timing | PASS | 15 checks pass, setup +0.952, hold +0.064 ns | `db50889`, run 40 | met for those checks |
| Four-state, scan shift on the ECO'd netlists | pass | `FOUR-STATE PASS`; `SCAN-SHIFT PASS`, 26 chains | `db50889`, run 40 | met |
| Eight stop/restart runs on the ECO'd netlists | all pass | `STOP-RESTART PASS`, 8 of 8, detection within 42.1 core cycles, release 6 to 7 own cycles | `db50889`, run 40 | met |
| `SIGNOFF PASS vcat_port` | PASS | PASS with `--record`, 29 checks, setup +0.164 and hold +0.039 ns, power 47.61 mW (`runs/excerpts/40_signoff_vcat_port.txt`) | `db50889`, run 40 | met |
| `SIGNOFF PASS vcat_top_eco` | PASS | PASS with `--record`, 31 checks, DRC and LVS clean, setup +0.952 and hold +0.064 ns, power 209.6 mW, frozen goals met (`runs/excerpts/40_signoff_vcat_top_eco.txt`) | `f889ab4` (flow of `db50889`), run 40 | met |
| `SIGNOFF PASS vcat_port` with `--release` | PASS | PASS, 30 checks, in `make signoff` (`runs/excerpts/40_make_signoff.txt`) | `943c666`, run 40 | met |
| Own checks in `make signoff`: flat timing, strict antenna, four-state, scan shift, eight stop/restart runs, status unit test, floorplan and clock measures | pass | every one passes (`runs/excerpts/40_make_signoff.txt`) | `943c666`, run 40 | met |
| `SIGNOFF PASS vcat_top_eco` with `--release` | PASS | PASS, 32 checks, the record within 2% | `943c666`, run 40 | met |
| `make signoff`, every step | all steps pass | `STEPS PASS 17 of 17` in 3 h 56 min, FLOW_CORES=12, SIGNOFF_J=6, SIGNOFF_STEP_J=4, flow stages current | `943c666`, run 40 | met |

## Releases

Tags do not reach the landed repository, so each release is given by its
commit in the following table.

| Release | Commit | Runs | Signed off |
|---|---|---|---|
| 1.0 | `8e1b531` (RTL of `9c869de`, partition flow `ecc7aaf`, top flow `053a449`) | 30, 31, 32 | `SIGNOFF PASS vcat_port` (run 30) and `SIGNOFF PASS vcat_top` (run 31), each also with `--release`; `make signoff` from a clean checkout passed 12 of 12 steps (run 32) |
| 1.1 | `e61c7f3` (ECO scripts of `6e40dda`, sign-off configuration of `9c911f6`, record of `fa116d4`; partition and release 1.0 unchanged) | 33, 34 | `SIGNOFF PASS vcat_port` with this release's bench (run 33, `--record`) and `SIGNOFF PASS vcat_top_eco` (run 34, `--record` and with `--release`); `make signoff` from a clean checkout passed 15 of 15 steps in 5 h 36 min (run 34) |
| 1.2 | `943c666` (RTL of `3b56d72`, flow of `db50889`, run 40's layout) | 35 to 40 | `SIGNOFF PASS vcat_port` and `SIGNOFF PASS vcat_top_eco`, each with `--record` and `--release`, and every own check, in one `make signoff` that passed 17 of 17 steps (run 40); runs 38 and 39 were not released |

Release 1.0's own open items are the restarted rx port's return to tracking
within the 50,000-cycle stop/restart run, the bench run time and the CI
time, each listed with its figure in `signoff/pending`.

### Release 1.1

Release 1.1 adds clear on read to the status counters (specification
section 8.4, interface sections 3.3, 3.4 and 6) as a functional ECO on
release 1.0's routed top. The RTL and bench change is the patch
`eco/status_clear_on_read.patch`, which `make` applies to a copy in
`build/eco/src`. The ECO script (`make -f flow/flow.mk eco-gds`, integration
notes section 9.2) edits release 1.0's `6_final.odb` at its nets, places the
new cells with every other cell locked, and routes the changed nets in a
scratch session with every other net held as special wiring. The
configuration `signoff/vcat_top_eco.toml` signs it off against the patched
synthesis, with a `[frozen]` table against release 1.0's routed top and goals
on the ECO's own figures.

Run 33 rebuilt release 1.0 from synthesis (both final netlists equal by
MD5 to those that run 32 signed off), gave `SIGNOFF PASS vcat_port` with
`--record` on it with this release's bench (excerpt
`runs/excerpts/33_signoff_vcat_port.txt`), and made a first ECO, whose
sign-off failed on shorts where held nets had router patches that the
scratch route did not see, on antennas, slew and one read data bit's
equivalence (run 33 record).

Run 34 made the ECO again with the fixed script (run 34 record): each status
pulse drives its new branch through a buffer beside its flop, new loads of a
net at the fanout limit share a buffer, and antenna rounds put a diode beside
each pin that `check_antennas` names on the assembled database and route its
net again. The route took five rounds of 1,192 to 1,266 nets and one antenna
round of 23 nets, and left one router violation against a held clock wire,
which the sign-off routing and DRC checks do not find. `SIGNOFF PASS
vcat_top_eco` holds with `--record` (31 checks, excerpt
`runs/excerpts/34_signoff_vcat_top_eco.txt`) and with `--release` (32
checks, the record among them): the frozen check keeps ports,
pins, their order, the outline, every other cell's place and the clock tree
but the new sink, with 262 cells added, the 6 cells of the old read data
cone removed and 1,235 nets rerouted, each within its goal; equivalence,
routing, LVS, DRC, antenna and slew pass. The own checks pass on the ECO'd
netlists (`runs/excerpts/34_own_checks.txt`). The ECO'd top is drawn in
`runs/34_vcat_top_eco_layout.png`; at that scale it is release 1.0's top,
since the new cells sit among the strip's fillers.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench (Verilator) |
| `model/` | Python reference model of a port, with its case generator |
| `tests/` | model tests, generated cases, own check benches |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan generator |
| `scripts/` | own checks: floorplan and scan targets, four-state and scan-shift simulations |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `eco/` | release 1.1 patch of the RTL and bench, and the design file of the patched copy |
| `doc/` | specification, interface, design review, verification plan, model, integration notes |
| `runs/` | table of runs, run records and layout pictures |

## Commands

The test command, which `.ci/run` calls, is `make ci`. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the lock, design
and bench checks of the ECO configuration on the patched copy, the unit test
of the patched counters and its failing case, the model tests,
the four-state run and its bad cases, the partition flow through placement
with its checks, and the early sign-off of both levels. It passed in a fresh
clone with an empty HOME at `afc7577` in 42 minutes with SIGNOFF_J=12 and
FLOW_CORES=12 on an otherwise idle machine, the mutants taking 18 of them,
and at `034efc8` in 76 minutes with 3 and 3 beside other runs.

`make -f flow/flow.mk` builds both levels to GDS and measures them, and
`make -f flow/flow.mk eco-gds` applies the release 1.1 patch to a copy of the
sources, synthesizes it and makes the status ECO on release 1.0's routed top
(integration notes section 9.2). `make eco-unit` runs the unit test of the
patched status counters, `make eco-unit-cases` shows it failing on release
1.0's, and `make release-netlists` compares release 1.0's final netlists
with those signed off. The repair ECO stage `port-eco` is in the
partition's chain to the final stage since run 35's trial (integration
notes section 9.1), and `top-eco` stands outside the top's.
They take up every signal wire and route again from the incremental global
route's guides. Since `8bee532` they repair nets only for slew and
capacitance, because the resizer counts antenna diodes as loads, and on
copies of the final databases setup then stayed at +0.90 ns (partition) and
+0.91 ns (top) with DRC and antennas clean, where the partition had fallen
to -0.82 ns before (run 32). Neither ECO'd database was signed off. `make flat-timing` also measures the skew
and insertion of every clock over its register and SRAM clock pins at the
sign-off RC corners and fails on a clock over its target; its bad inputs
`slow_pin` and `slow_root` delay one `rx_clk` register pin by about 0.95 ns and
the whole `tx_clk` tree by 1.83 ns and fail on skew and on insertion, and `cut_clock` on a clock
with no sink, with run 35's netlists (`make flat-timing-cases`).
`make four-state`, `make scan-shift`, `make stop-restart`, `make flat-timing`
and `make strict-antenna` run the project's own checks (each with a `-cases` target for its bad inputs). `make signoff` builds both levels to
GDS, makes the status ECO, runs the unit test, runs the sign-off command with `--record` and then `--release` on the
partition and on the ECO'd top (`vcat_top_eco`), and every one of those checks and the floorplan, scan, clock tree and
utilization checks on the partition and the ECO'd top. Steps that do not depend on each other run side by side, four
at a time (`SIGNOFF_STEP_J`), so the partition is signed off while the top is built. `make release-netlists` holds
only at the commits of releases 1.0 and 1.1 and is no step of it. `make signoff-top` signs
off release 1.0's top. It goes on past a failed step
and ends with one line for each step and its log, failing if any step failed. A sign-off step passes only on
`SIGNOFF PASS` (`make signoff-summary-cases` shows the summary failing on one fake failing step). From a clean
checkout it took 4 h 16 min with FLOW_CORES=12 and SIGNOFF_J=12 (run 32, before the ECO joined it): 76 minutes of flow,
143 of sign-off and 37 of own checks. With the ECO in its chain it passed 15 of 15 steps from a clean checkout in 5 h 36 min (run 34, FLOW_CORES=12 and
SIGNOFF_J=12, beside other runs): 93 minutes of flow for release 1.0, 66 of ECO, 141 of sign-off and 35 of own checks. `make handoff
HANDOFF_RUN=N` writes the views for chip integration to `build/handoff` with a checked manifest, `make handoff-eco
HANDOFF_RUN=N` those of release 1.1 with the ECO'd top, and `make handoff-views
HANDOFF_ROOT=DIR HANDOFF_RUN=N` does the same for another build folder without running the flow (`make handoff-cases`
for its bad inputs). The installed tools
the project needs are OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 PDK
(`$PDK_ROOT/ihp-sg13g2`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and the sign-off command `signoff`.
