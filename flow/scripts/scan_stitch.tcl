# ==============================================================================
# scan_stitch.tcl : stitch scan chains by clock domain and location
# ==============================================================================
# A flop's domain is the clock pin that its clock reaches through buffers and
# clock gates, so the gated transmit clock counts as tx_clk. A synchronizer's
# first stage is always followed by its own second stage, so no chain ends on
# it and its output reaches nothing else.

# ------------------------------------------------------------------------------
# Clock domain of a flop
# ------------------------------------------------------------------------------
proc scan_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {}
}

proc scan_clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    lassign [scan_driver $net] kind source
    if {$kind == "port"} {
      return $source
    }
    if {$kind != "inst"} {
      break
    }
    # Through a clock gate take its clock input, through a buffer its input
    set next "NULL"
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        set name [[$iterm getMTerm] getName]
        if {$name == "CLK" || $next == "NULL"} {
          set next [$iterm getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# ------------------------------------------------------------------------------
# Synchronizer first stages and their second stages
# ------------------------------------------------------------------------------
# The second stage is the one flop whose D the first stage reaches, through
# any buffers that placement added between them.
proc scan_second_stage {flop} {
  set net [[$flop findITerm Q] getNet]
  for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
      return "NULL"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] == "D" && [$inst findITerm SCD] != "NULL"} {
      return $inst
    }
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      return "NULL"
    }
    set net [[$inst findITerm X] getNet]
  }
  return "NULL"
}

# Any stage of a synchronizer: a first stage, the flop that one drives, or a
# flop named as a stage
proc scan_is_sync_stage {flop first_stages} {
  if {[scan_is_first_stage $flop] || [dict exists $first_stages [$flop getName]]} {
    return 1
  }
  return [regexp {(^|\.)stage\d} [$flop getName]]
}

# Clock gates between a flop and its clock pin, before the tree is built
proc scan_gate_depth {flop} {
  set net [[$flop findITerm CLK] getNet]
  set depth 0
  for {set step 0} {$step < 16 && $net != "NULL"} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match "*lgcp*" $master]} {
      incr depth
      set net [[$driver findITerm CLK] getNet]
    } else {
      set input "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      set net $input
    }
  }
  return $depth
}

proc scan_most_common {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  set best ""
  dict for {value count} $counts {
    if {$best == "" || $count > [dict get $counts $best]} {
      set best $value
    }
  }
  return $best
}

proc scan_is_first_stage {flop} {
  set q [[$flop findITerm Q] getNet]
  set names [list [$flop getName]]
  if {$q != "NULL"} {
    lappend names [$q getName]
  }
  foreach name $names {
    if {[regexp {(^|\.)stage1(\\?\[\d+\\?\])?(\$|$)} $name]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# Bands of four rows are walked in turn, each in the opposite direction to the
# last, so neighbours in a chain are neighbours on the die.
proc scan_snake {flops band ascending} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend keyed [list $flop $x [expr {int($y / $band)}]]
  }
  set order [expr {$ascending ? "-increasing" : "-decreasing"}]
  set result {}
  set index 0
  set bands [lsort -integer -unique [lmap item $keyed {lindex $item 2}]]
  if {!$ascending} {
    set bands [lreverse $bands]
  }
  foreach number $bands {
    set members [lsearch -all -inline -index 2 -integer $keyed $number]
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer -index 1 $direction $members] {
      lappend result [lindex $item 0]
    }
    incr index
  }
  return $result
}

# A chain rises through the west half of its area and comes back down the
# east half, so that it starts and ends near the south scan pins.
proc scan_loop {flops band} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [$flop getLocation] 0]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 0}]
  return [concat [scan_snake $west $band 1] [scan_snake $east $band 0]]
}

proc scan_split_by_x {flops count} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [$flop getLocation] 0]}]]
  set total [llength $by_x]
  set groups {}
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend groups [lmap item [lrange $by_x $first $last] {lindex $item 0}]
  }
  return $groups
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
proc scan_output_net {flop block} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_[$flop getId]"]
    $q connect $net
  }
  return $net
}

proc scan_is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

