# Waterline-VCAT

Waterline-VCAT is the four-port STM-16 virtual-concatenation differential-delay
emulator of a transport tester's impairment ASIC. Each port takes a framed
STM-16 on a 32-bit bus, delays each of its 16 AU-4s by a set number of bytes in
four 2048x64 SRAMs, rewrites the H4 byte of each VC-4 member as software and a
scheduled event list direct, recomputes B3, and sends the stream out with fresh
AU-4 pointers. It is built in IHP SG13G2 at 85 MHz as a top level, `vcat_top`,
with four hardened `vcat_port` partitions and 17 SRAMs.

![The routed top of the final build, 7,658 x 3,786 um (2:1), four vcat_port partitions in a row above the strip](runs/vcat_top_layout.png)

**Signed off.** The build of run 28 (partition of `7c61e2d`, top of
`a0b2220` with `cc6c363`, 6,700 x 4,120 um) gives `SIGNOFF PASS vcat_port`
and then `SIGNOFF PASS vcat_top` in run 29, whole runs with `--record` and
the present locked limits (excerpts in `runs/excerpts/29_signoff_*.txt`).
The project's own checks on that build meet every target except core skew,
rx skew, partition utilization and the die outline (run 28).

**Final build.** The RTL then gained the pointer hold after a new data flag
(`9c869de`), and both levels were rebuilt from synthesis on a 2:1 outline
with a redesigned partition clock tree (run 29, flow of `84fc2b8`).
The routed partition of that build meets its skew, insertion,
utilization and channel targets, with core skew 0.700 ns and utilization
51.99%. Its partition's sign-off fails on three items (two shift and functional
hold endpoints, and one scan enable net's slew after detailed route's antenna
repair), and its top, whose flat timing passes all 16 checks, was not signed
off for that reason. Its flat core skew is 3.055 ns, from one top register
that the tree builder leaves behind a clone of the root buffer of the top's
register tree, for a reason not yet found. A second partition iteration (`8884ecb`) mended
the lane 0 hold but not the other two, and lost setup, so its repair hook was
removed again (`b2012f9`). Run 29's record
(`runs/29_two_to_one_outline.rst`) gives the figures and causes.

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
command, the others from the project's own scripts. "Run 28 build" is the
build that signed off in run 29; "final" is the 2:1 build of run 29.

