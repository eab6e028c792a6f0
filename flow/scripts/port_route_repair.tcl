# ==============================================================================
# port_route_repair.tcl : partition repairs after global route
# ==============================================================================
# Final build of run 29, at sign-off: scan_in[5] reached the first transmit
# chain flop, 3 mm away at the north edge, 0.31 ns too soon at the fast
# corner, because shift-mode hold was repaired only at the clock tree stage,
# on placement's estimate. And nine diodes that detailed route's antenna
# repair put on one scan enable net gave it a 3.1 ns edge. Shift-mode hold is
# therefore repaired again on the global routes, antennas are repaired here
# with a margin, so that detailed route finds fewer, and the design is then
# repaired on placement's estimate, as at the top.
global_route -start_incremental

# Shift mode hold
set ::clock_tree_built 1
read_sdc $::env(VCAT_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing_helper -hold

# Functional constraints back
unset_case_analysis [get_ports rst_n]
read_sdc $::env(VCAT_FUNC_SDC)
set_propagated_clock [all_clocks]

# Antennas with a margin, then slew and load
repair_antennas -ratio_margin 20 -iterations 3
estimate_parasitics -placement
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
