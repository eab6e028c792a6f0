# Waterline-VCAT

Waterline-VCAT is the four-port STM-16 virtual-concatenation differential-delay
emulator of a transport tester's impairment ASIC. Each port takes a framed
STM-16 on a 32-bit bus, delays each of its 16 AU-4s by a set number of bytes in
four 2048x64 SRAMs, rewrites the H4 byte of each VC-4 member as software and a
scheduled event list direct, recomputes B3, and sends the stream out with fresh
AU-4 pointers. It is built in IHP SG13G2 at 85 MHz as a top level, `vcat_top`,
with four hardened `vcat_port` partitions and 17 SRAMs.

![The routed vcat_port partition, 1,638.7 x 3,708.2 um, four 2048x64 SRAMs at the north and south edges](runs/vcat_port_layout.png)

The design is **not signed off**. The RTL and its testbench pass all nine
bench runs, the partition is routed to GDS with no router or antenna marker,
and the top is placed but not yet routed. No whole sign-off run has been made
at either level, and the RTL is not frozen.

## Targets and measured results

The following table gives each target of the requirements against the
figure measured so far, with the commit and run that gave it. A dash means not
measured yet.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Throughput, bytes per line cycle per port | 4 | 4.000 (least of four ports) | `73f1eb3`, bench `+test=workload` (run 20) | met on RTL |
| Bench runs on RTL | all pass | 9 of 9 (20 of 20 items) | `73f1eb3`, run 20 | met |
| Bench run time (sign-off's wish) | 40 s | 335 s | `73f1eb3`, run 20 | open |
| Setup, slow corner, partition (routed) | >= 0 | +0.764 ns core, +1.619 ns rx, +1.616 ns tx | `9295447`, run 11 | met, own report |
| Hold, partition (routed) | >= 0 | -0.017 ns slow, -0.037 ns fast (core_clk) | `9295447`, run 11 | open |
| Setup, slow corner, top (placed, ideal clocks) | >= 0 | +0.341 ns core, -0.136 ns rx_clk_3 | `b7f9335`, run 06 | placement goal met |
| Setup, hold, recovery, removal at sign-off, both modes | >= 0 | - | - | not run |
| Skew, core_clk | 0.8 ns | 0.948 ns slow, 0.394 ns fast (partition) | `9295447`, run 11 | open |
| Skew, line clocks | 0.6 ns | 0.470 ns rx, 0.209 ns tx (partition, slow) | `9295447`, run 11 | met in partition |
| Insertion delay, core_clk | 5.1 ns | 3.331 ns (partition, slow) | `9295447`, run 11 | met in partition |
| Insertion delay, line clocks | 2.7 ns | 2.288 ns rx, 2.001 ns tx (partition, slow) | `9295447`, run 11 | met in partition |
| Partition utilization | 52% | 52.06% placed on 1,638.7 x 3,712.0 um; 55.09% routed | `c8d296f`, CI placement; `9295447`, run 11 | open after routing |
| Plain channels | 30 um | none in the partition | `9295447`, run 11 | met in partition |
| Static IR drop per rail | 2% partition, 1% top | 0.20% VDD, 0.44% VSS (flow's estimate, partition) | `9295447`, run 11 | estimate only |
| Die outline | about 2:1 | 6,700 x 4,120 um (1.63:1) | `b7f9335`, run 06 | open |
| Partition cells (planned 18,000, limit 54,000 synthesized) | - | 57,128 placed, 63,009 routed | `9295447`, runs 08 and 11 | over plan |
| Eight netlist stop/restart runs | all pass | - | - | not built |
| DRC, LVS | clean | - | - | not run |
| Four-state run, no control output unknown after reset | none unknown | 0 of 1,257 samples (RTL and both levels' netlists) | `262bd43`, `make four-state` | met |
| Scan shift through every chain | all chains | 18 of 26 chains (netlists of `9295447`) | `262bd43`, `make scan-shift` | fix committed, not rerun |

Each open item stands in `signoff/pending` with its figure and cause. The
partition figures come from the project's own reports (runs 08 to 11), not
from the sign-off command.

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
command's lock, design and bench checks, the model tests, the partition flow
through placement with its checks, and the early sign-off of both levels.

`make -f flow/flow.mk` builds both levels to GDS and measures them (the top
stops at global route for now), `make four-state` and `make scan-shift` run
the project's own simulations, and `make signoff` runs the sign-off command on
both levels. The installed tools
the project needs are OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 PDK
(`$PDK_ROOT/ihp-sg13g2`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and the sign-off command `signoff`.
