# ==============================================================================
# post_cts.tcl : SRAM clock lead, then repair on the built tree
# ==============================================================================
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Top tree delay to the partitions
# ------------------------------------------------------------------------------
if {[info exists ::env(VCAT_CLOCK_ALIGN)] && $::env(VCAT_CLOCK_ALIGN)} {
  source $::env(VCAT_ROOT)/flow/scripts/clock_align.tcl
}

# ------------------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------------------
# Each SRAM clock pin must rise VCAT_SRAM_LEAD ahead of the mean clock arrival
# at the registers that drive its inputs, so that their hold shrinks and the
# read gains the same time. The tree builder puts the SRAMs on a tree of their
# own, so each A_CLK is moved to the tree net whose driver gives that lead.
# Only a net that gives a lead from 0 to 0.1 ns over it qualifies: the
# nearest net to lane 0 once gave 0.69 ns, which the core skew counts.
# Arrivals are the slow corner's late ones.
proc sram_input_registers {macro} {
  set pins [get_pins -of_objects $macro -filter "direction==input"]
  set paths [find_timing_paths -to $pins -path_delay min -group_path_count 100000 \
               -endpoint_path_count 1]
  set clock_pins {}
  foreach path $paths {
    set inst [get_cells -of_objects [get_property $path startpoint]]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $clock_pin] == 1} {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $clock_pins]
}

proc sram_lead {macro registers} {
  set clock [get_property [get_pins [get_full_name $macro]/A_CLK] arrival_max_rise]
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $registers]}]
  return [list $clock $mean [expr {$mean - $clock}]]
}

# Clock buffers left with no load once the SRAM moves
proc remove_dead_clock_buffers {net} {
  while {$net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} {
      break
    }
    set buffer [$driver getInst]
    set input "NULL"
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

# A net qualifies only if buffers alone lead from it to the clock port, so
# that no clock gate is bypassed.
proc ungated_tree_net {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] == $port}]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return 0
    }
    set buffer [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$buffer getMaster] getName]]} {
      return 0
    }
    set net [[$buffer findITerm A] getNet]
    if {$net == "NULL"} {
      return 0
    }
  }
  return 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(VCAT_SRAM_LEAD)
set reach [expr {300 * $dbu}]
foreach macro [get_cells -hier -filter "ref_name=~RM_IHPSG13_*"] {
  set name [get_full_name $macro]
  set registers [sram_input_registers $macro]
  if {[llength $registers] == 0} {
    utl::warn FLW 950 "$name: no input registers found, clock left as built."
    continue
  }
  lassign [sram_lead $macro $registers] clock mean measured
  utl::info FLW 951 [format "%s: A_CLK %.3f ns, input registers %.3f ns (%d), lead %.3f ns as built" \
                       $name $clock $mean [llength $registers] $measured]
  if {abs($measured - $lead) <= 0.05} {
    continue
  }

  set clock_iterm [[sta::sta_to_db_inst $macro] findITerm A_CLK]
  set old_net [$clock_iterm getNet]
  set port [get_name [lindex [get_property [get_pins $name/A_CLK] clocks] 0]]
  lassign [$clock_iterm getAvgXY] found pin_x pin_y

  # Nets up the SRAM's own chain of buffers qualify at any distance. The tree
  # builder's latency balancing can put ten delay buffers ahead of an SRAM
  # (lane 0 of the final build of run 29), far from it.
  set chain {}
  set net $old_net
  while {$net != "NULL" && [llength $chain] < 32} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend chain $net
  }
  set target [expr {$mean - $lead}]
  set best "NULL"
  set best_error 1e9
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK" || $net == $old_net} {
      continue
    }
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver == "NULL" || $loads >= 8} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach && $net ni $chain} {
      continue
    }
    set arrival [get_property [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
                   arrival_max_rise]
    if {$arrival == "" || abs($arrival - $target) >= $best_error} {
      continue
    }
    if {$mean - $arrival < 0.0 || $mean - $arrival > $lead + 0.1} {
      continue
    }
    if {![ungated_tree_net $net $port]} {
      continue
    }
    set best $net
    set best_error [expr {abs($arrival - $target)}]
  }
  if {$best == "NULL"} {
    utl::warn FLW 952 "$name: no ungated $port net with room within 300 um gives a lead of 0 to [expr {$lead + 0.1}] ns, clock left as built."
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect $best
  remove_dead_clock_buffers $old_net
  estimate_parasitics -placement
  lassign [sram_lead $macro $registers] clock mean measured
  utl::info FLW 953 [format "%s: A_CLK on %s, %.3f ns against %.3f ns, lead %.3f ns" \
                       $name [$best getName] $clock $mean $measured]
}

# ------------------------------------------------------------------------------
# Clock nets over the fanout or slew limit
# ------------------------------------------------------------------------------
source $::env(VCAT_ROOT)/flow/scripts/clock_split.tcl
split_clock_nets $block $::env(VCAT_CLOCK_SLEW) cts_split

# ------------------------------------------------------------------------------
# Shift mode hold
# ------------------------------------------------------------------------------
# The modes are repaired one after the other, shift first. With the test pins
# free in one SDC, test_mode reaches the line clocks' gates through the 5 ns
# crossing bound after its 7 ns input budget, which no repair can meet.
set ::clock_tree_built 1
if {[info exists ::env(VCAT_SCAN_HOLD_MARGIN)]} {
  set ::vcat_scan_hold_margin $::env(VCAT_SCAN_HOLD_MARGIN)
}
read_sdc $::env(VCAT_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -hold

# ------------------------------------------------------------------------------
# Functional mode setup and hold
# ------------------------------------------------------------------------------
# The shift constraints hold rst_n at 1, which the functional file never
# undoes. Port budgets count from the mean register arrival of the tree.
unset_case_analysis [get_ports rst_n]
read_sdc $::env(VCAT_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

# ------------------------------------------------------------------------------
# Scan enable drivers
# ------------------------------------------------------------------------------
# The tree builder clones clock gates and places a clone among the registers
# it takes, up to 2 mm from the original, whose scan enable net then reaches
# the clone too. The functional constraints hold scan_en at 0 from here on,
# so no later repair buffered such a net, which kept a buf_1 and switched in
# 3.14 ns against the 2.51 ns limit (final build of run 29). Every driver of
# the scan enable tree is made stronger until its net switches within half
# the limit on estimated wires at the slow corner.
set slew_limit 2.5074
set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
              sg13g2_buf_8 sg13g2_buf_16}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    if {$slew == ""} {
      utl::error FLW 976 "scan enable drivers: no slew at $name"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

set nets [list [[$block findBTerm scan_en] getNet]]
set visited 0
set strengthened 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  incr visited
  set driver "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  if {$driver == "NULL"} {
    continue
  }
  set before [[$driver getMaster] getName]
  set slew [worst_load_slew $net]
  while {$slew > $slew_limit / 2.0 && [dict exists $stronger [[$driver getMaster] getName]]} {
    replace_cell [$driver getName] [dict get $stronger [[$driver getMaster] getName]]
    set slew [worst_load_slew $net]
  }
  if {[[$driver getMaster] getName] != $before} {
    incr strengthened
    utl::info FLW 977 [format "scan enable drivers: %s %s to %s, %.3f ns" \
                         [$driver getName] $before [[$driver getMaster] getName] $slew]
  }
}
utl::info FLW 978 "scan enable drivers: $strengthened of $visited nets strengthened"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
