# Waterline-VCAT

Waterline-VCAT is the four-port STM-16 virtual-concatenation differential-delay
emulator of a transport tester's impairment ASIC. Each port takes a framed
STM-16 on a 32-bit bus, delays each of its 16 AU-4s by a set number of bytes in
four 2048x64 SRAMs, rewrites the H4 byte of each VC-4 member as software and a
scheduled event list direct, recomputes B3, and sends the stream out with fresh
AU-4 pointers. It is built in IHP SG13G2 at 85 MHz as a top level, `vcat_top`,
with four hardened `vcat_port` partitions and 17 SRAMs.

![The routed top, 6,700 x 4,120 um, four vcat_port partitions in a row above the strip](runs/vcat_top_layout.png)

The design is **not signed off**. Both levels are routed to GDS at full size
and have had one whole sign-off run each (run 23); every miss stands in
`signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen as of commit `307d856`. After freeze an RTL
change needs a reason from a report, a review or a failing test. The partition
outline is 1,638.72 x 3,711.96 um (52.06% placed), and the die outline that
gives is 6,700 x 4,120 um (27.60 mm2), for the die area goal.

## Targets and measured results

Each figure names its commit and run. Sign-off excerpts of run 23 are in `runs/excerpts/`. Closed: throughput, bench runs and coverage, line clock skew and insertion, plain channels, partition DRC and LVS, scan shift, stop/restart, four-state. Open: everything else in the table, as `signoff/pending` lists. Sign-off figures come from the
sign-off command; the others from the project's own scripts.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Throughput, bytes per line cycle per port | 4 | 4.000 (least of four ports) | `8119ec7`, bench `+test=workload` (run 22) | met on RTL |
| Bench runs on RTL | all pass | 4 of 4, coverage 98.9% lines, 96.2% branches | `88796ef`, CI | met |
| Bench run time | 40 s | 110 s | `8119ec7`, run 22 | open |
| Mutants | 85% all, 70% control | 66.7%, 55% | `88796ef`, run 23 | open |
| Setup, slow corner, sign-off | >= 0 | -0.195 ns partition, -0.720 ns top | `c96ab45`, run 23 | open |
| Hold, sign-off | >= 0 | -0.022 ns partition, -0.142 ns top (fast) | `c96ab45`, run 23 | open |
| Flat timing, all four modes and corners | >= 0 | setup +0.165, hold -0.256 ns, recovery +2.186, removal +0.234 | `c96ab45`, run 23 | hold open |
| Skew, core_clk (partition) | 0.8 ns | 1.033 ns slow, 0.452 fast | `1ccba0e`, run 14 | open |
| Skew, line clocks (partition) | 0.6 ns | rx 0.534, tx 0.194 ns slow | `1ccba0e`, run 14 | met |
| Insertion, core_clk | 5.1 ns | 2.622 ns in the partition; top registers 4.864 ns | `1ccba0e`, runs 14 and 23 | flat figure open |
| Insertion, line clocks (partition) | 2.7 ns | rx 1.761, tx 1.783 ns slow | `1ccba0e`, run 14 | met |
| Partition utilization | 52% | 52.06% placed, 53.81% routed | `1ccba0e`, run 14 | routed open |
| Plain channels | 30 um | none in the partition, 29.76 um at the top | `c96ab45`, run 23 | met |
| DRC, LVS | clean | partition clean; top DRC killed by memory | `c96ab45`, run 23 | top open |
| Die outline | about 2:1 | 6,700 x 4,120 um (1.63:1) | `b7f9335`, run 06 | open |
| Eight stop/restart runs on final netlists | all pass | 8 of 8 | `c96ab45`, `make stop-restart` | met (tx release only bounded) |
| Scan shift, every chain | all chains | 26 of 26 | `c96ab45`, `make scan-shift` | met |
| Four-state, no control output unknown | none | 0 unknown | `262bd43` | met |
| Static IR drop | 2% partition, 1% top | not judged: workload period | `c96ab45`, run 23 | open |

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
with its checks, and the early sign-off of both levels. It took 44 minutes in
a fresh clone at commit `88796ef`.

`make -f flow/flow.mk` builds both levels to GDS and measures them.
`make four-state`, `make scan-shift`, `make stop-restart` and `make flat-timing`
run the project's own checks (each with a `-cases` target for its bad inputs), and `make signoff` runs the sign-off command on
both levels. The installed tools
the project needs are OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 PDK
(`$PDK_ROOT/ihp-sg13g2`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and the sign-off command `signoff`.
