# Waterline-VCAT

Waterline-VCAT is the four-port STM-16 virtual-concatenation differential-delay
emulator of a transport tester's impairment ASIC. Each port takes a framed
STM-16 on a 32-bit bus, delays each of its 16 AU-4s by a set number of bytes in
four 2048x64 SRAMs, rewrites the H4 byte of each VC-4 member as software and a
scheduled event list direct, recomputes B3, and sends the stream out with fresh
AU-4 pointers. It is built in IHP SG13G2 at 85 MHz as a top level, `vcat_top`,
with four hardened `vcat_port` partitions and 17 SRAMs.

![The routed top, 6,700 x 4,120 um, four vcat_port partitions in a row above the strip](runs/vcat_top_layout.png)

The partition `vcat_port` is **signed off**: its whole sign-off run of run 27
(databases of `c77b7a1`, bench of `46e4c98`) ends in `SIGNOFF PASS vcat_port`
with 28 checks passed. The top `vcat_top` is **not signed off**. Rebuilt on the
routed partition's views, its whole sign-off of run 27 passes setup and hold
at every corner, DRC, LVS, levels, macros, clocks, SDC, gate simulation, power
and IR drop. It misses on 13 of 20 control mutants (14 needed), and 8 pins on the partitions' `cfg_rdata[29]` outputs
stay over its 1.5 ns edge limit (worst 1.592 ns). Every miss stands in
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

Each figure names its commit and run. Sign-off excerpts of runs 26 and 27
are in `runs/excerpts/`. Sign-off figures come from the sign-off command, the
others from the project's own scripts. Figures of run 27 come from the
partition built at `c77b7a1` and the top built at `82e5cc9`.

Closed: the partition's sign-off, throughput, bench runs on RTL and gates,
coverage, setup and hold at both levels, partition mutants, DRC and LVS of the
partition and the top, IR drop, line clock skew and insertion, flat functional timing,
plain channels, scan shift, stop/restart and four-state. Open, as `signoff/pending` lists with each
figure: top slew, top control mutants, bench run time, flat shift-mode hold, core insertion and skew,
partition utilization, the die outline and CI time.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Throughput, bytes per line cycle per port | 4 | 4.000 (least of four ports) | `46e4c98`, sign-off bench (run 27) | met on RTL |
| Bench runs on RTL and gates | all pass | 4 of 4 on RTL, and on both netlists from random starts and all ones | `46e4c98`, run 27 | met |
| Coverage | 90% | passes at both levels | `46e4c98`, run 27 | met |
| Bench run time | 40 s | 131 s alone, 113 to 144 s in sign-off runs | `46e4c98`, run 27 | open |
| Mutants | 85% all, 70% control | partition 93% (28 of 30), 70% control (14 of 20); top 87% (26 of 30), 65% control (13 of 20) | `46e4c98`, run 27 and CI at `80de2bd` | partition met, top control open |
| Setup, slow corner, sign-off | >= 0 | partition +0.189 ns; top met | `c77b7a1`, `82e5cc9`, run 27 | met |
| Hold, sign-off | >= 0 | partition +0.019 ns; top met | `c77b7a1`, `82e5cc9`, run 27 | met |
| Slew and load, sign-off | limits | partition met; top 8 pins at up to 1.592 ns against its 1.5 ns | `82e5cc9`, run 27 | top open |
| Flat timing, all four modes and corners | >= 0 | functional setup +0.749, hold +0.053 slow and +0.022 fast, recovery +2.162, removal +0.262 ns; shift hold -0.353 ns slow, -0.090 fast | `82e5cc9`, `make flat-timing` (run 27) | shift hold open |
| Skew, core_clk (partition) | 0.8 ns | 1.160 ns slow (registers alone 0.859), 0.482 fast | `c77b7a1`, port-measure (run 27) | open |
| Skew, line clocks (partition) | 0.6 ns | rx 0.586, tx 0.138 ns slow | `c77b7a1`, port-measure (run 27) | met |
| Insertion, core_clk, flat | 5.1 ns | 6.366 ns max, 4.900 mean, slow | `82e5cc9`, `make flat-timing` (run 27) | open |
| Insertion, line clocks, flat | 2.7 ns | rx 1.877, tx 1.826 ns slow | `82e5cc9`, `make flat-timing` (run 27) | met |
| Partition utilization | 52% | 54.27% routed | `c77b7a1`, run 27 | open |
| Plain channels | 30 um | none in the partition | `c77b7a1`, run 27 | met |
| DRC, LVS | clean | both levels clean | `c77b7a1`, `82e5cc9`, run 27 | met |
| Static IR drop | 2% partition, 1% top | within both limits | `c77b7a1`, `82e5cc9`, run 27 | met |
| Die outline | about 2:1 | 6,700 x 4,120 um (1.63:1) | `b7f9335`, run 06 | open |
| Eight stop/restart runs on final netlists | all pass | 8 of 8 | `82e5cc9`, `make stop-restart` (run 27) | met (tx release only bounded) |
| Scan shift, every chain | all chains | 26 of 26, longest 2,833 flops | `82e5cc9`, `make scan-shift` (run 27) | met |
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
runs shared the machine. It passed again in a fresh clone at `80de2bd`, in 68 minutes with
SIGNOFF_J=4 beside the top's sign-off.

`make -f flow/flow.mk` builds both levels to GDS and measures them. The ECO
stages `port-eco` and `top-eco` stand outside the chain to the final stage,
because their incremental detailed route stops on diagonal steps at SRAM and
die-edge pins (runs 16 and 25). `make flat-timing` also reports the clock
insertion at every register of the flat design; its bad input `cut_clock`
failed on that report with run 27's netlists (`make flat-timing-cases`).
`make four-state`, `make scan-shift`, `make stop-restart` and `make flat-timing`
run the project's own checks (each with a `-cases` target for its bad inputs), and `make signoff` runs the sign-off command on
both levels. The installed tools
the project needs are OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 PDK
(`$PDK_ROOT/ihp-sg13g2`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and the sign-off command `signoff`.
