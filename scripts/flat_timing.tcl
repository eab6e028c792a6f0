# ==============================================================================
# flat_timing.tcl : flat timing of the top and its partitions
# ==============================================================================
# Run in sta from the project's root by flat_timing.sh, one mode and one
# corner per session, since delays mix when several corners are loaded.

set mode        $::env(VCAT_FLAT_MODE)
set corner      $::env(VCAT_FLAT_CORNER)
set mode_corner "$mode $corner:"
set out         $::env(VCAT_FLAT_OUT)
set instances   {u_port0 u_port1 u_port2 u_port3}
set failures    0
set wires       extracted
file mkdir $out

proc fail {message} {
  puts "FLAT-TIMING FAIL $::mode_corner $message"
  incr ::failures
}

proc stop {} {
  puts "FLAT-TIMING FAIL $::mode_corner session stops with $::failures failures"
  exit 1
}

# The missing top SPEF alone lets a session with estimated wires go on
proc blocked {} {
  return [expr {$::failures > [string match estimated* $::wires]}]
}

proc note {message} {
  puts "FLAT-TIMING NOTE $::mode_corner $message"
}

# Output of a command as a string, warnings included
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$code} {
    append text "\nError: $message"
  }
  return $text
}

# A report that came out empty or with an error is a missing section
proc section {name text} {
  if {[string trim $text] eq "" || [regexp -line {^Error} $text]} {
    fail "report section $name missing: [string range [string trim $text] 0 200]"
  }
  return $text
}

proc warnings_in {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend found $line
    }
  }
  return $found
}

proc write_file {name text} {
  set channel [open [file join $::out $name] w]
  puts -nonewline $channel $text
  close $channel
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set flow_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C}
}
if {$mode ni {func shift} || ![dict exists $corner_libs $corner]} {
  fail "mode must be func or shift and corner slow or fast"
  stop
}
lassign [dict get $corner_libs $corner] stdcell_lib sram_corner
set libraries [list $flow_lib/$stdcell_lib \
                 build/flow/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_$sram_corner.lib \
                 build/flow/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib]

set top_netlist  $::env(VCAT_FLAT_TOP_NETLIST)
set top_spef     $::env(VCAT_FLAT_TOP_SPEF)
set port_netlist $::env(VCAT_FLAT_PORT_NETLIST)
set port_spef    $::env(VCAT_FLAT_PORT_SPEF)
set top_sdc      constraints/vcat_top_$mode.sdc
set port_sdc     constraints/vcat_port_$mode.sdc

foreach file [concat $libraries [list $top_netlist $port_netlist $port_spef $top_sdc $port_sdc]] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}

