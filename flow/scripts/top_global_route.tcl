# ==============================================================================
# top_global_route.tcl : top steps ahead of global routing
# ==============================================================================
source [file join [file dirname [info script]] partition_antennas.tcl]
source [file join [file dirname [info script]] feedthrough_routing.tcl]

# Horizontal routes in the strip pass the event SRAM on Metal3 and Metal5
# only, and at the partition's adjustments six gcells there overflowed by one
# track, so the top gives both layers more capacity. With the repair margins
# for slew and load, two gcells beside the SRAM overflowed again at 0.35 and
# 0.10, while Metal5 was 17% used over the die.
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal5 0.05
