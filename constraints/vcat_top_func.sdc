# ==============================================================================
# vcat_top_func.sdc : top level, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 11.764 [get_ports core_clk]
foreach port {0 1 2 3} {
  create_clock -name rx_clk_$port -period 12.858 [get_ports rx_clk_$port]
  create_clock -name tx_clk_$port -period 12.858 [get_ports tx_clk_$port]
}

set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.40 [get_clocks {rx_clk_* tx_clk_*}]
set_clock_uncertainty -hold  0.05 [get_clocks {rx_clk_* tx_clk_*}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode holds both test pins low. The implementation flow sets
# ::vcat_test_pins_free first, so that scan shift paths are repaired too.
if {![info exists ::vcat_test_pins_free] || !$::vcat_test_pins_free} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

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
# core_clk interfaces
# ------------------------------------------------------------------------------
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {through_in[*] scan_in_top[*] test_mode scan_en
                            scan_in_p0[0] scan_in_p0[1] scan_in_p0[2] scan_in_p0[3]
                            scan_in_p1[0] scan_in_p1[1] scan_in_p1[2] scan_in_p1[3]
                            scan_in_p2[0] scan_in_p2[1] scan_in_p2[2] scan_in_p2[3]
                            scan_in_p3[0] scan_in_p3[1] scan_in_p3[2] scan_in_p3[3]}]
set core_outputs [get_ports {through_out[*] scan_out_top[*]
                             scan_out_p0[0] scan_out_p0[1] scan_out_p0[2] scan_out_p0[3]
                             scan_out_p1[0] scan_out_p1[1] scan_out_p1[2] scan_out_p1[3]
                             scan_out_p2[0] scan_out_p2[1] scan_out_p2[2] scan_out_p2[3]
                             scan_out_p3[0] scan_out_p3[1] scan_out_p3[2] scan_out_p3[3]}]
set_input_delay  {*}$core -max 5.9 $core_inputs
set_input_delay  {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 5.9 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# The top's own chains run from the west scan pins to the east ones, across
# the die. With the test pins free (the flow), their ends are timed at the
# functional period, which no repair across 6.7 mm can meet, and functional
# mode blocks them at the scan enable. Setup from and to these pins is left
# to the shift constraints there.
if {[info exists ::vcat_test_pins_free] && $::vcat_test_pins_free} {
  set_false_path -setup -from [get_ports {scan_in_top[*]}]
  set_false_path -setup -to [get_ports {scan_out_top[*]}]
}

# ------------------------------------------------------------------------------
# Line clock interfaces, one port at a time
# ------------------------------------------------------------------------------
foreach port {0 1 2 3} {
  set rx [at_mean_arrival rx_clk_$port]
  set_input_delay {*}$rx -max 5.8 [get_ports "p${port}_rx_data[*] p${port}_rx_sof p${port}_rx_par"]
  set_input_delay {*}$rx -min 0.0 [get_ports "p${port}_rx_data[*] p${port}_rx_sof p${port}_rx_par"]
  set_input_delay  {*}$rx -max 5.9 [get_ports "scan_in_p${port}[4]"]
  set_input_delay  {*}$rx -min 0.0 [get_ports "scan_in_p${port}[4]"]
  set_output_delay {*}$rx -max 5.9 [get_ports "scan_out_p${port}[4]"]
  set_output_delay {*}$rx -min 0.0 [get_ports "scan_out_p${port}[4]"]

  set tx [at_mean_arrival tx_clk_$port]
  set_output_delay {*}$tx -max 5.1 [get_ports "p${port}_tx_data[*] p${port}_tx_par"]
  set_output_delay {*}$tx -min 0.0 [get_ports "p${port}_tx_data[*] p${port}_tx_par"]
  set_input_delay  {*}$tx -max 5.8 [get_ports "p${port}_tx_fsync"]
  set_input_delay  {*}$tx -min 0.0 [get_ports "p${port}_tx_fsync"]
  set_input_delay  {*}$tx -max 5.9 [get_ports "scan_in_p${port}[5]"]
  set_input_delay  {*}$tx -min 0.0 [get_ports "scan_in_p${port}[5]"]
  set_output_delay {*}$tx -max 5.9 [get_ports "scan_out_p${port}[5]"]
  set_output_delay {*}$tx -min 0.0 [get_ports "scan_out_p${port}[5]"]
}

# ------------------------------------------------------------------------------
# Register port
# ------------------------------------------------------------------------------
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  -clock core_clk 0.0 $register_inputs
set_output_delay -clock core_clk 0.0 $register_outputs

# The control processor's four-phase handshake is asynchronous to core_clk.
# reg_req enters a synchronizer, and the address and data are held until
# reg_ack, so each pin gets 5 ns to its first register.
set_max_delay 5.0 -ignore_clock_latency -from $register_inputs
# Held inputs and a synchronized request have no hold relation to core_clk.
set_false_path -hold -from $register_inputs

# reg_ack and the read data leave their last register 5 ns before the pins.
set_max_delay 5.0 -ignore_clock_latency -to $register_outputs
# The processor samples them only after the synchronized acknowledge.
set_false_path -hold -to $register_outputs

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------
set_input_delay -clock core_clk 0.0 [get_ports rst_n]

# rst_n asserts with no clock running and releases through a synchronizer in
# every domain, so it gets 5 ns from the pin to each first register.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
# Each partition's own constraints hold its part, from its rst_n pin to the
# first synchronizer, to 2.5 ns. Its timing view adds that part to this
# bound less the line clock's latency inside the partition (0.6 to 0.7 ns),
# so 4.0 ns at the partition's pin keeps the whole path within the 5 ns.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_port*/rst_n}]
# No hold check on an asynchronous reset input.
set_false_path -hold -from [get_ports rst_n]
