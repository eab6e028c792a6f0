# ==============================================================================
# clock_balance.tcl : early branches of the top's tree padded to its latest
# ==============================================================================
# With levels balanced, the tree builder still left the status counters
# behind their gates 0.43 ns ahead of the top's other registers, and the
# east end of the strip 0.5 ns behind its middle (final build of run 30,
# 4.101 to 5.112 ns at sign-off's slow corner). Port skew counts from the
# mean of every register, so the through bus registers at the east end were
# 0.56 ns late against the 0.5 ns allowed.
#
# Each branch below the root is padded with buffers at its input until its
# latest register group arrives with the tree's latest group, at the highest
# buffer that its groups share. A clock gate takes no pad, since its
# enable's hold would grow by the pad, so its pad goes to the buffers behind
# it. clock_align.tcl then delays the whole tree to the partitions' mean.
# One buffer of the chain takes about 0.1 ns at the slow corner.
set ::balance_cell sg13g2_buf_8
set ::balance_step 0.1

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc tree_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm != "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match "*lgcp*" [$master getName]]}]
}

proc pin_arrival {iterm} {
  set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  if {$arrival == ""} {
    utl::error FLW 960 "clock balance: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $arrival
}

# ------------------------------------------------------------------------------
# Latest register group below each net
# ------------------------------------------------------------------------------
# A group is the registers on one net, taken at their mean arrival. SRAM
# clock pins are left to the SRAM lead step of post_cts.tcl.
proc latest_below {net} {
  set latest ""
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend registers $iterm
    } elseif {![[$inst getMaster] isBlock]} {
      set output [tree_output $inst]
      if {$output != "NULL"} {
        set below [latest_below [$output getNet]]
        if {$below != "" && ($latest == "" || $below > $latest)} {
          set latest $below
        }
      }
    }
  }
  if {[llength $registers] > 0} {
    set total 0.0
    foreach iterm $registers {
      set total [expr {$total + [pin_arrival $iterm]}]
    }
    set mean [expr {$total / [llength $registers]}]
    set ::group_arrival($net) $mean
    if {$latest == "" || $mean > $latest} {
      set latest $mean
    }
  }
  set ::latest($net) $latest
  return $latest
}

# ------------------------------------------------------------------------------
# Pads, top down
# ------------------------------------------------------------------------------
# target is the arrival, before any pad, that the latest group below net must
# reach. A pad is a whole number of buffers, rounded down, and what it falls
# short of its delay is passed on to the branches below, so that a group gets
# the sum of small shortfalls on its way down. Counts are rounded down since
# a pad that overshoots makes a new latest group that every other branch then
# follows.
proc pad_count {delay} {
  return [expr {int(floor($delay / $::balance_step))}]
}

proc plan_pads {net target} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend registers $iterm
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set output [tree_output $inst]
    if {$output == "NULL" || $::latest([$output getNet]) == ""} {
      continue
    }
    set count 0
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      set count [pad_count [expr {$target - $::latest([$output getNet])}]]
    }
    if {$count > 0} {
      lappend ::pads [list [list [tree_input $inst]] $count]
    }
    plan_pads [$output getNet] [expr {$target - $count * $::balance_step}]
  }
  if {[llength $registers] > 0} {
    set count [pad_count [expr {$target - $::group_arrival($net)}]]
    if {$count > 0} {
      lappend ::pads [list $registers $count]
    }
  }
}

# ------------------------------------------------------------------------------
# Buffer chains
# ------------------------------------------------------------------------------
proc insert_pad {loads count} {
  set pins {}
  foreach iterm $loads {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -buffer_cell $::balance_cell -load_pins $pins -location $location \
                  -buffer_name clock_pad -net_name clock_pad_net]
    set inst [sta::sta_to_db_inst $buffer]
    [[$inst findITerm X] getNet] setSigType CLOCK
    set pins [get_pins [$inst getName]/A]
  }
}

proc group_range {} {
  set arrivals {}
  foreach name [array names ::group_arrival] {
    lappend arrivals $::group_arrival($name)
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}

set roots [get_cells -quiet clock_top_root*]
if {[llength $roots] != 1} {
  utl::error FLW 961 "clock balance: [llength $roots] roots of the top's tree, 1 expected"
}
set root_net [[tree_output [sta::sta_to_db_inst $roots]] getNet]

# Arrivals come from the global routes of clock_estimate.tcl, routed again
# after each round's pads.
set inserted 0
for {set round 1} {$round <= 3} {incr round} {
  array unset ::group_arrival
  array unset ::latest
  set tree_latest [latest_below $root_net]
  lassign [group_range] earliest latest_group groups
  set ::pads {}
  plan_pads $root_net $tree_latest
  utl::info FLW 962 [format "clock balance: round %d, register groups %.3f to %.3f ns (%d), %d pads" \
                       $round $earliest $latest_group $groups [llength $::pads]]
  if {[llength $::pads] == 0} {
    break
  }
  global_route -start_incremental
  foreach pad $::pads {
    lassign $pad loads count
    insert_pad $loads $count
    incr inserted $count
  }
  clock_routes_update
}
utl::info FLW 963 "clock balance: $inserted buffers"
