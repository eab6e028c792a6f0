# ==============================================================================
# clock_estimate.tcl : top's clock arrivals on global routes
# ==============================================================================
# Placement's estimate put the top's registers 1.25 ns and the partitions'
# clock pins 0.87 ns later than extraction of the routed top did (run 36),
# so the tree was padded towards groups that were late only in the estimate
# and aligned 0.5 ns early. The platform's layer resistances are 1.3 to 5
# times the kit's for Metal2 to Metal5. The top's clock steps therefore time
# the tree on a global route of the whole design, with the sheet and via
# resistances of the technology LEF and the platform's capacitances. On run
# 36's tree that put the top's registers 0.04 ns late and the partitions'
# clock pins 0.14 ns early against extraction.

proc clock_routes_rc {} {
  set resistance {}
  set layer ""
  set file [open $::env(TECH_LEF)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $line -> value]} {
      dict set resistance $layer $value
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set resistance $layer $value
    }
  }
  close $file

  set capacitance {}
  set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  foreach line [split [read $file] "\n"] {
    if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+(\S+)} $line -> name value]} {
      dict set capacitance $name $value
    }
  }
  close $file

  # Sheet resistance over drawn width, in kOhm per um; vias in kOhm
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  foreach name {Metal2 Metal3 Metal4 Metal5} {
    set width [expr {[[$tech findLayer $name] getWidth] / double($dbu)}]
    set_layer_rc -layer $name -resistance [expr {[dict get $resistance $name] / $width / 1000.0}] \
      -capacitance [dict get $capacitance $name]
  }
  foreach name {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $name -resistance [expr {[dict get $resistance $name] / 1000.0}]
  }
}

proc clock_routes_begin {} {
  set ::env(MIN_ROUTING_LAYER) $::env(VCAT_MIN_ROUTING_LAYER)
  set ::env(MAX_ROUTING_LAYER) $::env(VCAT_MAX_ROUTING_LAYER)
  source $::env(VCAT_ROOT)/flow/scripts/fastroute.tcl

  # The strip's capacity, as top_global_route.tcl gives it. Some overflow
  # is accepted, since the routes only serve the estimate.
  set_global_routing_layer_adjustment Metal3 0.30
  set_global_routing_layer_adjustment Metal5 0.05
  global_route -allow_congestion -congestion_iterations 10
  clock_routes_rc
  estimate_parasitics -global_routing
}

proc clock_routes_update {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# The routes only served the estimate. Their guides are cleared, and the
# platform's values and placement's estimate serve the repairs that follow.
proc clock_routes_end {} {
  foreach net [[ord::get_db_block] getNets] {
    $net clearGuides
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
