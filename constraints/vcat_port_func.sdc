# ==============================================================================
# vcat_port_func.sdc : port partition, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 11.764 [get_ports core_clk]
create_clock -name rx_clk   -period 12.858 [get_ports rx_clk]
create_clock -name tx_clk   -period 12.858 [get_ports tx_clk]

set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.40 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {rx_clk tx_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode holds both test pins low. The implementation flow sets
# ::vcat_test_pins_free first, so that scan shift paths are repaired too.
if {![info exists ::vcat_test_pins_free] || !$::vcat_test_pins_free} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  # The top gates every scan_in of a partition with scan_en, so they hold 0
  # in this mode too. Their hold delay behind the pin edge would otherwise
  # be timed for setup into the scan flops at the functional period.
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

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
# core_clk interfaces
# ------------------------------------------------------------------------------
# Every core pin meets a register in the south feed-through. Of the 11.41 ns
# left after uncertainty, 7.0 ns go to the top (launch register, repeated
# wire from the strip, skew) and 4.41 ns stay in the partition.
set core_inputs [get_ports {core_rst_n rx_enable tx_enable tx_clock_enable
                            cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set core_outputs [get_ports {cfg_ack cfg_rdata[*] status_pulse[*] mf_count[*]
                             domain_status[*]}]
set core [at_mean_arrival core_clk]
set_input_delay  {*}$core -max 7.0 $core_inputs
set_input_delay  {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 7.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set_input_delay  {*}$core -max 7.0 [get_ports {test_mode scan_en}]
set_input_delay  {*}$core -min 0.0 [get_ports {test_mode scan_en}]

set_input_delay  {*}$core -max 7.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
# Scan data comes straight from a top pin: hold counts from the clock edge
# at this pin, as for the line buses.
set_input_delay  {*}$core -min [pin_edge_min core_clk -0.3] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 7.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# With the test pins free (the flow), scan data is timed at the functional
# period too, where the hold delay that scan_in needs behind its pin edge
# does not fit the 7.0 ns budget, and setup repair then strips it again.
# Functional mode never shifts, so setup from these pins is left to the
# shift constraints there.
if {[info exists ::vcat_test_pins_free] && $::vcat_test_pins_free} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# ------------------------------------------------------------------------------
# rx_clk interfaces
# ------------------------------------------------------------------------------
# The top gives the receive bus 5.8 ns at its pins. Its port buffer and the
# 20 um stub to this edge add up to 0.3 ns at the slow corner.
set rx [at_mean_arrival rx_clk]
set_input_delay {*}$rx -max 6.1 [get_ports {rx_data[*] rx_sof rx_par}]
# The hold budget counts from the clock edge at this pin, not from the
# registers: the top delivers the bus with its clock and no delay of its own,
# so the partition delays each input past its own clock insertion, plus
# 0.3 ns for the top's port buffer and stub.
set_input_delay  {*}$rx -min [pin_edge_min rx_clk -0.3] [get_ports {rx_data[*] rx_sof rx_par}]

set_input_delay  {*}$rx -max 7.0 [get_ports {scan_in[4]}]
# Scan data comes straight from a top pin: hold counts from the clock edge
# at this pin, as for the line buses.
set_input_delay  {*}$rx -min [pin_edge_min rx_clk -0.3] [get_ports {scan_in[4]}]
set_output_delay {*}$rx -max 7.0 [get_ports {scan_out[4]}]
set_output_delay {*}$rx -min 0.0 [get_ports {scan_out[4]}]

# ------------------------------------------------------------------------------
# tx_clk interfaces
# ------------------------------------------------------------------------------
# The top gives 5.1 ns out and 5.8 ns in, plus 0.3 ns for its buffer and stub.
set tx [at_mean_arrival tx_clk]
set_output_delay {*}$tx -max 5.4 [get_ports {tx_data[*] tx_par}]
set_output_delay {*}$tx -min 0.0 [get_ports {tx_data[*] tx_par}]
set_input_delay  {*}$tx -max 6.1 [get_ports {tx_fsync}]
# Hold counts from the clock edge at this pin, as for the receive bus.
set_input_delay  {*}$tx -min [pin_edge_min tx_clk -0.3] [get_ports {tx_fsync}]

set_input_delay  {*}$tx -max 7.0 [get_ports {scan_in[5]}]
# Scan data comes straight from a top pin: hold counts from the clock edge
# at this pin, as for the line buses.
set_input_delay  {*}$tx -min [pin_edge_min tx_clk -0.3] [get_ports {scan_in[5]}]
set_output_delay {*}$tx -max 7.0 [get_ports {scan_out[5]}]
set_output_delay {*}$tx -min 0.0 [get_ports {scan_out[5]}]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------
set_input_delay -clock core_clk 0.0 [get_ports rst_n]

# rst_n asserts with no clock running and releases through a synchronizer in
# every domain. The partition takes 2.5 ns of the 5 ns pin-to-register bound,
# and the top's wire from its west pin the rest.
set_max_delay 2.5 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on an asynchronous reset input.
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# Core to receive: FIFO read pointer, direction enable into the reset
# synchronizer. Each ends on a synchronizer first stage.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# The synchronizer settles the crossing, so hold is not checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Receive to core: Gray write pointer into a synchronizer, FIFO words read
# only once that pointer shows them written.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# The synchronizer settles the crossing, so hold is not checked.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# Core to transmit: FIFO words and Gray write pointer, clock gate enable and
# direction enable into synchronizers.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
# The synchronizer settles the crossing, so hold is not checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# Transmit to core: Gray read pointer and activity bit into synchronizers.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
# The synchronizer settles the crossing, so hold is not checked.
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
