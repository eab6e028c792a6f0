# ============================================================================
# vcat_port.toml : sign-off configuration of the port partition
# ============================================================================
include = "signoff/vcat_port.limits.toml"
design  = "designs/vcat_port.json"
name    = "vcat_port"

[files]
synth = "build/flow/vcat_port/results/ihp-sg13g2/vcat_port/base/1_2_yosys.v"
odb   = "build/flow/vcat_port/results/ihp-sg13g2/vcat_port/base/6_final.odb"
gds   = "build/flow/vcat_port/results/ihp-sg13g2/vcat_port/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vcat_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vcat_port_shift.sdc"]

# ----------------------------------------------------------------------------
# Partition budgets, the top's share plus its port buffer and stub
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "rx_*"
modes     = ["func"]
input_ns  = [0.0, 6.1]

[[timing.port]]
name      = "tx_fsync"
modes     = ["func"]
input_ns  = [0.0, 6.1]

[[timing.port]]
name      = "tx_*"
modes     = ["func"]
output_ns = [0.0, 5.4]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver    = "sg13g2_buf_4"
load_ff   = 30

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "sg13g2_buf_4"
load_ff    = 30

# ----------------------------------------------------------------------------
# Scan, stitched by the flow after placement
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones after floorplan and are stitched after global placement"
