# ==============================================================================
# port_global_route.tcl : partition hook ahead of global route
# ==============================================================================
# Repair after global route aims 20% under the load limits. On global-route
# wires it met 300 fF and the SRAM's 64 fF, and the extracted routing then
# gave 333.6 fF on a scan chain end and 72.2 fF on an A_DOUT pin (run 26).
# The margin is set here, not in the configuration, so that the placement
# stage keeps its own repair.
set ::env(CAP_MARGIN) 20

source [file join [file dirname [info script]] feedthrough_routing.tcl]
