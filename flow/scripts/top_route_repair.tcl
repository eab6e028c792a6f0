# ==============================================================================
# top_route_repair.tcl : top's slew repair after global route's hold repair
# ==============================================================================
# Hold repair comes after the stage's last repair_design. A delay cell that it
# put ahead of two loads 850 um apart drove them with a 1.37 ns edge, over
# the 1.3 ns that repair aims at, and sign-off read 1.54 ns (run 28). The
# design is repaired once more on the global routes.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
