# ==============================================================================
# clock_align.tcl : top's tree delayed to the partitions' mean latency
# ==============================================================================
# The trunk of clock_trunk.tcl reaches the partitions' clock pins, and their
# registers follow after the latency that the partition's view gives. The
# tree builder knows nothing of that, so buffers are added ahead of its tree
# until the top's registers arrive, on average, with the partitions'.
source [file join $::env(VCAT_ROOT) flow scripts clock_clones.tcl]

# Nets over the fanout or slew limit are split ahead of the balancing, since
# a split adds a buffer to some groups only.
source [file join $::env(VCAT_ROOT) flow scripts clock_split.tcl]
split_clock_nets [ord::get_db_block] $::env(VCAT_CLOCK_SLEW) cts_split

# Balancing and alignment time the tree on global routes
source [file join $::env(VCAT_ROOT) flow scripts clock_estimate.tcl]
clock_routes_begin
source [file join $::env(VCAT_ROOT) flow scripts clock_balance.tcl]

set block [ord::get_db_block]
set clock core_clk

# ------------------------------------------------------------------------------
# Partitions' mean arrival at the slow corner
# ------------------------------------------------------------------------------
# The view gives the earliest and latest register behind its clock pin
# (min_clock_tree_path and max_clock_tree_path); their mean stands for the
# partition.
set view ""
foreach liberty $::env(ADDITIONAL_SLOW_LIBS) {
  if {[string match "*vcat_port_slow.lib" $liberty]} {
    set view $liberty
  }
}
if {$view == ""} {
  utl::error FLW 984 "clock align: no slow view of the partition among ADDITIONAL_SLOW_LIBS"
}
set file [open $view]
set text [read $file]
close $file
set pin_text [string range $text [string first "pin(\"$clock\")" $text] end]
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $pin_text -> earliest]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $pin_text -> latest]} {
  utl::error FLW 985 "clock align: no clock tree path of $clock in $view"
}
set partition_latency [expr {($earliest + $latest) / 2.0}]

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == vcat_port"] -filter "name == $clock"]
set registers {}
foreach pin [all_registers -clock_pins] {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match "sg13g2_*" $reference] && ![string match "sg13g2_*lgcp*" $reference]} {
    lappend registers $pin
  }
}

# ------------------------------------------------------------------------------
# Delay ahead of the tree
# ------------------------------------------------------------------------------
# Buffers are added ahead of the root of the top's tree one at a time, each
# placed beside the root, which the tree builder has moved to the middle of
# its sinks, until the mean arrival reaches the target. The target is the
# partitions' pins plus the mean of the view's latencies plus
# VCAT_ALIGN_OFFSET, which takes up what this estimate leaves out. The
# latest register stays VCAT_ALIGN_MARGIN ahead of the partitions' latest
# (the pins plus the view's largest latency): in run 38 the mean target put
# a top register last, 11 ps over the flat insertion target.
set roots [get_cells -quiet clock_top_root*]
if {[llength $roots] != 1} {
  utl::error FLW 987 "clock align: [llength $roots] roots of the top's tree, 1 expected"
}
set root_input [get_pins [get_full_name $roots]/A]
lassign [[sta::sta_to_db_inst $roots] getLocation] root_x root_y
set location [list [expr {$root_x / double([$block getDbUnitsPerMicron])}] \
                   [expr {$root_y / double([$block getDbUnitsPerMicron])}]]
set target [expr {[mean_arrival $partition_pins] + $partition_latency + $::env(VCAT_ALIGN_OFFSET)}]
set ceiling [expr {[mean_arrival $partition_pins] + $latest - $::env(VCAT_ALIGN_MARGIN)}]
set before [mean_arrival $registers]
set added 0
while {$added < 64} {
  set arrival [mean_arrival $registers]
  set step [expr {$added == 0 ? 0.1 : ($arrival - $before) / $added}]
  if {$arrival + $step / 2.0 >= $target || [latest_arrival $registers] + $step > $ceiling} {
    break
  }
  incr added
  global_route -start_incremental
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $root_input -location $location \
                -buffer_name clock_align -net_name clock_align_net]
  [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
  clock_routes_update
}
utl::info FLW 986 [format "clock align: %d buffers, top registers %.3f to %.3f ns against %.3f ns (pins %.3f ns, %.3f ns in the partition, offset %.3f ns), latest %.3f ns against %.3f ns" \
                     $added $before [mean_arrival $registers] $target [mean_arrival $partition_pins] $partition_latency \
                     $::env(VCAT_ALIGN_OFFSET) [latest_arrival $registers] $ceiling]

# ------------------------------------------------------------------------------
# Clones fed from the trunk
# ------------------------------------------------------------------------------
# Each is padded ahead of it, where it stands, until its registers arrive
# with the top's mean. The estimate puts the trunk later than the top's own
# tree by VCAT_CLONE_OFFSET, which is added to the clone's target.
set target [expr {[mean_arrival $registers] + $::env(VCAT_CLONE_OFFSET)}]
foreach name $::trunk_fed_clones {
  set clone [sta::sta_to_db_inst [get_cells $name]]
  set sinks {}
  foreach iterm [[[$clone findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  lassign [$clone getLocation] x y
  set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] \
                     [expr {$y / double([$block getDbUnitsPerMicron])}]]
  set before [mean_arrival $sinks]
  set added 0
  while {$added < 64 && [mean_arrival $sinks] + 0.05 < $target} {
    incr added
    global_route -start_incremental
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name/A] -location $location \
                  -buffer_name clock_align -net_name clock_align_net]
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    clock_routes_update
  }
  utl::info FLW 988 [format "clock align: %s %d buffers, its registers %.3f to %.3f ns against %.3f ns" \
                       $name $added $before [mean_arrival $sinks] $target]
}
clock_routes_end
