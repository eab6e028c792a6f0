# ==============================================================================
# handoff_check.tcl : one level of the hand-off in a bare timer
# ==============================================================================
# Run in sta by handoff_check.sh, one level, mode and corner per session,
# since delays mix when several corners are loaded.

set level    $::env(VCAT_CHECK_LEVEL)
set mode     $::env(VCAT_CHECK_MODE)
set corner   $::env(VCAT_CHECK_CORNER)
set out      $::env(VCAT_CHECK_OUT)
set session  "$level $mode $corner:"
set failures 0
file mkdir $out

proc fail {message} {
  puts "HANDOFF-CHECK FAIL $::session $message"
  incr ::failures
}

proc stop {} {
  puts "HANDOFF-CHECK FAIL $::session session stops with $::failures failures"
  exit 1
}

# Output of a command, warnings included, and its error if it raised one
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$code} {
    append text "\nError: $message"
  }
  return $text
}

proc complaints {text} {
  return [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
}

proc write_file {name text} {
  set channel [open [file join $::out $name] w]
  puts -nonewline $channel $text
  close $channel
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set libraries $::env(VCAT_CHECK_LIBS)
set netlist   $::env(VCAT_CHECK_NETLIST)
set spef      $::env(VCAT_CHECK_SPEF)
set sdc       $::env(VCAT_CHECK_SDC)

foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty file $file"
  }
}
if {$failures} {
  stop
}

foreach liberty $libraries {
  foreach line [complaints [captured { read_liberty $liberty }]] {
    fail "liberty $liberty: $line"
  }
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
set link_log [captured {
  read_verilog $netlist
  link_design $level
}]
write_file link.log $link_log
foreach line [complaints $link_log] {
  fail "link: $line"
}
if {[catch {current_design} design] || $design ne $level} {
  fail "link: $level did not link"
  stop
}

# A partition must be the handed-off timing view, never an empty module
if {$level eq "vcat_top"} {
  foreach instance {u_port0 u_port1 u_port2 u_port3} {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1} {
      fail "link: no instance $instance"
    } elseif {[get_property $cell is_hierarchical] || [get_property [get_property $cell liberty_cell] name] ne "vcat_port"} {
      fail "link: $instance is not the Liberty cell vcat_port"
    }
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
set spef_log [captured { read_spef $spef }]
write_file spef.log $spef_log
set problems [complaints $spef_log]
if {[llength $problems]} {
  fail "parasitics: [llength $problems] SPEF lines do not match the netlist, first: [lindex $problems 0]"
}

# Every driver with a load must be annotated in full. A driver whose net has
# no load (an unused output) carries no wire.
proc loads_of {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      return -1
    }
    set pin [sta::get_port_pin $port]
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [expr {[llength [get_pins -quiet -of_objects $net]] - ![$pin is_top_level_port]}]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] in {output inout}} {
      incr loads
    }
  }
  return $loads
}

set annotation [captured { report_parasitic_annotation -report_unannotated }]
write_file annotation.rpt $annotation
set section ""
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
  } elseif {$section ne "" && [regexp {^\s+(\S+)} $line -> name]} {
    if {[loads_of $name] != 0} {
      lappend unannotated "$name ($section)"
    }
  }
}
if {[llength $unannotated]} {
  fail "parasitics: [llength $unannotated] loaded drivers unannotated, first [lindex $unannotated 0]"
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "parasitics: no annotation report"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set sdc_log [captured { read_sdc $sdc }]
write_file sdc.log $sdc_log
foreach line [complaints $sdc_log] {
  fail "constraints: $line"
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set setup_log [captured { check_setup -verbose }]
write_file check_setup.rpt $setup_log
foreach line [complaints $setup_log] {
  fail "check_setup: $line"
}
if {[llength [all_clocks]] == 0} {
  fail "constraints: no clock"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set figures {}
foreach {check delay} {setup max hold min} {
  set slack [sta::worst_slack_cmd $delay]
  if {$slack > 1e20} {
    fail "$check: no path timed"
    dict set figures $check none
    continue
  }
  set slack [format %.3f [expr {$slack * 1e9}]]
  dict set figures $check $slack
  dict set figures ${check}_violators [sta::endpoint_violation_count $delay]
  if {$slack < 0} {
    fail "$check: worst slack $slack ns"
  }
  write_file $check.rpt [captured {
    report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -digits 3
  }]
}
puts "HANDOFF-CHECK SLACK level=$level mode=$mode corner=$corner setup=[dict get $figures setup]\
 hold=[dict get $figures hold] clocks=[llength [all_clocks]]"

if {$failures} {
  puts "HANDOFF-CHECK FAIL $session session ends with $failures failures"
  exit 1
}
puts "HANDOFF-CHECK DONE level=$level mode=$mode corner=$corner"
exit 0
