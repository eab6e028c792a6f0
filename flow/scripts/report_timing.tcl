# ==============================================================================
# report_timing.tcl : slack per clock at one corner
# ==============================================================================
# Only one corner's views are read, so every figure is that corner's. The
# derates and uncertainty come from the mode's SDC. Before the clock tree the
# clocks are ideal and wires are estimated from placement. Once it is built
# the clocks propagate, and a routed level reads its extracted parasitics.

set level   $::env(VCAT_LEVEL)
set reports $::env(VCAT_REPORTS)
file mkdir $reports

read_db $::env(VCAT_DB)
foreach liberty $::env(VCAT_LIBS) {
  read_liberty $liberty
}
set built [expr {[info exists ::env(VCAT_PROPAGATED)] && $::env(VCAT_PROPAGATED)}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(VCAT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(VCAT_SPEF)]} {
  read_spef $::env(VCAT_SPEF)
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Slack per clock
# ------------------------------------------------------------------------------
proc clock_slacks {delay} {
  set worst {}
  set total {}
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    if {$path == "NULL"} {
      continue
    }
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock in {"" "NULL"} ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    if {![dict exists $total $name]} {
      dict set total $name 0.0
    }
    if {$slack < 0} {
      dict set total $name [expr {[dict get $total $name] + $slack}]
    }
  }
  return [list $worst $total]
}

lassign [clock_slacks max] setup_worst setup_total
lassign [clock_slacks min] hold_worst hold_total

set summary [open $reports/clocks.txt w]
puts $summary [format "%-12s %10s %12s %10s %12s" clock "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach clock [lsort [dict keys $setup_worst]] {
  set line [format "%-12s %10.3f %12.3f %10.3f %12.3f" $clock \
              [dict get $setup_worst $clock] [dict get $setup_total $clock] \
              [expr {[dict exists $hold_worst $clock] ? [dict get $hold_worst $clock] : 0.0}] \
              [expr {[dict exists $hold_total $clock] ? [dict get $hold_total $clock] : 0.0}]]
  puts $summary $line
  puts $line
}
close $summary

# ------------------------------------------------------------------------------
# Design totals
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set totals [open $reports/totals.txt w]
puts $totals [format "setup_wns %.3f" [sta::worst_slack -max]]
puts $totals [format "setup_tns %.3f" [sta::total_negative_slack -max]]
puts $totals [format "hold_wns %.3f" [sta::worst_slack -min]]
puts $totals [format "cells %d" $cells]
puts $totals [format "cell_area_um2 %.0f" $area]
close $totals

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
