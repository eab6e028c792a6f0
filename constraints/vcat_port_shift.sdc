# ==============================================================================
# vcat_port_shift.sdc : port partition, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name rx_clk   -period 40.0 [get_ports rx_clk]
create_clock -name tx_clk   -period 40.0 [get_ports tx_clk]

set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.40 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {rx_clk tx_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift holds test_mode and scan_en high, which opens the transmit clock gate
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

set_timing_derate -early 0.95
set_timing_derate -late  1.05

source /opt/signoff/sdc.tcl

# The earliest that a pin driven straight from a top pin may change, as a -min
# delay against the mean arrival: OFFSET ns after the clock edge at the
# partition's clock pin, that is OFFSET less the mean insertion. With one
# corner loaded (sign-off) that is exact. With several (the flow) the fast
# corner's mean is taken, where hold binds; the slow corner's would ask the
# fast corner for 1.5 ns more delay than it needs.
proc pin_edge_min {clock offset} {
  lassign [::clock_arrival::measure $clock] name pins means
  set earliest ""
  dict for {corner seconds} $means {
    if {$earliest == "" || $seconds < $earliest} {
      set earliest $seconds
    }
  }
  if {$earliest == ""} {
    return $offset
  }
  return [expr {$offset - [sta::time_sta_ui $earliest]}]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every pin gets 40% of the 40 ns shift period on the clock of its registers.
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n rx_enable tx_enable tx_clock_enable
                            cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {cfg_ack cfg_rdata[*] status_pulse[*] mf_count[*]
                             domain_status[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$core -max 16.0 $core_inputs
set_input_delay  {*}$core -min 0.0  $core_inputs
set_input_delay  {*}$core -max 16.0 $core_scan_inputs
# Inputs straight from top pins hold from the clock edge at this pin, as in
# the functional constraints.
set_input_delay  {*}$core -min [pin_edge_min core_clk -0.3] $core_scan_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0  $core_outputs

# The line domains' chains start at the north edge, about 3 mm from their
# scan inputs at the south edge. Repair on estimated wires met the hold of
# that wire while the routed one came 0.31 ns short (scan_in[5], final build
# of run 29), so the flow alone asks these two inputs for more delay. Sign-off
# leaves ::vcat_scan_hold_margin unset.
set scan_margin 0.0
if {[info exists ::vcat_scan_hold_margin]} {
  set scan_margin $::vcat_scan_hold_margin
}
set line_scan_offset [expr {-0.3 - $scan_margin}]

set rx [at_mean_arrival rx_clk]
set_input_delay  {*}$rx -max 16.0 [get_ports {rx_data[*] rx_sof rx_par scan_in[4]}]
# Hold counts from the clock edge at this pin, as in the functional constraints.
set_input_delay  {*}$rx -min [pin_edge_min rx_clk -0.3] [get_ports {rx_data[*] rx_sof rx_par}]
set_input_delay  {*}$rx -min [pin_edge_min rx_clk $line_scan_offset] [get_ports {scan_in[4]}]
set_output_delay {*}$rx -max 16.0 [get_ports {scan_out[4]}]
set_output_delay {*}$rx -min 0.0  [get_ports {scan_out[4]}]

set tx [at_mean_arrival tx_clk]
set_input_delay  {*}$tx -max 16.0 [get_ports {tx_fsync scan_in[5]}]
# Hold counts from the clock edge at this pin, as in the functional constraints.
set_input_delay  {*}$tx -min [pin_edge_min tx_clk -0.3] [get_ports {tx_fsync}]
set_input_delay  {*}$tx -min [pin_edge_min tx_clk $line_scan_offset] [get_ports {scan_in[5]}]
set_output_delay {*}$tx -max 16.0 [get_ports {tx_data[*] tx_par scan_out[5]}]
set_output_delay {*}$tx -min 0.0  [get_ports {tx_data[*] tx_par scan_out[5]}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# Chains stay within one domain, so only the functional crossings remain.
# Each ends on a synchronizer or a FIFO word guarded by one.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rx_clk tx_clk}]
# The synchronizers settle these crossings, so hold is not checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rx_clk tx_clk}]

# Line domains into the core: Gray pointers, activity bits and FIFO words.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks {rx_clk tx_clk}] -to [get_clocks core_clk]
# The synchronizers settle these crossings, so hold is not checked.
set_false_path -hold -from [get_clocks {rx_clk tx_clk}] -to [get_clocks core_clk]
