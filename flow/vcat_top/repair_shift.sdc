# ==============================================================================
# repair_shift.sdc : vcat_top shift constraints for repair on the tree
# ==============================================================================
source [file join $::env(VCAT_ROOT) constraints vcat_top_shift.sdc]

# The flow reads this file over the functional constraints, whose hold
# exceptions on the register port then stayed in force, so shift-mode hold
# there was never repaired. reg_wdata[29] missed it by 0.353 ns in flat timing
# (run 27) and reg_wdata[21] by 0.007 ns in the top's sign-off (run 28).
# Their 5 ns bounds go too: against the 16 ns shift budgets they left every
# such path failing setup, and hold repair adds no delay to those (run 28).
unset_path_exceptions -hold -from [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
unset_path_exceptions -hold -to [get_ports {reg_ack reg_rdata[*]}]
unset_path_exceptions -setup -from [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
unset_path_exceptions -setup -to [get_ports {reg_ack reg_rdata[*]}]

# Hold from the core inputs is repaired 0.6 ns beyond what the top alone
# needs, since the register that at_mean_arrival takes as reference in the
# flow has stood up to 0.5 ns from sign-off's (runs 26 and 28).
set_input_delay {*}[at_mean_arrival core_clk] -min -0.6 $core_inputs
