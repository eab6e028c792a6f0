# ==============================================================================
# repair_shift.sdc : vcat_top shift constraints for repair on the tree
# ==============================================================================
source [file join $::env(VCAT_ROOT) constraints vcat_top_shift.sdc]

# Hold from the core inputs is repaired 0.6 ns beyond what the top alone
# needs. Flat timing counts their budgets from the mean arrival over every
# core register, the partitions' included, which in run 27 was 0.6 ns
# earlier than the mean of the top's own registers, and reg_wdata[29] then
# missed hold by 0.353 ns.
set_input_delay {*}[at_mean_arrival core_clk] -min -0.6 $core_inputs
