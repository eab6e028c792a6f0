# ==============================================================================
# clock_clones.tcl : sinks left on clones of the top's tree root
# ==============================================================================
# clock_tree_synthesis clones a driver on a -clk_nets net for sinks that lie
# apart from the rest, and builds no tree behind the clone, whose net is not
# in that list. In the final build of run 29 one strip register
# (g_strip[3].cfg_req) hung on such a clone of clock_top_root, 2.7 ns ahead
# of the top's tree. Each such clone joins the tree that the builder made
# behind the original, as one more buffer with the leaf buffers' cell, since
# every leaf already drives eight sinks.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# A leaf net is driven by a buffer and drives registers only, no clock
# gates or partitions.
proc leaf_net {net} {
  set driver [net_driver $net]
  if {$driver == "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {$iterm != $driver && (![$master isSequential] || [$master isBlock] || [string match "*lgcp*" [$master getName]])} {
      return 0
    }
  }
  return 1
}

proc mean_pin_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Nets up a chain of buffers from a net, the net itself included
proc buffer_ancestors {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver == "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

set moved 0
set ::trunk_fed_clones {}
foreach clone [$block getInsts] {
  if {![string match "clone_*" [$clone getName]]
      || ![string match "sg13g2_buf_*" [[$clone getMaster] getName]]} {
    continue
  }
  set input [[$clone findITerm A] getNet]
  set output [[$clone findITerm X] getNet]
  if {$input == "NULL" || $output == "NULL" || ![leaf_net $output]} {
    continue
  }

  # Leaf nets of the original's tree. The clone and the original can hang on
  # different repeaters of the same wire, so a leaf qualifies when buffers
  # alone lead from it to any net above the clone.
  set above [buffer_ancestors $input]
  lassign [$clone getLocation] clone_x clone_y
  set best "NULL"
  set best_distance 0
  foreach net [$block getNets] {
    if {$net == $output || [$net getSigType] != "CLOCK" || ![leaf_net $net]} {
      continue
    }
    set ancestors [buffer_ancestors $net]
    set qualifies 0
    foreach ancestor [lrange $ancestors 1 end] {
      if {$ancestor in $above} {
        set qualifies 1
        break
      }
    }
    if {!$qualifies} {
      continue
    }
    lassign [[[net_driver $net] getInst] getLocation] x y
    set distance [expr {abs($x - $clone_x) + abs($y - $clone_y)}]
    if {$best == "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == "NULL"} {
    utl::error FLW 990 "clock clones: no leaf of the tree behind the original of [$clone getName]"
  }

  # A clone whose nearest leaf is far away takes the clock from the nearest
  # leaf of the partitions' trunk instead, through a tap buffer beside it,
  # and clock_align.tcl pads it to the top's registers. Joined to the tree
  # 2.4 mm away, g_strip[3].cfg_req at the east end came 1.1 ns ahead of the
  # top's other registers once routed, since the placement estimate had put
  # 1.6 ns on the long wire that the router made 0.4 ns (run 31).
  if {$best_distance > $::env(VCAT_CLONE_REACH) * [$block getDbUnitsPerMicron]} {
    set tap_leaf "NULL"
    set tap_distance 0
    foreach leaf [get_cells clock_trunk_leaf_*] {
      lassign [[sta::sta_to_db_inst $leaf] getLocation] x y
      set distance [expr {abs($x - $clone_x) + abs($y - $clone_y)}]
      if {$tap_leaf == "NULL" || $distance < $tap_distance} {
        set tap_leaf [sta::sta_to_db_inst $leaf]
        set tap_distance $distance
      }
    }
    if {$tap_leaf == "NULL"} {
      utl::error FLW 994 "clock clones: no trunk leaf for [$clone getName]"
    }
    $clone swapMaster [[[net_driver $best] getInst] getMaster]
    [$clone findITerm A] disconnect
    [$clone findITerm A] connect [[$tap_leaf findITerm X] getNet]
    estimate_parasitics -placement
    lassign [$tap_leaf getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set tap [insert_buffer -buffer_cell [[$clone getMaster] getName] -load_pins [get_pins [$clone getName]/A] \
               -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
               -buffer_name clock_trunk_tap -net_name clock_trunk_tap_net]
    [[[sta::sta_to_db_inst $tap] findITerm X] getNet] setSigType CLOCK
    lappend ::trunk_fed_clones [$clone getName]
    utl::info FLW 995 [format "clock clones: %s fed from %s, %.0f um away, its nearest leaf %.0f um" \
                         [$clone getName] [$tap_leaf getName] [expr {$tap_distance / double($dbu)}] \
                         [expr {$best_distance / double($dbu)}]]
    continue
  }

  # The clone becomes one more buffer of the tree, where it stands, under the
  # builder's buffer above the nearest leaf that brings its sinks nearest
  # that leaf's arrival while the leaf keeps it. Under the leaf's parent the
  # long wire made the sinks 0.5 ns late, and on a repeater above the root it
  # delayed the whole tree by 1.7 ns (run 30).
  set leaf_buffer [[net_driver $best] getInst]
  $clone swapMaster [$leaf_buffer getMaster]
  set leaf_pins {}
  foreach iterm [$best getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend leaf_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set clone_pins {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend clone_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  estimate_parasitics -placement
  set target [mean_pin_arrival $leaf_pins]
  set chosen "NULL"
  set chosen_error 0
  foreach candidate [lrange [buffer_ancestors $best] 1 end] {
    set driver [net_driver $candidate]
    if {$driver == "NULL" || ![string match "clkbuf_*" [[$driver getInst] getName]]} {
      break
    }
    if {[llength [$candidate getITerms]] > 8} {
      continue
    }
    [$clone findITerm A] disconnect
    [$clone findITerm A] connect $candidate
    estimate_parasitics -placement
    set error [expr {max(abs([mean_pin_arrival $clone_pins] - $target),
                         abs([mean_pin_arrival $leaf_pins] - $target))}]
    if {$chosen == "NULL" || $error < $chosen_error} {
      set chosen $candidate
      set chosen_error $error
    }
  }
  if {$chosen == "NULL"} {
    utl::error FLW 991 "clock clones: no net above [$best getName] has room for [$clone getName]"
  }
  [$clone findITerm A] disconnect
  [$clone findITerm A] connect $chosen
  estimate_parasitics -placement
  set sinks [llength $clone_pins]
  incr moved $sinks
  utl::info FLW 992 [format "clock clones: %s with %d sinks now on %s, %.0f um from %s, %.3f ns from its arrival" \
                       [$clone getName] $sinks [$chosen getName] \
                       [expr {$best_distance / double([$block getDbUnitsPerMicron])}] \
                       [$leaf_buffer getName] $chosen_error]
}
utl::info FLW 993 "clock clones: $moved sinks joined the built tree"
