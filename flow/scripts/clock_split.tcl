# ==============================================================================
# clock_split.tcl : clock nets over the fanout or slew limit
# ==============================================================================
# The tree builder gives a gated clock with few sinks one buffer, whatever its
# fanout, and leaves some leaves with sinks far apart. Liberty's fanout limit
# of 8 holds on clock nets too, and sign-off allows 150 ps of clock slew at the
# typical corner, about 220 ps at the slow one. Such sinks are split by
# position into groups of 8 at most, each behind a buffer of its own, and the
# new nets are checked again in the next pass.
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

proc split_clock_nets {block slew_limit prefix {reestimate 1}} {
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
      set xs [lmap sink $sinks {lindex $sink 0}]
      set ys [lmap sink $sinks {lindex $sink 1}]
      set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                      >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
      set sinks [lsort -integer -index $axis $sinks]
      set groups [expr {max(2, ([llength $sinks] + 7) / 8)}]
      set size [expr {([llength $sinks] + $groups - 1) / $groups}]
      for {set first 0} {$first < [llength $sinks]} {incr first $size} {
        set group [lrange $sinks $first [expr {$first + $size - 1}]]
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
