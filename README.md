# Waterline-VCAT

Waterline-VCAT is the four-port STM-16 virtual-concatenation differential-delay
emulator of a transport tester's impairment ASIC. Each port takes a framed
STM-16 on a 32-bit bus, delays each of its 16 AU-4s by a set number of bytes in
four 2048x64 SRAMs, rewrites the H4 byte of each VC-4 member as software and a
scheduled event list direct, recomputes B3, and sends the stream out with fresh
AU-4 pointers. It is built in IHP SG13G2 at 85 MHz as a top level, `vcat_top`,
with four hardened `vcat_port` partitions and 17 SRAMs.

![The routed top, 6,700 x 4,120 um, four vcat_port partitions in a row above the strip](runs/vcat_top_layout.png)

The partition `vcat_port` is **signed off**: its whole sign-off run of run 28
(databases of `7c61e2d`, bench of `a65d84b`) ends in `SIGNOFF PASS vcat_port`
with 28 checks passed. The top `vcat_top` is **not signed off**. Its whole
sign-off of run 28 (top of `6ea60af`) passes setup, the control mutants (15
of 20), clocks, macros, gate simulation, power and IR drop. It misses on one
shift-mode hold endpoint (`reg_wdata[21]`, -0.007 ns at the fast corner) and
three pins of one strip net at 1.541 ns against its 1.5 ns edge limit. Its
DRC was killed for want of memory, and its LVS and levels checks ran before
the partition's passing run was recorded, so those three need a run of their
own after the partition's. A third top trial with the flow's fixes for both misses (`a0b2220`,
`cc6c363`) passes slack (setup +0.752, hold +0.138 ns), electrical and clocks
in a partial sign-off run; its whole sign-off has not been run. Every miss stands in
`signoff/pending` with its figure.

**RTL freeze.** The RTL was frozen as of commit `307d856`. After freeze an RTL
change needs a reason from a report, a review or a failing test. One change
followed, in `962ea81`: gate-level simulation from a random start counted a
transmit restart that never happened, because the transmit clock gate stayed
shut through reset, so the gate now opens while its reset is held (the
read stage's assertions also wait for reset). The partition outline is
1,638.72 x 3,711.96 um, and the die outline that gives is 6,700 x 4,120 um
(27.60 mm2), for the die area goal.

## Targets and measured results

Each figure names its commit and run. Sign-off excerpts of runs 26 to 28
are in `runs/excerpts/`. Sign-off figures come from the sign-off command, the
others from the project's own scripts. Figures of run 28 come from the
partition built at `7c61e2d` and the top built at `6ea60af`.

Closed: the partition's sign-off, throughput, bench runs on RTL and gates,
coverage, setup at both levels, mutants at both levels, DRC and LVS of the
partition, IR drop, flat timing in both modes, core and line clock
insertion, tx skew, plain channels, scan shift, stop/restart and four-state.
Open, as `signoff/pending` lists with each figure: the top's shift-mode hold
and slew, the top's DRC, LVS and levels in run 28, core skew, rx skew, bench
run time, partition utilization, the die outline and CI time.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Throughput, bytes per line cycle per port | 4 | 4.000 (least of four ports) | `a65d84b`, sign-off bench (run 28) | met on RTL |
| Bench runs on RTL and gates | all pass | 4 of 4 on RTL, and on both netlists from random starts and all ones | `a65d84b`, run 28 | met |
| Coverage | 90% | passes at both levels | `a65d84b`, run 28 | met |
| Bench run time | 40 s | 146 s alone, 109 to 144 s in sign-off runs | `a65d84b`, run 28 | open |
| Mutants | 85% all, 70% control | partition 93% (28 of 30), 70% control (14 of 20); top 87% (26 of 30), 75% control (15 of 20) | `a65d84b`, run 28 | met |
| Setup, slow corner, sign-off | >= 0 | partition +0.152 ns; top met | `7c61e2d`, `6ea60af`, run 28 | met |
| Hold, sign-off | >= 0 | partition +0.014 ns; top -0.007 ns at one shift-mode endpoint, fast corner | `7c61e2d`, `6ea60af`, run 28 | top open |
| Slew and load, sign-off | limits | partition met; top 3 pins at 1.541 ns against its 1.5 ns | `6ea60af`, run 28 | top open |
| Flat timing, all four modes and corners | >= 0 | functional setup +0.723, hold +0.046 slow and +0.032 fast, recovery +1.881, removal +0.257 ns; shift hold +0.020 slow, +0.025 fast | `6ea60af`, `make flat-timing` (run 28) | met |
| Skew, core_clk | 0.8 ns | partition 1.160 ns slow (registers alone 0.859); flat 1.389 ns slow, 0.613 fast | `7c61e2d`, `6ea60af`, port-measure and flat timing (run 28) | open |
| Skew, line clocks | 0.6 ns | rx 0.629 ns in the partition and 0.661 flat, tx 0.223 flat, slow | `7c61e2d`, `6ea60af`, run 28 | rx open |
| Insertion, core_clk, flat | 5.1 ns | 5.046 ns max, 4.397 mean, slow | `6ea60af`, `make flat-timing` (run 28) | met |
| Insertion, line clocks, flat | 2.7 ns | rx 1.889, tx 1.889 ns slow | `6ea60af`, `make flat-timing` (run 28) | met |
| Partition utilization | 52% | 54.28% routed | `7c61e2d`, run 28 | open |
| Plain channels | 30 um | none in the partition | `7c61e2d`, run 28 | met |
| DRC, LVS | clean | partition clean (run 28); top clean in run 27, not judged in run 28 (DRC killed for memory, LVS before the partition's record) | `7c61e2d`, `82e5cc9`, runs 27 and 28 | top open |
| Static IR drop | 2% partition, 1% top | within both limits | `7c61e2d`, `6ea60af`, run 28 | met |
| Die outline | about 2:1 | 6,700 x 4,120 um (1.63:1) | `b7f9335`, run 06 | open |
| Eight stop/restart runs on final netlists | all pass | 8 of 8, release 6 to 7 own cycles at the synchronizer, reset asserted 24.9 to 26.9 core cycles after the last edge | `7c61e2d`, `6ea60af`, `make stop-restart` (run 28) | met |
| Scan shift, every chain | all chains | 26 of 26, longest 2,833 flops | `7c61e2d`, `6ea60af`, `make scan-shift` (run 28) | met |
| Four-state, no control output unknown | none | 0 unknown | `4a497a6`, CI (run 26) | met |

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
clone with an empty HOME at commit `4a497a6`, in 58 minutes while two sign-off
runs shared the machine. It passed again in a fresh clone at `b1ff595`, in 70
minutes with SIGNOFF_J=3 and FLOW_CORES=4 beside the top's sign-off and a top
trial, the mutants taking 57 of them.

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
