# ============================================================================
# vcat_top_eco.toml : sign-off of the top after the status ECO
# ============================================================================
include  = "signoff/vcat_top_eco.limits.toml"
design   = "eco/design.json"
name     = "vcat_top_eco"
patience = 4

[files]
synth = "build/flow/vcat_top/results/ihp-sg13g2/vcat_top/eco/1_2_yosys.v"
odb   = "build/flow/vcat_top/results/ihp-sg13g2/vcat_top/eco/6_final.odb"
gds   = "build/flow/vcat_top/results/ihp-sg13g2/vcat_top/eco/6_final.gds"

# ----------------------------------------------------------------------------
# What the ECO must leave as release 1.0 routed it
# ----------------------------------------------------------------------------
[frozen]
start  = "build/flow/vcat_top/results/ihp-sg13g2/vcat_top/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regport.clear_on_read*", "_22625_", "_22626_", "_22627_", "_22628_", "_22629_", "_22630_"]
reason = "the STATUS_CONTROL flop is the one new sink of the clock tree, on the nearest ungated leaf with room under the fanout limit (a leaf of the top's register tree with 3 sinks in run 35); _22625_ to _22630_ were the old next-state cone of reg_rdata[0], removed when the patched synthesis' cone replaced it"

# Bounds of the ECO, derived in the run record from the edit's own lists on
# run 38's top before its route: the 263 logic cells of the edit (antenna
# diodes and fillers are not counted), the 6 cells of the old read data cone,
# none resized or moved, and at most 1,359 nets rerouted: the 1,182 that the
# edit frees (415 with changed pins, 767 crossing a new cell) and 15% more
# for the held nets that the router's violations and the antenna rounds add
# (9% in the trial of run 33)
[[goal]]
figure = "cells_added"
max    = 263

[[goal]]
figure = "cells_removed"
max    = 6

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1359

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "vcat_port"
lef  = "build/flow/views/vcat_port.lef"
lib  = { slow = "build/flow/views/vcat_port_slow.lib", typical = "build/flow/views/vcat_port_typ.lib", fast = "build/flow/views/vcat_port_fast.lib" }
gds  = "build/flow/vcat_port/results/ihp-sg13g2/vcat_port/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vcat_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vcat_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, stitched by the flow after placement
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones after floorplan and are stitched after global placement"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["reg_req"]
reason = "register host request of the four-phase handshake, synchronized into the core"

[[crossing]]
scheme = "qualified"
from   = ["reg_we", "reg_wdata", "reg_addr"]
reason = "held by the host from before the request rises until the acknowledge, and taken only once the synchronized request shows (Interface, register access)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_reset.region_retime", "u_clock_reset.u_core_reset.stage1", "u_clock_reset.u_core_reset.stage2"]
reason = "rst_n asserts the core reset synchronizer and the region retiming stage, which release on core_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_port*.rst_n"]
reason = "each partition takes rst_n into its own line-domain reset synchronizers and core retiming flop, whose crossings the partition's configuration lists"

[[crossing]]
scheme = "static"
from   = ["u_port*.cfg_rdata[30]", "u_port*.cfg_rdata[31]"]
reason = "tied low inside each partition, so the partition's timing view gives them no clock (Interface, section 4)"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload run drives every line clock free at its own rate and phase.
[power]
workload = "test=workload"