# A missing top SPEF fails the session. Estimated top wires, when given, are
# still timed so that the paths can be read, and every figure says so.
set top_parasitics $top_spef
if {![file isfile $top_spef]} {
  fail "missing top SPEF $top_spef"
  set estimate [expr {[info exists ::env(VCAT_FLAT_TOP_ESTIMATE)] ? $::env(VCAT_FLAT_TOP_ESTIMATE) : ""}]
  if {$estimate eq "" || ![file isfile $estimate]} {
    stop
  }
  set top_parasitics $estimate
  set wires estimated-top
  note "top wires ESTIMATED from $estimate, not extracted"
}
if {[blocked]} {
  stop
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
proc modules_of {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return [regexp -all -inline -line {^\s*module\s+([^\s(;]+)} $text]
}

set top_modules [dict values [modules_of $top_netlist]]
set port_modules [dict values [modules_of $port_netlist]]
if {"vcat_top" ni $top_modules} {
  fail "top netlist $top_netlist defines no module vcat_top (found: $top_modules)"
}
if {"vcat_port" ni $port_modules} {
  fail "partition netlist $port_netlist defines no module vcat_port (found: $port_modules)"
}
if {"vcat_port" in $top_modules} {
  fail "top netlist $top_netlist defines vcat_port itself"
}

foreach liberty $libraries {
  read_liberty $liberty
}
set link_log [captured {
  read_verilog $top_netlist
  read_verilog $port_netlist
  link_design vcat_top
}]
foreach line [warnings_in $link_log] {
  fail "link: $line"
}
if {[catch {get_cells -quiet u_port0}]} {
  fail "link: vcat_top did not link"
  stop
}

foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1} {
    fail "link: no instance $instance in vcat_top"
  } elseif {[get_property $cell ref_name] ne "vcat_port"} {
    fail "link: $instance is a [get_property $cell ref_name], not a vcat_port"
  } elseif {![get_property $cell is_hierarchical]} {
    fail "link: $instance is unlinked (a black box)"
  } elseif {[llength [get_cells -quiet $instance/*]] == 0} {
    fail "link: $instance holds no cells"
  }
}
if {[blocked]} {
  stop
}

# ------------------------------------------------------------------------------
# Antenna diodes
# ------------------------------------------------------------------------------
# The flow writes the final netlist without antenna diodes, but its SPEF keeps
# them as nodes inside the RC trees. Without the instances the reader drops
# every resistor at such a node and cuts the tree, so each diode named in a
# SPEF is put back on its net before the SPEF is read. Any other instance that
# the SPEF names and the netlist lacks still fails.
set diode_cells {}
foreach lib_cell [get_lib_cells -quiet */*antenna*] {
  set outputs 0
  foreach lib_pin [get_lib_pins -quiet -of_objects $lib_cell] {
    if {[get_property $lib_pin direction] ne "input"} {
      incr outputs
    }
  }
  if {$outputs == 0} {
    lappend diode_cells [get_name $lib_cell]
  }
}

proc spef_diodes {file} {
  if {[info exists ::diodes_of($file)]} {
    return $::diodes_of($file)
  }
  set channel [open $file r]
  set names {}
  set net ""
  set diodes {}
  set section ""
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      set net [lindex $line 1]
      set section net
    } elseif {$line eq "*NAME_MAP"} {
      set section names
    } elseif {$section eq "names" && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {$section eq "net" && [regexp {^\*I (\S+):(\S+) I \*D (\S+)} $line -> instance pin cell]
              && $cell in $::diode_cells} {
      lappend diodes [list $instance $pin $net $cell]
    }
  }
  close $channel
  set resolved {}
  foreach diode $diodes {
    lassign $diode instance pin net cell
    if {[dict exists $names $instance]} {
      set instance [dict get $names $instance]
    }
    if {[dict exists $names $net]} {
      set net [dict get $names $net]
    }
    # SPEF escapes every special character, the timer only the brackets
    regsub -all {\\([^\[\]])} $net {\1} net
    regsub -all {\\([^\[\]])} $instance {\1} instance
    lappend resolved [list $instance $pin $net $cell]
  }
  set ::diodes_of($file) $resolved
  return $resolved
}

proc restore_diodes {file scope} {
  set prefix [expr {$scope eq "" ? "" : "$scope/"}]
  set added 0
  foreach diode [spef_diodes $file] {
    lassign $diode instance pin net cell
    if {[llength [get_cells -quiet "$prefix$instance"]]} {
      continue
    }
    set net_object [get_nets -quiet "$prefix$net"]
    if {[llength $net_object] != 1} {
      fail "antenna diode $prefix$instance: net $prefix$net not in the netlist"
      continue
    }
    make_instance "$prefix$instance" $cell
    connect_pin [get_full_name $net_object] "$prefix$instance/$pin"
    incr added
  }
  return $added
}

set spef_files [list "" $top_parasitics]
foreach instance $instances {
  lappend spef_files $instance $port_spef
}
set diode_count {}
foreach {scope file} $spef_files {
  dict set diode_count [expr {$scope eq "" ? "top" : $scope}] [restore_diodes $file $scope]
}
note "antenna diodes put back from the SPEF: $diode_count"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Extraction has one set of rules, nominal. Sign-off scales its capacitance
# per corner, and flat_timing.sh hands over copies with the capacitance unit
# scaled in the same way, which are checked here before they are read.
set cap_scale $::env(VCAT_FLAT_CAP_SCALE)
foreach file [lsort -unique [dict values $spef_files]] {
  set channel [open $file r]
  set unit ""
  for {set count 0} {$count < 100 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+PF$} $line -> unit]} {
      break
    }
  }
  close $channel
  if {$unit eq "" || abs($unit - $cap_scale) > 1e-6} {
    fail "parasitics: $file has capacitance unit '$unit' PF, $cap_scale expected at this corner"
  }
}
note "parasitics: capacitance scaled by $cap_scale"

