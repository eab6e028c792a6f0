# ==============================================================================
# handoff_sdc.tcl : constraints of one mode and corner, values resolved
# ==============================================================================
# Run from the project's root, where the committed SDC files are sourced.
set stage   $::env(VCAT_STAGE)
set written $::env(VCAT_WRITTEN)

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------
suppress_message STA 1212
foreach liberty $::env(VCAT_LIBS) {
  read_liberty $liberty
}
read_db $::env(VCAT_DB)

# The helper measures the mean arrival on extracted wires with the tree
# built, so the SPEF is read before the constraints and again after them.
read_spef $::env(VCAT_SPEF)
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The committed SDC with its helper, written out, or else the written file
# alone. Both stages leave figures that handoff.sh compares.
if {$stage eq "original"} {
  source $::env(VCAT_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  write_sdc -digits 4 $written.body
} else {
  read_sdc $written
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(VCAT_SPEF)

# ------------------------------------------------------------------------------
# Standalone file
# ------------------------------------------------------------------------------
# write_sdc leaves out the analysis type, so it is added at the end.
if {$stage eq "original"} {
  set body [open $written.body r]
  set text [read $body]
  close $body
  file delete $written.body
  set channel [open $written w]
  puts $channel "# $::env(VCAT_LEVEL), $::env(VCAT_MODE) mode, $::env(VCAT_CORNER) corner, resolved from $::env(VCAT_SDC)"
  puts -nonewline $channel $text
  puts $channel "set_operating_conditions -analysis_type on_chip_variation"
  close $channel
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]

set figures [open $::env(VCAT_FIGURES) w]
set lines 0
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+?)\.?$} $line -> count what]} {
    puts $figures "check_setup [string map {" " _} $what] $count"
    incr lines
  }
}
puts $figures "check_setup_warnings $lines"
puts $figures "clocks [llength [all_clocks]]"
puts $figures [format "setup_ns %.6f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $figures [format "hold_ns %.6f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $figures "setup_violators [sta::endpoint_violation_count max]"
puts $figures "hold_violators [sta::endpoint_violation_count min]"
close $figures
