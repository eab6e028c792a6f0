# Waterline-VCAT

Waterline-VCAT is the four-port STM-16 virtual-concatenation differential-delay
emulator of a transport tester's impairment ASIC. Each port takes a framed
STM-16 on a 32-bit bus, delays each of its 16 AU-4s by a set number of bytes in
four 2048x64 SRAMs, rewrites the H4 byte of each VC-4 member as software and a
scheduled event list direct, recomputes B3, and sends the stream out with fresh
AU-4 pointers. It is built in IHP SG13G2 at 85 MHz as a top level, `vcat_top`,
with four hardened `vcat_port` partitions and 17 SRAMs.

LAYOUT_PICTURE

The design is **not signed off**. STATUS_LINE

## Targets and measured results

RESULTS_TABLE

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

`make -f flow/flow.mk port-place top-place` builds the placed levels, and
`make signoff` runs the sign-off command on both levels. The installed tools
the project needs are OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 PDK
(`$PDK_ROOT/ihp-sg13g2`), Yosys, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and the sign-off command `signoff`.
