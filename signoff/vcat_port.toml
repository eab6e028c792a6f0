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

# The event SRAM at the top, which the partition's bench also builds
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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

# ----------------------------------------------------------------------------
# Reserved register bits
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no port register has a field above bit 29, so these bits read as zero (Interface, section 4)"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]",
          "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable port register field uses bits 14, 15 or 27 to 31 (Interface, section 4)"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# rst_n clears the retiming flop of the top's core reset. Its data input is
# that reset, which the top holds low for two more core cycles after rst_n
# rises, so the flop never samples a change at its release.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["core_rst_q"]
reason = "asynchronous clear only; the data input is already synchronous and low at release (Specification, clocks and resets)"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_clock_monitor.line_run"]
reason = "rst_n and the core's run request for each line direction assert the line-domain reset synchronizers, which release on the line clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray", "u_rx_fifo.read_binary[3]",
          "u_tx_fifo.write_gray", "u_tx_fifo.read_gray", "u_tx_fifo.read_binary[3]"]
reason = "Gray-coded FIFO pointers; synthesis merges the top bit of each binary pointer with the Gray pointer's"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_activity.divider[2]", "u_tx_activity.divider[2]"]
reason = "line clock activity, a divided line clock sampled by the core's clock monitor"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_monitor.g_direction[*].u_line_reset.stage2"]
reason = "release of each line-domain reset, returned to the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_shell.sending", "u_tx_shell.restart_request"]
reason = "transmit shell status levels, returned to the core"

[[crossing]]
scheme = "synchroniser"
from   = ["pin_tx_clock_enable"]
reason = "transmit clock gate enable, synchronized on the ungated tx_clk so that the gate switches only while the clock is low"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.storage", "u_tx_fifo.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload run drives every line clock free at its own rate and phase.
[power]
workload = "test=workload"
