# ==============================================================================
# write_views.tcl : abstract LEF and one Liberty view of the partition
# ==============================================================================
# One corner per session: with several corners loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the top.

set corner  $::env(VCAT_CORNER)
set views   $::env(VCAT_VIEWS)
file mkdir $views

read_db $::env(VCAT_DB)
foreach liberty $::env(VCAT_LIBS) {
  read_liberty $liberty
}

# write_timing_model counts a port's driving cell into every arc, the clock
# pins' too, so the views are written with the driving cells left out.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VCAT_SDC)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

# The routed partition's extracted parasitics, nominal RC at every corner.
# A partition before routing gets estimated wires, and ideal clocks until
# its tree is built.
if {$::env(VCAT_SPEF) != ""} {
  read_spef $::env(VCAT_SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  if {[info exists ::env(VCAT_TREE_BUILT)] && $::env(VCAT_TREE_BUILT)} {
    set_propagated_clock [all_clocks]
  }
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name vcat_port_$corner $views/vcat_port_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/vcat_port.lef
}
