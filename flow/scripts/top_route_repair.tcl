# ==============================================================================
# top_route_repair.tcl : top's slew repair after global route's hold repair
# ==============================================================================
# Hold repair comes after the stage's last repair_design. A delay cell that it
# put ahead of two loads 850 um apart drove them with a 1.40 ns edge once
# routed, over the 1.3 ns that repair aims at, and sign-off read 1.541 ns
# (run 28). The global routes gave that net 0.55 ns and placement's estimate
# 0.99 ns, so the design is repaired once more on placement's estimate.
global_route -start_incremental
estimate_parasitics -placement
repair_design_helper

# Repair buffers on nets across a partition edge need diodes too
source [file join [file dirname [info script]] boundary_antennas.tcl]
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
