# ==============================================================================
# line_monitors.tcl : line clock monitors beside their clock pins
# ==============================================================================
# The activity divider, its reset synchronizer and the monitor's line reset
# synchronizer of each line clock are reset from rst_n, whose pin is on the
# south edge, so global placement drew them 2.6 mm south of the line clock
# pins. Their clock branch then set the rx_clk skew (0.66 ns, against 0.21 ns
# over the other 357 sinks in run 28). They are held beside their clock pin
# in the north feed-through during global placement, so that the placer
# gathers their logic there too, and post_global_place.tcl releases them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set core [$block getCoreArea]

# Instances of each line clock's monitor, by unit, and the side of the pin
# that takes them
set monitors {
  rx_clk -1 {u_rx_activity.* u_clock_monitor.g_direction*0*.u_line_reset.*}
  tx_clk  1 {u_tx_activity.* u_clock_monitor.g_direction*1*.u_line_reset.* u_tx_shell.u_gate.*}
}
set depth [expr {60 * $dbu}]
set column [expr {20 * $dbu}]
set held 0

foreach {clock side patterns} $monitors {
  set pin [$block findBTerm $clock]
  if {$pin == "NULL"} {
    utl::error FLW 980 "No $clock pin."
  }
  set pin_x [[$pin getBBox] xCenter]

  set insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![string match "*lgcp*" [$master getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend insts $inst
        break
      }
    }
  }
  if {[llength $insts] < 4} {
    utl::error FLW 981 "Found [llength $insts] monitor cells for $clock, expected 4 or more."
  }

  # Four to a row on the pin's side, rows downward from 60 um below the
  # north core edge
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    set x [expr {$pin_x + $side * ($index % 4 + 1) * $column}]
    set y [expr {[$core yMax] - $depth - ($index / 4) * $row_height}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
    incr held
  }
  utl::info FLW 982 "Held [llength $insts] $clock monitor cells beside the $clock pin."
}
set ::vcat_held_monitors $held
