# ==============================================================================
# clock_clones.tcl : sinks left on clones of the top's tree root
# ==============================================================================
# clock_tree_synthesis clones a driver on a -clk_nets net for sinks that lie
# apart from the rest, and builds no tree behind the clone, whose net is not
# in that list. In the final build of run 29 one strip register
# (g_strip[3].cfg_req) hung on such a clone of clock_top_root, 2.7 ns ahead
# of the top's tree. Each such clone is moved under the parent of the
# nearest leaf of the tree that the builder made behind the original, and
# takes that leaf's buffer cell, since every leaf already drives eight sinks.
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
    set parent [lindex $ancestors 1]
    if {!$qualifies || $parent == "" || [llength [$parent getITerms]] > 8} {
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
    utl::error FLW 990 "clock clones: no leaf of the tree beside [$clone getName] has a parent with room"
  }

  # The clone becomes one more leaf buffer under the nearest leaf's parent,
  # where it stands, so its sinks arrive with that leaf's.
  set leaf_buffer [[net_driver $best] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  [$clone findITerm A] disconnect
  [$clone findITerm A] connect $parent
  $clone swapMaster [$leaf_buffer getMaster]
  set sinks [expr {[llength [$output getITerms]] - 1}]
  incr moved $sinks
  utl::info FLW 992 [format "clock clones: %s with %d sinks now beside %s on %s, %.0f um apart" \
                       [$clone getName] $sinks [$leaf_buffer getName] [$parent getName] \
                       [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
utl::info FLW 993 "clock clones: $moved sinks joined the built tree"