Closed: sign-off of both levels on the run 28 build, throughput, bench runs,
coverage, mutants, setup and hold, slew, DRC and LVS, IR drop, flat timing,
insertion, plain channels, scan shift, stop/restart release and four-state;
on the final build also core and line clock skew in the partition,
partition utilization and the die outline. Open, as `signoff/pending` lists
with each figure: the final partition's shift and functional hold and one slew (the final build is not signed off), flat core skew of the final build, bench run time, the rx re-tracking time in the stop/restart runs, and CI time. The ECO stage stays out of the chain to the final stage (runs 16, 25, 28), and the hand-off views and integration notes describe the signed-off run 28 build.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Sign-off, both levels | SIGNOFF PASS | run 28 build: `vcat_port` PASS (29 checks), `vcat_top` PASS (30 checks); final build: `vcat_port` FAIL (27 passed; hold -0.308 ns shift fast, -0.010 ns func fast, 20 slew pins at 3.137 ns), top not run | run 28 build and final, run 29 | met on run 28 build, final open |
| Throughput, bytes per line cycle per port | 4 | 4.000 (least of four ports) | `4716df0` bench, run 29 | met on RTL |
| Bench runs on RTL | all pass | 4 of 4 with the pointer hold case on the RTL of `9c869de`; 2 of 4 on `962ea81` | `4716df0`, bench check, run 29 | met |
| Bench runs on gates | all pass | both netlists from random starts and all ones | run 28 build, run 29 sign-off | met |
| Coverage | 90% | passes at both levels | run 29 sign-off | met |
| Bench run time | 40 s | 118 to 155 s | run 29 | open |
| Mutants | 85% all, 70% control | partition 93% (28 of 30), 70% control (14 of 20); top 87% (26 of 30), 80% control (16 of 20, mutant 91 now caught) | run 29 sign-off; top in CI at `034efc8` | met |
| Setup and hold, both modes and corners, sign-off | >= 0 | partition +0.152 / +0.014 ns; top +0.752 / +0.138 ns | run 28 build, run 29 | met |
| Slew, capacitance, fanout, sign-off | limits | met at both levels | run 28 build, run 29 | met |
| Flat timing, both modes and corners | >= 0 | final: functional setup +0.699, hold +0.031 slow and +0.008 fast, recovery +1.459, removal +0.248 ns; shift hold +0.031 slow, +0.008 fast (16 of 16) | `84fc2b8`, `make flat-timing` (run 29) | met |
| Skew, core_clk | 0.8 ns | final partition 0.700 slow, 0.301 fast, second iteration 0.671; final flat 3.055 (one register on a cloned root buffer); run 28 partition 1.160, flat 1.389 | `c2be793` final, run 29; run 28 | partition met, flat open |
| Skew, line clocks | 0.6 ns | final flat rx 0.065, tx 0.346 slow; final partition rx 0.062, tx 0.329; run 28 rx 0.629 partition, 0.661 flat | `84fc2b8` final, `make flat-timing` (run 29) | met on final |
| Insertion, core_clk | 5.1 ns | final flat 4.978 ns slow; run 28 flat 5.046 | `84fc2b8`, `make flat-timing` (run 29) | met |
| Insertion, line clocks | 2.7 ns | final flat rx 0.717, tx 1.534 ns slow | `84fc2b8`, `make flat-timing` (run 29) | met |
| Partition utilization | 50 to 52% | final 51.99% routed; run 28 54.28% | `c2be793` final, run 29 | met on final |
| Plain channels | 30 um | none in the partition | final, run 29 | met |
| Die outline | about 2:1, 6.35 and 29.0 mm2 | final 7,658 x 3,786 um (2.02:1, 28.99 mm2), partition 6.345 mm2; run 28 1.63:1 | `84fc2b8` final, run 29 | met on final |
| DRC, LVS | clean | both levels clean | run 28 build, run 29 sign-off | met |
| Static IR drop | 2% partition, 1% top | 0.068% and 0.083% | run 28 build, run 29 sign-off | met |
| Eight stop/restart runs | all pass | 8 of 8, release 6 to 7 own cycles with FIFOs empty, least high and low 6.429 ns; rx ports track again 65,900 line cycles from reset, beyond the 50,000-cycle run | run 28 netlists, `make stop-restart` (run 29) | met, rx re-tracking open |
| Scan shift, every chain | all chains | 26 of 26, longest 2,833 flops | run 28 netlists (run 28) | met |
| Four-state, no control output unknown | none | 0 unknown | CI at `034efc8` (run 29) | met |
| CI time | 20 min | 76 min in a fresh clone, mutants 61 | `034efc8`, run 29 | open |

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
| `doc/` | specification, interface, design review, verification plan, model, integration notes |
| `runs/` | table of runs, run records and layout pictures |

## Commands

The test command, which `.ci/run` calls, is `make ci`. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the model tests,
the four-state run and its bad cases, the partition flow through placement
with its checks, and the early sign-off of both levels. It passed in a fresh
clone with an empty HOME at `034efc8`, in 76 minutes with SIGNOFF_J=3 and
FLOW_CORES=3 beside a sign-off and two flow runs, the mutants taking 61 of
them.

`make -f flow/flow.mk` builds both levels to GDS and measures them. The ECO
stages `port-eco` and `top-eco` stand outside the chain to the final stage,
because their incremental detailed route stops on wires that begin with an
extended point at SRAM and die-edge pins, and with those wires removed, a
detailed route in a new session took up every net again (runs 16, 25 and 28). `make flat-timing` also reports the clock
insertion at every register of the flat design; its bad input `cut_clock`
failed on that report with run 27's netlists (`make flat-timing-cases`).
`make four-state`, `make scan-shift`, `make stop-restart` and `make flat-timing`
run the project's own checks (each with a `-cases` target for its bad inputs). `make signoff` builds both levels to
GDS, runs the sign-off command with `--record` on the partition and then the top, and then every one of those checks and
the floorplan, scan, clock tree and utilization checks of both levels on the same build. It goes on past a failed step
and ends with one line for each step and its log, failing if any step failed. A sign-off step passes only on
`SIGNOFF PASS` (`make signoff-summary-cases` shows the summary failing on one fake failing step). `make handoff
HANDOFF_RUN=N` writes the views for chip integration to `build/handoff` with a checked manifest, and `make handoff-views
HANDOFF_ROOT=DIR HANDOFF_RUN=N` does the same for another build folder without running the flow (`make handoff-cases`
for its bad inputs). The installed tools
the project needs are OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 PDK
(`$PDK_ROOT/ihp-sg13g2`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and the sign-off command `signoff`.
