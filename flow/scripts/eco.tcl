# ==============================================================================
# eco.tcl : last timing and electrical repairs on the routed database
# ==============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set eco_setup_margin $::env(VCAT_ECO_SETUP_MARGIN)
set eco_hold_margin  $::env(VCAT_ECO_HOLD_MARGIN)

# ------------------------------------------------------------------------------
# Extracted parasitics of the routed database
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Connections before the changes
# ------------------------------------------------------------------------------
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[$inst getOrient]:[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc connection_map {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set signatures [$net getName] [net_signature $net]
  }
  return $signatures
}

remove_fillers
set before [connection_map $block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Scan output buffers
# ------------------------------------------------------------------------------
# Chains are stitched after placement straight to the scan_out pins, which
# then meet a flop with no buffer between.
set port_buffers 0
foreach port [get_ports -quiet scan_out*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$loads == 0 && $driver != "" && ![string match "sg13g2_buf_*" $driver]} {
    incr port_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $port \
      -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
  }
}

# ------------------------------------------------------------------------------
# Clock nets over the fanout or slew limit
# ------------------------------------------------------------------------------
source $::env(VCAT_ROOT)/flow/scripts/clock_split.tcl
split_clock_nets $block $::env(VCAT_ECO_CLOCK_SLEW) eco 0

# ------------------------------------------------------------------------------
# Data nets, then hold and setup in each mode
# ------------------------------------------------------------------------------
# The resizer counts antenna diodes as loads, and sign-off does not, so on
# the routed partition it finds fanout over 8 on 21 nets that sign-off
# passes. Split with no wire estimate on a routed net, they got sg13g2_buf_1
# drivers onto 0.27 pF and lost 1.7 ns of setup (run 32). The nets are
# therefore repaired only for slew or capacitance.
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
utl::info FLW 996 "$slew_misses slew and $capacitance_misses capacitance violations"
if {$slew_misses + $capacitance_misses > 0} {
  repair_design_helper
}

# Shift first, as after the clock tree. Margins cover the sign-off corners'
# RC, 12% above and below the nominal extraction read here.
set ::clock_tree_built 1
read_sdc $::env(VCAT_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose

unset_case_analysis [get_ports rst_n]
read_sdc $::env(VCAT_FUNC_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose
repair_timing -setup -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -repair_tns 100 -verbose

# Repair cells on nets at a macro pin need diodes too
source $::env(VCAT_ROOT)/flow/scripts/boundary_antennas.tcl

# Only new and resized cells may move. Legalizing everything shifted tie
# cells beside the SRAMs, and their rerouted wires came out with diagonal
# steps that the router refuses (DRT-1010, run 16).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] == "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] == [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Reroute the nets whose pins changed or moved
# ------------------------------------------------------------------------------
set after [connection_map $block]
set touched 0
dict for {name signature} $after {
  if {[dict exists $before $name] && [dict get $before $name] == $signature} {
    continue
  }
  incr touched
}
utl::info FLW 971 "$touched nets changed"

# The router reads a wire with an extended point, as at SRAM and die-edge
# pins, as a diagonal step joined to the next path and stops (DRT-1010 on
# untouched nets, runs 16, 25, 28 and 30). With those 1,590 wires taken up
# as well, it still routed every net from the guides over the old wires,
# with 655,124 violations in its first pass against 22,812 in the flow's own
# detailed route (run 30). Every signal wire is therefore taken up, and the
# router works from the incremental global route's guides.
set taken_up 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr taken_up
  }
}
utl::info FLW 973 "$taken_up signal wires taken up for detailed route"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 972 "nets left unrouted after the ECO"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
# extract_parasitics drops the router's patches from the database, which left
# 19,094 minimum-area shapes on Metal2 to Metal4 in the partition (sign-off
# of run 36), so the database is written before the extraction.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_fanout -violators

set done [open $::env(RESULTS_DIR)/5_4_eco.done w]
puts $done "eco finished"
close $done
