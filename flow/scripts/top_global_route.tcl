# ==============================================================================
# top_global_route.tcl : top steps ahead of global routing
# ==============================================================================
source [file join [file dirname [info script]] partition_antennas.tcl]
source [file join [file dirname [info script]] feedthrough_routing.tcl]
