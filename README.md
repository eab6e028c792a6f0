# Waterline-VCAT

Waterline-VCAT is the four-port STM-16 virtual-concatenation differential-delay
emulator of a transport tester's impairment ASIC. Each port takes a framed
STM-16 on a 32-bit bus, delays each of its 16 AU-4s by a set number of bytes in
four 2048x64 SRAMs, rewrites the H4 byte of each VC-4 member as software and a
scheduled event list direct, recomputes B3, and sends the stream out with fresh
AU-4 pointers. It is built in IHP SG13G2 at 85 MHz as a top level, `vcat_top`,
with four hardened `vcat_port` partitions and 17 SRAMs.

![The routed top, 6,700 x 4,120 um, four vcat_port partitions in a row above the strip](runs/vcat_top_layout.png)

The design is **not signed off**. Both levels are routed to GDS at full size.
In their latest sign-off (run 26) the partition meets setup and hold at every
corner and passes DRC, LVS, crossings, equivalence, gate simulation, power and IR
drop, and the top meets setup, clocks, gate simulation, power and IR drop. Every miss stands in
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

Each figure names its commit and run. Sign-off excerpts of run 26 are in
`runs/excerpts/`. Sign-off figures come from the sign-off command, the others
from the project's own scripts. Figures of the routed levels come from the
databases built at `4d0ede0`; later commits change the top's flow for its
next pass and have not been run.

Closed: throughput, bench runs on RTL and gates, coverage, setup at both
levels, partition hold, DRC and LVS of the partition, IR drop, line clock
insertion, plain channels, scan shift, stop/restart and four-state. Open, as
`signoff/pending` lists with each figure: top hold, slew and load, top DRC
and LVS, mutants, bench run time, flat hold, recovery and insertion,
partition skew and utilization, the die outline and CI time.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Throughput, bytes per line cycle per port | 4 | 4.000 (least of four ports) | `4d0ede0`, sign-off bench (run 26) | met on RTL |
| Bench runs on RTL and gates | all pass | 4 of 4 on RTL, and on both netlists from three random starts and all ones | `4d0ede0`, run 26 | met |
| Coverage | 90% | 98.8% lines, 96.0% branches | `a5e53ad`, run 26 | met |
| Bench run time | 40 s | 124 to 161 s | `a5e53ad`, run 26 | open |
| Mutants | 85% all, 70% control | top 80% (24 of 30), 65% control (13 of 20); partition 90%, 65% control | `4d0ede0`, run 26 | open |
| Setup, slow corner, sign-off | >= 0 | partition met; top met | `4d0ede0`, run 26 | met |
| Hold, sign-off | >= 0 | partition met; top -0.117 ns slow (one scan input) | `4d0ede0`, run 26 | top open |
| Flat timing, all four modes and corners | >= 0 | setup +0.911 ns; hold -0.093 slow, -0.184 fast; recovery -0.296 ns (rst_n to u_port3); removal +0.260 | `4d0ede0`, `make flat-timing` (run 26) | hold, recovery open |
| Skew, core_clk (partition) | 0.8 ns | 1.197 ns slow, 0.491 fast | `4d0ede0`, port-measure (run 24) | open |
| Skew, line clocks (partition) | 0.6 ns | rx 0.668, tx 0.159 ns slow | `4d0ede0`, port-measure (run 24) | rx open |
| Insertion, core_clk, flat | 5.1 ns | 5.365 ns max, 4.652 mean, slow | `4d0ede0`, `make flat-timing` (run 26) | open |
| Insertion, line clocks, flat | 2.7 ns | rx 1.946, tx 1.845 ns slow | `4d0ede0`, `make flat-timing` (run 26) | met |
| Partition utilization | 52% | 54.21% routed | `4d0ede0`, run 24 | open |
| Plain channels | 30 um | none in the partition | `4d0ede0`, run 24 | met |
| DRC, LVS | clean | partition DRC and LVS clean; top: DRC not judged, LVS waits on the partition | `4d0ede0`, run 26 | open |
| Static IR drop | 2% partition, 1% top | within both limits | `4d0ede0`, run 26 | met |
| Die outline | about 2:1 | 6,700 x 4,120 um (1.63:1) | `b7f9335`, run 06 | open |
| Eight stop/restart runs on final netlists | all pass | 8 of 8 | `4d0ede0`, `make stop-restart` (run 26) | met (tx release only bounded) |
| Scan shift, every chain | all chains | 26 of 26 | `4d0ede0`, `make scan-shift` (run 26) | met |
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
| `doc/` | specification, interface, design review, verification plan, model |
| `runs/` | table of runs, run records and layout pictures |

## Commands

The test command, which `.ci/run` calls, is `make ci`. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the model tests,
the four-state run and its bad cases, the partition flow through placement
with its checks, and the early sign-off of both levels. It passed in a fresh
clone with an empty HOME at commit `4a497a6`, in 58 minutes while two sign-off
runs shared the machine.

`make -f flow/flow.mk` builds both levels to GDS and measures them. The ECO
stages `port-eco` and `top-eco` stand outside the chain to the final stage,
because their incremental detailed route stops on diagonal steps at SRAM and
die-edge pins (runs 16 and 25). `make flat-timing` also reports the clock
insertion at every register of the flat design; that report's own failure on
a bad input has not been shown yet.
`make four-state`, `make scan-shift`, `make stop-restart` and `make flat-timing`
run the project's own checks (each with a `-cases` target for its bad inputs), and `make signoff` runs the sign-off command on
both levels. The installed tools
the project needs are OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 PDK
(`$PDK_ROOT/ihp-sg13g2`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and the sign-off command `signoff`.