foreach {scope file} $spef_files {
  set name [expr {$scope eq "" ? "top" : $scope}]
  if {$scope eq ""} {
    set spef_log [captured { read_spef $file }]
  } else {
    set spef_log [captured { read_spef -path $scope $file }]
  }
  set problems [warnings_in $spef_log]
  if {[llength $problems]} {
    fail "parasitics of $name: [llength $problems] SPEF lines do not match the netlist, such as [lindex $problems 0]"
  }
}

# Every driver with a load must be annotated in full. A driver whose net has
# no load (dummy clock loads, unused outputs) carries no wire.
set annotation [captured { report_parasitic_annotation -report_unannotated }]
write_file annotation.rpt $annotation

proc scope_of {name} {
  if {[regexp {^(u_port[0-3])/} $name -> instance]} {
    return $instance
  }
  return top
}

proc load_count {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    set port [get_ports -quiet $pin_name]
    if {[llength $port] != 1} {
      return -1
    }
    set pin [sta::get_port_pin $port]
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_full_name $other] ne [get_full_name $pin]} {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] in {output inout}} {
      incr loads
    }
  }
  return $loads
}

set section ""
set counts {}
set unannotated {}
set partial {}
set floating 0
foreach line [split $annotation "\n"] {
  if {[string trim $line] eq ""} {
    continue
  } elseif {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
    set loads [load_count $driver]
    if {$loads < 0} {
      fail "annotation report names $driver, which is not in the design"
    } elseif {$loads == 0} {
      incr floating
    } else {
      dict lappend unannotated [scope_of $driver] $driver
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
    dict lappend partial [scope_of $driver] $driver
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    continue
  } else {
    fail "annotation report: unparsed line '$line'"
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
  fail "annotation report incomplete"
}
foreach scope [concat top $instances] {
  if {[dict exists $unannotated $scope]} {
    set drivers [dict get $unannotated $scope]
    fail "parasitics: [llength $drivers] loaded drivers in $scope unannotated, such as [lindex $drivers 0]"
  }
  if {[dict exists $partial $scope]} {
    set drivers [dict get $partial $scope]
    fail "parasitics: [llength $drivers] drivers in $scope partially annotated, such as [lindex $drivers 0]"
  }
}
note "parasitics: $floating unloaded drivers carry no wire"
if {[blocked]} {
  stop
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The top's SDC is read with the tree built, so that its port budgets count
# from the mean clock arrival at this corner.
set ::clock_tree_built 1
# The top's budgets that end on a partition's pins are its share of a path
# whose whole bound the same file also sets from the chip's pins. Flat, those
# pins are hierarchical and no endpoint, so only those warnings are let pass.
set sdc_log [captured { read_sdc $top_sdc }]
set partition_budgets 0
foreach line [warnings_in $sdc_log] {
  if {[regexp {^Warning 1551: .* 'u_port[0-3]/[a-z_]+' is not a valid endpoint\.$} $line]} {
    incr partition_budgets
    continue
  }
  fail "constraints: $line"
}
if {$partition_budgets} {
  note "constraints: $partition_budgets budgets of the top that end on partition pins left out"
}
set_propagated_clock [all_clocks]

# The top's SDC sees each partition through its abstract, so the crossings
# inside a partition are constrained by the partition's own SDC only. Its
# clock-to-clock exceptions are applied to each instance with its clocks
# renamed. Exceptions on partition pins are dropped, because the top's SDC
# constrains the same paths from the chip's pins.
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path
                        set_clock_groups set_disable_timing set_data_check group_path}
set channel [open $port_sdc r]
set command ""
set imported 0
set dropped 0
foreach line [split [read $channel] "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set text [string trim $command]
  set command ""
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  regexp {^\S+} $text name
  if {$name ni $exception_commands} {
    continue
  }
  set objects [regexp -all -inline {get_\w+} $text]
  if {[string match "*-through*" $text] || [llength [lsearch -all -not -exact $objects get_clocks]]} {
    if {[lsort -unique $objects] eq "get_ports" && ![string match "*-through*" $text]} {
      incr dropped
      continue
    }
    fail "constraints: partition exception not mapped to the flat design: $text"
    continue
  }
  foreach port {0 1 2 3} {
    regsub -all {\mrx_clk\M} $text rx_clk_$port mapped
    regsub -all {\mtx_clk\M} $mapped tx_clk_$port mapped
    set result [captured { uplevel #0 $mapped }]
    if {[llength [warnings_in $result]]} {
      fail "constraints: partition exception $mapped: [lindex [warnings_in $result] 0]"
    }
    incr imported
  }
}
close $channel
if {$imported == 0} {
  fail "constraints: no crossing exception found in $port_sdc"
}
note "constraints: $top_sdc, with $imported crossing exceptions from $port_sdc and $dropped of its pin exceptions left out"
if {[blocked]} {
  stop
}

# ------------------------------------------------------------------------------
# Slack per clock and check
# ------------------------------------------------------------------------------
set check_of_role {
  setup setup  "output setup" setup  "clock gating setup" setup
  hold hold    "output hold" hold    "clock gating hold" hold
  recovery recovery  removal removal
}
set checks {setup hold recovery removal}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}

proc end_clock {path_end} {
  set clock [get_property $path_end endpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}

proc end_check {path_end} {
  set role [$path_end check_role]
  if {![dict exists $::check_of_role $role]} {
    fail "no check type known for the path role '$role' at [get_full_name [get_property $path_end endpoint]]"
    return ""
  }
  return [dict get $::check_of_role $role]
}

# Worst slack of each check and clock, from the worst path of each group.
# Path ends are freed by the next search, so only their figures are kept.
proc worst_paths {args} {
  set worst {}
  foreach delay {max min} {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
      set check [end_check $path_end]
      if {$check eq ""} {
        continue
      }
      set key [list $check [end_clock $path_end]]
      set slack [get_property $path_end slack]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack]
      }
    }
  }
  return $worst
}

proc totals_of {found} {
  set totals {}
  dict for {key slack} $found {
    set scope [lrange $key 0 1]
    if {[dict exists $totals $scope]} {
      lassign [dict get $totals $scope] total count
    } else {
      lassign {0.0 0} total count
    }
    dict set totals $scope [list [expr {$total + $slack}] [incr count]]
  }
  return $totals
}

# Slack comes in the session's unit, ns
proc ns {value} {
  return [format %.3f $value]
}

proc figure {check scope worst totals key} {
  if {[dict exists $worst $key]} {
    set wns [ns [lindex [dict get $worst $key] 0]]
  } else {
    set wns none
  }
  if {[dict exists $totals $key]} {
    lassign [dict get $totals $key] total count
    set tns [ns $total]
  } else {
    lassign {0.000 0} tns count
  }
  set line "FLAT-TIMING FIGURE mode=$::mode corner=$::corner check=$check scope=$scope wns=$wns tns=$tns violators=$count wires=$::wires"
  puts $line
  return $line
}

# The partition crossings now carry their exceptions, so the timer's note
# that two line clocks have no common period with core_clk is left out.
suppress_msg 1010

# A search with a slack limit was seen to drop a violating endpoint (the
# reset pin of a partition's retiming flop, on its max delay from rst_n), so
# every endpoint's own slack is read and each violating one is searched alone.
set worst [worst_paths]
set found {}
set pin_of {}
set violating_count {max 0 min 0}
foreach pin [sta::endpoints] {
  foreach delay {max min} {
    set slack [get_property $pin slack_$delay]
    if {$slack eq "" || $slack >= 0} {
      continue
    }
    dict incr violating_count $delay
    set name [get_full_name $pin]
    dict set pin_of $name $pin
    foreach path_end [find_timing_paths -path_delay $delay -to $pin -group_path_count 100 \
                        -endpoint_path_count 100] {
      set path_slack [get_property $path_end slack]
      set check [end_check $path_end]
      if {$check eq "" || $path_slack >= 0} {
        continue
      }
      set key [list $check [end_clock $path_end] $name]
      if {![dict exists $found $key] || $path_slack < [dict get $found $key]} {
        dict set found $key $path_slack
      }
    }
  }
}
set totals [totals_of $found]

# The timer's own count and total of violating endpoints must match
foreach delay {max min} delay_checks {{setup recovery} {hold removal}} {
  set endpoint_worst {}
  dict for {key slack} $found {
    lassign $key check clock endpoint
    if {$check in $delay_checks && (![dict exists $endpoint_worst $endpoint] || $slack < [dict get $endpoint_worst $endpoint])} {
      dict set endpoint_worst $endpoint $slack
    }
  }
  set sum 0.0
  foreach slack [dict values $endpoint_worst] {
    set sum [expr {$sum + $slack}]
  }
  set timer_total [expr {[sta::total_negative_slack_cmd $delay] * 1e9}]
  set timer_count [sta::endpoint_violation_count $delay]
  if {abs($sum - $timer_total) > 0.001 || [dict size $endpoint_worst] != $timer_count
      || [dict get $violating_count $delay] != $timer_count} {
    fail "$delay: [dict size $endpoint_worst] violating endpoints add up to [ns $sum] ns, the timer counts $timer_count with [ns $timer_total] ns"
  }
}

# Worst slack by capturing clock, which also splits the asynchronous group
set by_clock {}
foreach clock $clocks {
  dict for {key entry} [worst_paths -to [get_clocks $clock]] {
    if {[lindex $key 1] ne $clock} {
      continue
    }
    dict set by_clock $key $entry
  }
}
foreach key [dict keys $worst] {
  if {[lindex $key 1] eq "unclocked"} {
    dict set by_clock $key [dict get $worst $key]
  }
}
dict for {key slack} $found {
  set scope [lrange $key 0 1]
  if {![dict exists $by_clock $scope] || $slack < [lindex [dict get $by_clock $scope] 0]} {
    dict set by_clock $scope [list $slack]
  }
}

# The worst slack found clock by clock must be the timer's own
foreach delay {max min} delay_checks {{setup recovery} {hold removal}} {
  set ours {}
  dict for {key entry} $by_clock {
    if {[lindex $key 0] in $delay_checks && ($ours eq "" || [lindex $entry 0] < $ours)} {
      set ours [lindex $entry 0]
    }
  }
  set timer_worst [expr {[sta::worst_slack_cmd $delay] * 1e9}]
  if {$ours eq "" || abs($ours - $timer_worst) > 0.001} {
    fail "$delay: worst slack found by clock is [expr {$ours eq "" ? "none" : [ns $ours]}] ns, the timer's is [ns $timer_worst] ns"
  }
}

# Figures per check and clock, and the summary line of each check
set figures {}
set check_report ""
foreach check $checks {
  set overall {}
  set total 0.0
  set count 0
  foreach key [dict keys $by_clock] {
    if {[lindex $key 0] ne $check} {
      continue
    }
    set slack [lindex [dict get $by_clock $key] 0]
    if {$overall eq "" || $slack < [lindex $overall 0]} {
      set overall [list $slack [lindex $key 1]]
    }
  }
  foreach key [dict keys $totals] {
    if {[lindex $key 0] eq $check} {
      lassign [dict get $totals $key] scope_total scope_count
      set total [expr {$total + $scope_total}]
      incr count $scope_count
    }
  }
  foreach clock [concat $clocks unclocked] {
    set key [list $check $clock]
    if {[dict exists $by_clock $key] || [dict exists $totals $key]} {
      lappend figures [figure $check $clock $by_clock $totals $key]
    }
  }
  if {$overall eq ""} {
    set wns none
    set worst_clock none
  } else {
    set wns [ns [lindex $overall 0]]
    set worst_clock [lindex $overall 1]
  }
  set line "FLAT-TIMING SUMMARY mode=$mode corner=$corner check=$check wns=$wns tns=[ns $total] violators=$count worst=$worst_clock wires=$wires"
  puts $line
  lappend figures $line
  # Shift holds every reset inactive, so no reset pin is timed there
  if {$wns eq "none" && !($mode eq "shift" && $check in {recovery removal})} {
    fail "$check: no path of this check is timed"
  }
}

foreach clock $clocks {
  foreach delay {max min} {
    append check_report "==== $clock $delay wires=$wires\n"
    append check_report [section "$clock $delay" [captured {
      report_checks -to [get_clocks $clock] -path_delay $delay -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3
    }]] "\n"
  }
}
write_file checks.rpt $check_report

# ------------------------------------------------------------------------------
# Paths between the top and the partitions
# ------------------------------------------------------------------------------
set registers {}
set top_registers {}
set port_registers {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  dict set registers $name 1
  if {[regexp {^(u_port[0-3])/} $name -> instance]} {
    dict lappend port_registers $instance $register
  } else {
    lappend top_registers $register
  }
}

proc only_registers {objects} {
  set found {}
  foreach object $objects {
    if {[dict exists $::registers [get_full_name $object]]} {
      lappend found $object
    }
  }
  return $found
}

proc names_of {objects} {
  return [join [lmap object $objects {get_full_name $object}] " "]
}

# Flops are found from the pins, since synthesis renames them. The reset
# stage is the synchronizer flop that drives every partition's core reset.
# Tracing runs through constants, so that shift mode finds the same flops.
set through_first [only_registers [get_fanout -from [get_ports through_in*] -endpoints_only -flat -only_cells -trace_arcs all]]
set through_last  [only_registers [get_fanin -to [get_ports through_out*] -startpoints_only -flat -only_cells -trace_arcs all]]
set reset_stage   [only_registers [get_fanin -to [get_pins u_port*/core_rst_n] -startpoints_only -flat -only_cells -trace_arcs all]]
note "crossings: [llength $top_registers] top registers, through bus [llength $through_first] and [llength $through_last] flops, core reset from [names_of $reset_stage]"
if {[llength $top_registers] == 0 || [llength $through_first] == 0 || [llength $through_last] == 0} {
  fail "crossings: top registers or through bus flops not found"
}
if {[llength $reset_stage] != 1} {
  fail "crossings: [llength $reset_stage] flops drive the partitions' core reset, one expected"
}

# The timer was seen to ignore a -through on hierarchical pins in a path group,
# so the groups name the registers on either side of the partition pins.
set top_launch [lsearch -all -inline -not -exact $top_registers [lindex $reset_stage 0]]
set groups {}
foreach instance $instances {
  regexp {\d$} $instance number
  set registers_inside [dict get $port_registers $instance]
  set reset_retime [only_registers [get_fanout -from [get_pins $instance/core_rst_n] -endpoints_only -flat -only_cells -trace_arcs all]]
  if {[llength $reset_retime] != 1} {
    fail "crossings: $instance/core_rst_n reaches [llength $reset_retime] flops, one expected"
  }
  dict set groups top_to_port$number [list $registers_inside -from $top_launch -to $registers_inside]
  dict set groups port${number}_to_top [list $top_registers -from $registers_inside -to $top_registers]
  dict set groups core_reset_port$number [list $reset_retime -from $reset_stage -to $reset_retime]
}
dict set groups core_reset_strip [list $top_registers -from $reset_stage -to $top_registers]
dict set groups through_in [list $through_first -from [get_ports through_in*]]
dict set groups through_stage [list $through_last -from $through_first -to $through_last]
dict set groups through_out [list [get_ports through_out*] -to [get_ports through_out*]]

# Each group keeps the names of the cells or ports that its paths end on
set group_ends {}
dict for {group entry} $groups {
  set options [lrange $entry 1 end]
  foreach {option objects} $options {
    if {[llength $objects] == 0} {
      fail "crossings: group $group has nothing for $option"
      stop
    }
  }
  group_path -name $group {*}$options
  foreach object [lindex $entry 0] {
    dict set group_ends $group [get_full_name $object] 1
  }
}

# Violating endpoints of a group are taken from the full list above, because
# a group search with a slack limit can leave some out.
proc group_violators {group} {
  set found {}
  dict for {key slack} $::found {
    lassign $key check clock endpoint
    set pin [dict get $::pin_of $endpoint]
    set owner [expr {[$pin is_top_level_port] ? $endpoint : [get_full_name [$pin instance]]}]
    if {![dict exists $::group_ends $group $owner]} {
      continue
    }
    set delay [expr {$check in {setup recovery} ? "max" : "min"}]
    foreach path_end [find_timing_paths -path_delay $delay -path_group $group -to $pin \
                        -group_path_count 100 -endpoint_path_count 100] {
      set path_slack [get_property $path_end slack]
      if {$path_slack >= 0 || [end_check $path_end] ne $check || [end_clock $path_end] ne $clock} {
        continue
      }
      if {![dict exists $found $key] || $path_slack < [dict get $found $key]} {
        dict set found $key $path_slack
      }
    }
  }
  return $found
}

# In shift mode the core reset is held by case analysis and the scan enable
# selects the scan inputs, so a group may have no path there.
set crossing_report ""
foreach group [dict keys $groups] {
  set worst [worst_paths -path_group $group]
  set group_found [group_violators $group]
  set totals [totals_of $group_found]
  foreach check $checks {
    set slack {}
    set clock none
    dict for {key entry} $worst {
      if {[lindex $key 0] eq $check && ($slack eq "" || [lindex $entry 0] < $slack)} {
        set slack [lindex $entry 0]
        set clock [lindex $key 1]
      }
    }
    dict for {key entry} $group_found {
      if {[lindex $key 0] eq $check && ($slack eq "" || $entry < $slack)} {
        set slack $entry
        set clock [lindex $key 1]
      }
    }
    set total 0.0
    set count 0
    dict for {key entry} $totals {
      if {[lindex $key 0] eq $check} {
        set total [expr {$total + [lindex $entry 0]}]
        incr count [lindex $entry 1]
      }
    }
    if {$slack eq ""} {
      set wns none
    } else {
      set wns [ns $slack]
    }
    set line "FLAT-TIMING CROSSING mode=$mode corner=$corner group=$group check=$check wns=$wns tns=[ns $total] violators=$count clock=$clock wires=$wires"
    puts $line
    lappend figures $line
    if {$mode eq "func" && $check in {setup hold} && $wns eq "none"} {
      fail "crossing $group: no $check path timed"
    }
  }
  foreach delay {max min} {
    append crossing_report "==== $group $delay wires=$wires\n"
    set text [captured {
      report_checks -path_group $group -path_delay $delay -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3
    }]
    if {[regexp {No paths found} $text] && $mode eq "shift"} {
      append crossing_report $text "\n"
    } else {
      append crossing_report [section "$group $delay" $text] "\n"
    }
  }
}
write_file crossings.rpt $crossing_report

# ------------------------------------------------------------------------------
# Clock skew and insertion
# ------------------------------------------------------------------------------
# Skew and insertion limits per clock, in ns, as in clock_tree.tcl
set tree_targets {
  core_clk {0.8 5.1}
  rx_clk   {0.6 2.7}
  tx_clk   {0.6 2.7}
}

# The sinks are those of the per-level measure: every register clock pin but
# a clock gate's, since the gates are nodes of the tree, and every SRAM clock
# pin, which is added by name in case the timer does not list it. Arrivals
# are late, with the constraints' derate, so the figures run about 5% above
# the per-level measure, which takes the mean of early and late.
set sinks {}
set gates {}
foreach pin [all_registers -clock_pins] {
  if {[string match "sg13g2_*lgcp*" [get_property [$pin instance] ref_name]]} {
    lappend gates $pin
  } else {
    dict set sinks [get_full_name $pin] $pin
  }
}
set srams [get_cells -quiet -hierarchical -filter "ref_name=~RM_IHPSG13_*"]
foreach sram $srams {
  set pin [get_pins -quiet [get_full_name $sram]/A_CLK]
  if {[llength $pin] != 1} {
    fail "clock tree: SRAM [get_full_name $sram] has no A_CLK pin"
    continue
  }
  dict set sinks [get_full_name $pin] [lindex $pin 0]
}
if {[llength $srams] == 0} {
  fail "clock tree: no SRAM found"
}

proc kind_of {pin} {
  if {[string match "RM_IHPSG13_*" [get_property [$pin instance] ref_name]]} {
    return sram
  }
  return register
}

proc arrivals_by_clock {pins} {
  set found {}
  set unclocked {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || $arrival eq "" || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    foreach clock $clocks {
      dict lappend found [get_name $clock] [list $arrival [get_full_name $pin] [kind_of $pin]]
    }
  }
  return [list $found $unclocked]
}

lassign [arrivals_by_clock [dict values $sinks]] arrivals unclocked
if {[llength $unclocked]} {
  fail "clock tree: [llength $unclocked] sink clock pins have no clock arrival, such as [lindex $unclocked 0]"
}
set gate_arrivals [lindex [arrivals_by_clock $gates] 0]

proc span {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  set sorted [lsort -real $values]
  return [format "%d at %.3f to %.3f ns" [llength $values] [lindex $sorted 0] [lindex $sorted end]]
}

foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  if {![dict exists $arrivals $name]} {
    fail "insertion: no register clock pin of $name has an arrival"
    continue
  }
  regsub {_\d+$} $name {} base
  if {![dict exists $tree_targets $base]} {
    fail "clock tree: no skew or insertion target for $name"
    continue
  }
  lassign [dict get $tree_targets $base] skew_limit insertion_limit

  set values [lsort -real -index 0 [dict get $arrivals $name]]
  set times [lmap value $values {lindex $value 0}]
  lassign [lindex $values 0] earliest earliest_pin
  lassign [lindex $values end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "FLAT-TIMING INSERTION mode=%s corner=%s clock=%s sinks=%d min=%.3f mean=%.3f max=%.3f" \
              $mode $corner $name [llength $values] $earliest $mean $latest]
  puts $line
  lappend figures $line

  set missed [expr {[ns $skew] > $skew_limit || [ns $latest] > $insertion_limit}]
  set line [format "FLAT-TIMING TARGET mode=%s corner=%s clock=%s skew=%.3f skew_limit=%.3f insertion=%.3f insertion_limit=%.3f result=%s" \
              $mode $corner $name $skew $skew_limit $latest $insertion_limit [expr {$missed ? "missed" : "met"}]]
  puts $line
  lappend figures $line

  # Registers, SRAMs and clock gates apart, to show which pins set the skew
  set register_times {}
  set sram_times {}
  foreach value $values {
    lappend [lindex $value 2]_times [lindex $value 0]
  }
  set gate_times {}
  if {[dict exists $gate_arrivals $name]} {
    set gate_times [lmap value [dict get $gate_arrivals $name] {lindex $value 0}]
  }
  set gates_left [expr {[llength $gate_times] ? ", clock gates left out [span $gate_times]" : ""}]
  note "clock tree $name: registers [span $register_times], SRAMs [span $sram_times]$gates_left,\
        earliest $earliest_pin, latest $latest_pin"

  # Each level's registers apart, to show which level sets the insertion
  set level_times {}
  foreach value $values {
    lassign $value arrival pin_name kind
    if {$kind eq "register"} {
      set level top
      regexp {^(u_port\d+)/} $pin_name -> level
      dict lappend level_times $level $arrival
    }
  }
  set spans {}
  foreach level [lsort [dict keys $level_times]] {
    lappend spans "$level [span [dict get $level_times $level]]"
  }
  note "clock tree $name by level: [join $spans {, }]"

  if {[ns $skew] > $skew_limit} {
    fail [format "clock tree: %s skew %.3f ns over its %g ns limit, from %s at %.3f to %s at %.3f ns" \
            $name $skew $skew_limit $earliest_pin $earliest $latest_pin $latest]
  }
  if {[ns $latest] > $insertion_limit} {
    fail [format "clock tree: %s insertion %.3f ns over its %g ns limit, at %s" \
            $name $latest $insertion_limit $latest_pin]
  }
}
write_file figures.txt "[join $figures \n]\n"

# ------------------------------------------------------------------------------
# Verdict of the session
# ------------------------------------------------------------------------------
if {$failures} {
  puts "FLAT-TIMING FAIL $mode_corner session ends with $failures failures"
  exit 1
}
puts "FLAT-TIMING DONE mode=$mode corner=$corner wires=$wires"
exit 0
