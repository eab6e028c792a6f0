# ==============================================================================
# clock_clones.tcl : sinks left on clones of the top's tree root
# ==============================================================================
# clock_tree_synthesis clones a driver on a -clk_nets net for sinks that lie
# apart from the rest, and builds no tree behind the clone, whose net is not
# in that list. In the final build of run 29 one strip register
# (g_strip[3].cfg_req) hung on such a clone of clock_top_root, 2.7 ns ahead
# of the top's tree. Each sink of such a clone is moved to the nearest leaf
# net of the tree that the builder made behind the original, and the clone is
# removed.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# A leaf net is driven by a buffer and drives registers only.
proc leaf_net {net} {
  set driver [net_driver $net]
  if {$driver == "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {$iterm != $driver && ![[[$iterm getInst] getMaster] isSequential]} {
      return 0
    }
  }
  return 1
}

# The net at the input of the first buffer of the chain above this net, if
# that chain starts at a buffer whose input is the clone's input net
proc reaches {net root_input} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver == "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net == $root_input} {
      return 1
    }
  }
  return 0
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

  # Leaf nets of the original's tree, with room for one more sink
  set leaves {}
  foreach net [$block getNets] {
    if {$net == $output || [$net getSigType] != "CLOCK" || [llength [$net getITerms]] > 8} {
      continue
    }
    if {[leaf_net $net] && [reaches $net $input]} {
      lappend leaves $net
    }
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 990 "clock clones: no leaf of the tree beside [$clone getName] takes its sinks"
  }

  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set best "NULL"
    set best_distance 0
    foreach net $leaves {
      if {[llength [$net getITerms]] > 8} {
        continue
      }
      lassign [[[net_driver $net] getInst] getLocation] x y
      set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
      if {$best == "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best == "NULL"} {
      utl::error FLW 991 "clock clones: every leaf beside [$clone getName] is full"
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    utl::info FLW 992 [format "clock clones: %s from %s to %s, %.0f um from its driver" \
                         [[$iterm getInst] getName] [$clone getName] [$best getName] \
                         [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  odb::dbInst_destroy $clone
  odb::dbNet_destroy $output
}
utl::info FLW 993 "clock clones: $moved sinks moved to the built tree"
