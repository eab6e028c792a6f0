# ==============================================================================
# repair.sdc : vcat_top functional constraints for repair on the tree
# ==============================================================================
source [file join $::env(VCAT_ROOT) constraints vcat_top_func.sdc]

# Hold from the top's scan inputs is repaired 0.4 ns beyond what sign-off
# needs. The register that at_mean_arrival takes as reference moves as the
# tree is repaired, and sign-off's reference in run 26 was 0.5 ns earlier
# than the flow's, which left scan_in_top[1] 0.117 ns short of hold.
set_input_delay {*}[at_mean_arrival core_clk] -min -0.4 [get_ports {scan_in_top[*]}]

# Sign-off extracts the strip's long wires 12% above the flow's RC, and a
# scan net the flow held to 1.5 ns reached 1.541 ns there (run 28), so the
# repair holds every edge to 1.3 ns.
set_max_transition 1.3 [current_design]
