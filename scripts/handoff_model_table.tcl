# ==============================================================================
# handoff_model_table.tcl : flat figures of the top's model arcs
# ==============================================================================
# Run in sta by handoff_model_table.py, one corner per session. The figures
# are taken as write_timing_model takes them: no derate, no driving cell,
# no source latency, and each input launched at 0 ns.

set corner $::env(VCAT_TABLE_CORNER)
set failures 0

proc fail {message} {
  puts "MODEL-TABLE FAIL $::corner: $message"
  incr ::failures
}

# ------------------------------------------------------------------------------
# Flat design
# ------------------------------------------------------------------------------
foreach liberty $::env(VCAT_TABLE_LIBS) {
  read_liberty $liberty
}
read_verilog $::env(VCAT_TABLE_TOP_NETLIST)
read_verilog $::env(VCAT_TABLE_PORT_NETLIST)
link_design vcat_top
read_spef $::env(VCAT_TABLE_TOP_SPEF)
foreach instance {u_port0 u_port1 u_port2 u_port3} {
  read_spef -path $instance $::env(VCAT_TABLE_PORT_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints without port timing
# ------------------------------------------------------------------------------
# Clocks, case analysis, loads and exceptions stay. Port delays, drives and
# derates are left out, as the model leaves them to its user.
foreach command {set_driving_cell set_input_delay set_output_delay set_timing_derate} {
  rename $command sdc_$command
  proc $command {args} {}
}
read_sdc $::env(VCAT_TABLE_SDC)
foreach command {set_driving_cell set_input_delay set_output_delay set_timing_derate} {
  rename $command ""
  rename sdc_$command $command
}
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
proc figure {port clock arc edge value} {
  puts [format "MODEL-TABLE FIGURE corner=%s port=%s clock=%s arc=%s edge=%s value=%.4f" \
          $::corner $port $clock $arc $edge [expr {$value * 1e9}]]
}

# Setup and hold at an input, relative to the clock edge at its port:
# data delay less capture latency, plus the register's own setup or hold
foreach {port clock} $::env(VCAT_TABLE_INPUTS) {
  set_input_delay 0 -clock $clock [get_ports $port]
  foreach edge {rise fall} {
    foreach {arc delay} {setup max hold min} {
      set worst ""
      foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set target [$path_end target_clk]
        if {!([$path_end is_check] || [$path_end is_path_delay]) || $target eq "NULL" || [get_name $target] ne $clock} {
          continue
        }
        set arrival [$path_end data_arrival_time]
        set latency [$path_end target_clk_delay]
        set margin [$path_end margin]
        set value [expr {$delay eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      if {$worst ne ""} {
        figure $port $clock $arc $edge $worst
      }
    }
  }
}

# Clock to output: the latest and earliest arrival at the pin, from the
# clock port's edge. Exceptions on the port leave its arrivals as they are.
foreach {port clock} $::env(VCAT_TABLE_OUTPUTS) {
  set pin [sta::get_port_pin [get_ports $port]]
  foreach edge {rise fall} {
    foreach {arc delay} {clock_to_output_max max clock_to_output_min min} {
      set arrival [get_property $pin arrival_${delay}_$edge]
      if {$arrival eq "" || abs($arrival) > 1e10} {
        fail "no $delay arrival at $port"
        continue
      }
      figure $port $clock $arc $edge [expr {$arrival * 1e-9}]
    }
  }
}

# Clock insertion over every register of a clock, the partitions' included
foreach clock $::env(VCAT_TABLE_CLOCKS) {
  foreach edge {rise fall} {
    set edge_time [expr {[[sta::find_clock $clock] time $edge] * 1e9}]
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_$edge]
      if {$arrival ne "" && abs($arrival) < 1e10} {
        lappend arrivals [expr {$arrival - $edge_time}]
      }
    }
    if {[llength $arrivals] == 0} {
      fail "no register of $clock has an arrival"
      continue
    }
    figure $clock $clock insertion_min $edge [expr {[tcl::mathfunc::min {*}$arrivals] * 1e-9}]
    figure $clock $clock insertion_max $edge [expr {[tcl::mathfunc::max {*}$arrivals] * 1e-9}]
  }
}

if {$failures} {
  exit 1
}
puts "MODEL-TABLE DONE corner=$corner"
exit 0
