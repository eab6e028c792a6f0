# ==============================================================================
# port_global_route.tcl : partition hook ahead of global route
# ==============================================================================
# Repair after global route aims 20% under the load limits. On global-route
# wires it met 300 fF and the SRAM's 64 fF, and the extracted routing then
# gave 333.6 fF on a scan chain end and 72.2 fF on an A_DOUT pin (run 26).
# It aims 10% under the slew limits too: the SRAM inputs allow 0.595 ns at
# the slow corner, and an address pin met on global-route wires switched in
# 0.600 ns once extracted (run 30). The margins are set here, not in the
# configuration, so that the placement stage keeps its own repair.
set ::env(CAP_MARGIN)  20
set ::env(SLEW_MARGIN) 10

source [file join [file dirname [info script]] feedthrough_routing.tcl]

# ------------------------------------------------------------------------------
# Output buffers of distant pins
# ------------------------------------------------------------------------------
# The core pins' registers are placed above the south SRAM pair, up to 1.1 mm
# from their pins, and the port buffers there were buf_1. At the top that gave
# a 1.59 ns edge on cfg_rdata[29] against its 1.5 ns limit (run 27), so every
# output buffer that drives a pin more than 300 um away becomes a buf_4.
set block [ord::get_db_block]
set pin_distance [expr {300 * [$block getDbUnitsPerMicron]}]
set upsized 0
foreach port [get_ports -quiet * -filter "direction == output"] {
  set bterm [$block findBTerm [get_full_name $port]]
  set pin_box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {[$iterm isOutputSignal] && [string match "sg13g2_buf_*" $master]
        && $master != "sg13g2_buf_4" && $distance > $pin_distance} {
      replace_cell [$inst getName] sg13g2_buf_4
      incr upsized
    }
  }
}
utl::info FLW 974 "$upsized output buffers of distant pins upsized to sg13g2_buf_4"

# ------------------------------------------------------------------------------
# SRAM input drivers
# ------------------------------------------------------------------------------
# The SRAM inputs allow 0.595 ns edges at the slow corner. A buf_1 300 um
# from lane 1's A_ADDR[7] met that on global-route wires and gave 0.600 and
# then, with a 10% slew margin, 0.608 ns once extracted (run 30). Every
# buf_1 or buf_2 that drives an SRAM input from over 150 um becomes a buf_4.
set sram_distance [expr {150 * [$block getDbUnitsPerMicron]}]
set upsized 0
foreach inst [$block getInsts] {
  if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net == "NULL" || ![$pin isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      lassign [$driver getLocation] x y
      if {[$iterm isOutputSignal] && $master in {sg13g2_buf_1 sg13g2_buf_2}
          && abs($x - $pin_x) + abs($y - $pin_y) > $sram_distance} {
        replace_cell [$driver getName] sg13g2_buf_4
        incr upsized
      }
    }
  }
}
utl::info FLW 975 "$upsized drivers of distant SRAM inputs upsized to sg13g2_buf_4"

source [file join [file dirname [info script]] boundary_antennas.tcl]
detailed_placement
global_connect
