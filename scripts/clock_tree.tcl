# ==============================================================================
# clock_tree.tcl : flat clock skew and insertion delay, one corner
# ==============================================================================
# Run in openroad with VCAT_LEVEL, VCAT_CORNER, VCAT_DB, VCAT_SPEF, VCAT_SDC
# and VCAT_LIBS set. Prints one line per clock and FIGURE lines, and exits
# with 1 when a target is missed or the measurement is incomplete.

set level  $::env(VCAT_LEVEL)
set corner $::env(VCAT_CORNER)
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# Skew and insertion delay per clock, in ns
set targets {
  core_clk {0.8 5.1}
  rx_clk   {0.6 2.7}
  tx_clk   {0.6 2.7}
}

proc target_of {clock} {
  regsub {_\d+$} $clock {} base
  if {![dict exists $::targets $base]} {
    return {}
  }
  return [dict get $::targets $base]
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------
foreach liberty $::env(VCAT_LIBS) {
  read_liberty $liberty
}
read_db $::env(VCAT_DB)
set ::clock_tree_built 1
read_sdc $::env(VCAT_SDC)
if {![file exists $::env(VCAT_SPEF)]} {
  fail "parasitics: $::env(VCAT_SPEF) missing"
  exit 1
}
read_spef $::env(VCAT_SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -max

# Every driver with a load must carry extracted parasitics, and a tree must
# exist. Dummy loads of the tree and unused inputs drive nothing and carry no
# wire, so they are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "parasitics: no annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name == "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set floating [expr {$net == "NULL" || ([llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0)}]
  } else {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [expr {$bterm == "NULL" ? "NULL" : [$bterm getNet]}]
    set floating [expr {$net == "NULL" || [llength [$net getITerms]] == 0}]
  }
  if {!$floating} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  fail "parasitics: [llength $unannotated] loaded drivers unannotated, such as [lindex $unannotated 0]"
}
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] == "CLOCK"} {
    incr clock_nets
  }
}
if {$clock_nets == 0} {
  fail "clock nets: none marked CLOCK, so no tree was built"
}

# ------------------------------------------------------------------------------
# Sinks: register clock pins and SRAM clock pins
# ------------------------------------------------------------------------------
# Clock gates are latches to the timer, but they are nodes of the tree, not
# sinks, so they are left out. So are a hardened partition's clock pins,
# whose registers lie behind them: the flat figures come from flat timing.
set sinks {}
set partition_clocks {}
foreach pin [all_registers -clock_pins] {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {$reference == "vcat_port"} {
    foreach clock [get_property $pin clocks] {
      dict set partition_clocks [get_name $clock] 1
    }
  } elseif {![string match "sg13g2_*lgcp*" $reference]} {
    lappend sinks $pin
  }
}
foreach macro [get_cells -quiet -hier -filter "ref_name=~RM_IHPSG13_*"] {
  lappend sinks [get_pins [get_full_name $macro]/A_CLK]
}

set arrivals {}
set unclocked 0
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early == "" || $late == "" || abs($late) > 1e6} {
    incr unclocked
    continue
  }
  # Midway between early and late, as the port budgets count it
  set arrival [expr {($early + $late) / 2.0}]
  foreach clock $clocks {
    dict lappend arrivals [get_name $clock] [list $arrival [get_full_name $pin]]
  }
}
if {$unclocked > 0} {
  fail "sinks: $unclocked clock pins without a clock arrival"
}

# ------------------------------------------------------------------------------
# Skew and insertion per clock
# ------------------------------------------------------------------------------
puts [format "%-10s %-6s %7s %10s %10s %10s %12s %12s  %s" clock corner sinks "first ns" "last ns" \
        "skew ns" "skew limit" "insert limit" result]
foreach clock [lsort [dict keys $arrivals]] {
  set values [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $values 0] first first_pin
  lassign [lindex $values end] last last_pin
  set skew [expr {$last - $first}]
  set limits [target_of $clock]
  if {$limits == {}} {
    fail "$clock: no target for this clock"
    continue
  }
  lassign $limits skew_limit insertion_limit
  set good [expr {$skew <= $skew_limit && $last <= $insertion_limit}]
  puts [format "%-10s %-6s %7d %10.3f %10.3f %10.3f %12.1f %12.1f  %s" $clock $corner [llength $values] \
          $first $last $skew $skew_limit $insertion_limit [expr {$good ? "PASS" : "FAIL"}]]
  puts "  earliest $first_pin"
  puts "  latest   $last_pin"
  set registers [lsearch -all -inline -not -glob [lmap value $values {lindex $value 1}] "*/A_CLK"]
  if {[llength $registers] < [llength $values]} {
    set register_times [lsort -real [lmap value $values {
      expr {[string match "*/A_CLK" [lindex $value 1]] ? [continue] : [lindex $value 0]}}]]
    puts [format "  registers alone: %.3f to %.3f ns, skew %.3f ns" [lindex $register_times 0] \
            [lindex $register_times end] [expr {[lindex $register_times end] - [lindex $register_times 0]}]]
  }
  puts [format "FIGURE clock_skew_%s_%s_ns %.3f" $clock $corner $skew]
  puts [format "FIGURE clock_insertion_%s_%s_ns %.3f" $clock $corner $last]
  if {!$good} {
    fail [format "%s at %s: skew %.3f ns, insertion %.3f ns" $clock $corner $skew $last]
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[dict exists $arrivals $name]} {
    continue
  }
  if {[dict exists $partition_clocks $name]} {
    puts "$name: partition clock pins only, measured by flat timing"
  } else {
    fail "$name: no sink reached"
  }
}

puts [expr {$failures == 0 ? "clock tree: every target met" : "clock tree: $failures failed"}]
exit [expr {$failures > 0}]