# The port buffers from placement stay in the path, so a chain starts on the
# scan_in buffer's output and ends on the scan_out buffer's input.
proc scan_input_net {bterm block} {
  set net [$bterm getNet]
  if {$net != "NULL" && [llength [$net getITerms]] > 0} {
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
      return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
  }

  # An input that the RTL leaves unread has no loads and no port buffer, so
  # the chain starts behind a buffer of its own.
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in_net_[$bterm getId]"]
    $bterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_[$bterm getId]"]
  set chain [odb::dbNet_create $block "scan_in_chain_[$bterm getId]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $chain
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  return $chain
}

proc scan_connect_out {bterm net block} {
  set port_net [$bterm getNet]
  set sink $bterm
  set old $port_net
  if {$port_net != "NULL"} {
    lassign [scan_driver $port_net] kind driver
    if {$kind == "inst" && [scan_is_buffer $driver]} {
      set sink [$driver findITerm A]
      set old [$sink getNet]
    }
  }
  if {$old != "NULL"} {
    $sink disconnect
    # Remove the tie cell that held the output low in the RTL
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match "*tielo*" [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  if {$sink != $bterm} {
    $sink connect $net
    return
  }
  # No port buffer from placement (the RTL tied the output low): every port
  # that switches gets a buffer of its own, so the chain end drives one.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_[$bterm getId]"]
  set out [odb::dbNet_create $block "scan_out_net_[$bterm getId]"]
  set end [[[lindex [$net getITerms] 0] getInst] getLocation]
  set place $end
  if {[info exists ::env(VCAT_SCAN_OUT_GATE)]} {
    # At the top a chain ends millimetres from its pin, and in functional
    # mode the last flop would drive the pin within the port budget. The
    # chain end passes an AND with the scan enable beside the flop, and the
    # buffer stands at the pin.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_[$bterm getId]"]
    set gated [odb::dbNet_create $block "scan_out_gated_[$bterm getId]"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [scan_enable_net $::env(VCAT_SCAN_OUT_GATE) $block]
    [$gate findITerm X] connect $gated
    $gate setLocation {*}$end
    $gate setPlacementStatus PLACED
    set net $gated
    set pin [$bterm getBBox]
    set place [list [$pin xMin] [$pin yMin]]
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  $bterm connect $out
}

# The scan enable behind its port buffer, if placement gave it one
proc scan_enable_net {port block} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}


# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

lassign $::env(SCAN_PORTS) scan_in_bus scan_out_bus
set domains {}
foreach {clock count} $::env(SCAN_CHAINS) {
  dict set domains $clock {}
}
set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] == "NULL"} {
    continue
  }
  set root [scan_clock_root $inst]
  if {![dict exists $domains $root]} {
    utl::error FLW 920 "Scan flop [$inst getName] has no clock from a clock pin ($root)."
  }
  if {[scan_is_first_stage $inst]} {
    set second [scan_second_stage $inst]
    if {$second == "NULL"} {
      utl::error FLW 921 "Synchronizer stage [$inst getName] does not drive one second stage."
    }
    dict set first_stages [$second getName] $inst
    continue
  }
  dict lappend domains $root $inst
}

set chains {}
foreach {clock count} $::env(SCAN_CHAINS) {
  foreach group [scan_split_by_x [dict get $domains $clock] $count] {
    lappend chains $clock [scan_loop $group $band]
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach {clock flops} $chains {
  set ordered {}
  foreach flop $flops {
    if {[dict exists $first_stages [$flop getName]]} {
      lappend ordered [dict get $first_stages [$flop getName]]
    }
    lappend ordered $flop
  }
  if {[llength $ordered] == 0} {
    utl::error FLW 922 "Scan chain $index on $clock has no flops."
  }
  # Both ends of a chain are port registers, which must sit near the mean
  # clock arrival. A synchronizer stage hangs on the tree's root branch and a
  # flop behind a different number of clock gates than most of the chain
  # arrives apart from them (run 23: rx 0.511 ns, top 0.701 ns), so the
  # nearest plain flop takes each end.
  # VCAT_SCAN_END_DEPTH names the depth instead where the two kinds are about
  # as many: the top's status counters, behind gates, came 0.54 ns after the
  # mean, and its ungated flops at it.
  # VCAT_SCAN_END_REACH bounds how far, in um, the new end may lie from the
  # old one: at the top a plain flop from 2 mm away added 7 ns of wire to
  # the scan output path.
  set depths [lmap flop $ordered {scan_gate_depth $flop}]
  set usual [scan_most_common $depths]
  if {[info exists ::env(VCAT_SCAN_END_DEPTH)]} {
    set usual $::env(VCAT_SCAN_END_DEPTH)
  }
  set reach 1e9
  if {[info exists ::env(VCAT_SCAN_END_REACH)]} {
    set reach [expr {$::env(VCAT_SCAN_END_REACH) * [$block getDbUnitsPerMicron]}]
  }
  lassign [[lindex $ordered 0] getLocation] start_x start_y
  lassign [[lindex $ordered end] getLocation] end_x end_y
  set near_start {}
  set near_end {}
  foreach flop $ordered depth $depths {
    lassign [$flop getLocation] x y
    set plain [expr {![scan_is_sync_stage $flop $first_stages] && $depth == $usual}]
    lappend near_start [expr {$plain && abs($x - $start_x) + abs($y - $start_y) <= $reach}]
    lappend near_end [expr {$plain && abs($x - $end_x) + abs($y - $end_y) <= $reach}]
  }
  set last [lsearch -all -exact $near_end 1]
  if {[llength $last] > 0 && ![lindex $near_end end]} {
    set i [lindex $last end]
    set ordered [concat [lreplace $ordered $i $i] [list [lindex $ordered $i]]]
    set near_start [concat [lreplace $near_start $i $i] [list [lindex $near_start $i]]]
  }
  set first [lsearch -exact $near_start 1]
  if {$first > 0} {
    set ordered [concat [list [lindex $ordered $first]] [lreplace $ordered $first $first]]
  }

  set scan_in [$block findBTerm "$scan_in_bus\[$index\]"]
  set scan_out [$block findBTerm "$scan_out_bus\[$index\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL"} {
    utl::error FLW 923 "No $scan_in_bus\[$index\] or $scan_out_bus\[$index\] port."
  }
  set net [scan_input_net $scan_in $block]
  foreach flop $ordered {
    [$flop findITerm SCD] connect $net
    set net [scan_output_net $flop $block]
  }
  scan_connect_out $scan_out $net $block

  puts $report "chain $index $clock [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
  utl::info FLW 924 "Scan chain $index on $clock: [llength $ordered] flops."
  incr index
}
close $report
