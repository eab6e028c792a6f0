# ==============================================================================
# clock_split.tcl : clock nets over the fanout or slew limit
# ==============================================================================
# The tree builder gives a gated clock with few sinks one buffer, whatever its
# fanout, and leaves some leaves with sinks far apart. Liberty's fanout limit
# of 8 holds on clock nets too, and sign-off allows 150 ps of clock slew at the
# typical corner, about 220 ps at the slow one. Such sinks are split by
# position into groups of 8 at most, each behind a buffer of its own, and the
# new nets are checked again in the next pass. Groups come from halving the
# sinks again and again across the wider side of their box until a group has
# 8 sinks at most and spans at most VCAT_CLOCK_SPAN um (default 200): sorting
# along one axis only once grouped two sinks 1.4 mm apart in y behind one
# buffer, whose net then had 197 ps of slew at the typical corner (run 26).
# Sourced by the clock tree script and by the ECO; slews are the session's
# slow-corner values, from estimated or extracted parasitics. The clock tree
# script estimates the new nets again after each pass; the ECO keeps its
# extracted parasitics, so its new nets count only their pins' load.

proc clock_split_is_clock {net} {
  if {[$net getSigType] == "CLOCK" || [string match "clknet*" [$net getName]]
      || [string match "*clock_net_*" [$net getName]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK}} {
      return 1
    }
  }
  return 0
}

# Halve a list of sinks {x y inst pin} across the wider side of its box until
# every part has at most max_count sinks and spans at most max_span (DBU). A
# part too wide is cut at its widest gap, one with too many sinks in the middle.
proc clock_split_groups {sinks max_count max_span} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $max_count && max($dx, $dy) <= $max_span)} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  if {max($dx, $dy) > $max_span} {
    # Too wide: cut at the widest gap between neighbours
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set half $i
      }
    }
  }
  return [concat [clock_split_groups [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
                 [clock_split_groups [lrange $sorted $half end] $max_count $max_span]]
}

proc split_clock_nets {block slew_limit prefix {reestimate 1}} {
  set span_um 200.0
  if {[info exists ::env(VCAT_CLOCK_SPAN)]} {
    set span_um $::env(VCAT_CLOCK_SPAN)
  }
  set max_span [expr {int($span_um * [$block getDbUnitsPerMicron])}]
  set split_nets 0
  set clock_buffers 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set split_this_pass 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || ![clock_split_is_clock $net]} {
        continue
      }
      set sinks {}
      set worst_slew 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend sinks [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
          set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set slew [get_property $pin slew_max]
          if {$slew != ""} {
            set worst_slew [expr {max($worst_slew, $slew)}]
          }
        }
      }
      # A slow edge is split only on the first pass and among four sinks or
      # more. Near fewer sinks it comes from the wire to them, which a buffer
      # beside them does not shorten, and further passes would only chain
      # buffers there.
      set over_fanout [expr {[llength $sinks] > 8}]
      set over_slew [expr {$pass == 0 && [llength $sinks] >= 4 && $worst_slew > $slew_limit}]
      if {!$over_fanout && !$over_slew} {
        continue
      }
      set groups [clock_split_groups $sinks 8 $max_span]
      if {[llength $groups] < 2} {
        # Four sinks or more within one span: halve them all the same
        set groups [clock_split_groups $sinks [expr {([llength $sinks] + 1) / 2}] $max_span]
      }
      foreach group $groups {
        set pins [lmap sink $group {
          sta::find_pin "[[lindex $sink 2] getName]/[lindex $sink 3]"
        }]
        set sum_x 0
        set sum_y 0
        foreach sink $group {
          incr sum_x [lindex $sink 0]
          incr sum_y [lindex $sink 1]
        }
        set scale [expr {[llength $group] * double([$block getDbUnitsPerMicron])}]
        incr clock_buffers
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $pins \
          -location [list [expr {$sum_x / $scale}] [expr {$sum_y / $scale}]] \
          -buffer_name ${prefix}_buffer_$clock_buffers -net_name ${prefix}_clock_net_$clock_buffers
      }
      incr split_nets
      incr split_this_pass
    }
    if {$split_this_pass == 0} {
      break
    }
    if {$reestimate} {
      estimate_parasitics -placement
    }
  }
  utl::info FLW 970 "split $split_nets clock nets over the fanout or slew limit with $clock_buffers buffers"
}
