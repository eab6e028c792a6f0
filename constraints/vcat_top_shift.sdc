# ==============================================================================
# vcat_top_shift.sdc : top level, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 40.0 [get_ports core_clk]
foreach port {0 1 2 3} {
  create_clock -name rx_clk_$port -period 40.0 [get_ports rx_clk_$port]
  create_clock -name tx_clk_$port -period 40.0 [get_ports tx_clk_$port]
}

set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.40 [get_clocks {rx_clk_* tx_clk_*}]
set_clock_uncertainty -hold  0.05 [get_clocks {rx_clk_* tx_clk_*}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift holds test_mode and scan_en high, which opens the transmit clock gates
# and takes every reset tree root from rst_n.
set_case_analysis 1 [get_ports {test_mode scan_en}]
# The tester holds rst_n inactive for the whole shift.
set_case_analysis 1 [get_ports rst_n]

# ------------------------------------------------------------------------------
# Drive, load and derating
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]
set_max_fanout 8 [current_design]
# Strip and partition nets run for millimetres. Liberty's 2.5 ns limit let
# a buffer_4 drive 0.49 pF into a partition pin at a 2.3 ns edge, so the
# top holds every edge to 1.5 ns and repair buffers those wires.
set_max_transition 1.5 [current_design]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every pin gets 40% of the 40 ns shift period on the clock of its registers.
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {through_in[*] reg_req reg_we reg_addr[*] reg_wdata[*]
                            scan_in_top[*]
                            scan_in_p0[0] scan_in_p0[1] scan_in_p0[2] scan_in_p0[3]
                            scan_in_p1[0] scan_in_p1[1] scan_in_p1[2] scan_in_p1[3]
                            scan_in_p2[0] scan_in_p2[1] scan_in_p2[2] scan_in_p2[3]
                            scan_in_p3[0] scan_in_p3[1] scan_in_p3[2] scan_in_p3[3]}]
set core_outputs [get_ports {through_out[*] reg_ack reg_rdata[*] scan_out_top[*]
                             scan_out_p0[0] scan_out_p0[1] scan_out_p0[2] scan_out_p0[3]
                             scan_out_p1[0] scan_out_p1[1] scan_out_p1[2] scan_out_p1[3]
                             scan_out_p2[0] scan_out_p2[1] scan_out_p2[2] scan_out_p2[3]
                             scan_out_p3[0] scan_out_p3[1] scan_out_p3[2] scan_out_p3[3]}]
set_input_delay  {*}$core -max 16.0 $core_inputs
set_input_delay  {*}$core -min 0.0  $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0  $core_outputs

foreach port {0 1 2 3} {
  set rx [at_mean_arrival rx_clk_$port]
  set rx_inputs [get_ports "p${port}_rx_data[*] p${port}_rx_sof p${port}_rx_par scan_in_p${port}[4]"]
  set_input_delay  {*}$rx -max 16.0 $rx_inputs
  set_input_delay  {*}$rx -min 0.0  $rx_inputs
  set_output_delay {*}$rx -max 16.0 [get_ports "scan_out_p${port}[4]"]
  set_output_delay {*}$rx -min 0.0  [get_ports "scan_out_p${port}[4]"]

  set tx [at_mean_arrival tx_clk_$port]
  set_input_delay  {*}$tx -max 16.0 [get_ports "p${port}_tx_fsync scan_in_p${port}[5]"]
  set_input_delay  {*}$tx -min 0.0  [get_ports "p${port}_tx_fsync scan_in_p${port}[5]"]
  set_output_delay {*}$tx -max 16.0 [get_ports "p${port}_tx_data[*] p${port}_tx_par scan_out_p${port}[5]"]
  set_output_delay {*}$tx -min 0.0  [get_ports "p${port}_tx_data[*] p${port}_tx_par scan_out_p${port}[5]"]
}
