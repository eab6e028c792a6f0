# ==============================================================================
# clock_trunk.tcl : core_clk trunk from the west pin to the partitions
# ==============================================================================
# The tree builder balanced the top's registers to the partitions' latest
# registers and reached the farthest partition through a few long stages, so
# flat insertion was 6.37 ns (run 27). The partitions' clock pins are driven
# instead by an H-tree of buf_16 along the top of the strip, equal in wire and
# stages to every pin, and the builder makes trees only for the top's own
# sinks. post_cts.tcl then delays the top's tree to the partitions' mean.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
# The hook is sourced inside a procedure, so what the procedures below share
# is global.
set ::trunk_clock  core_clk
set ::trunk_cell   sg13g2_buf_16
set ::trunk_stage  [expr {$::env(VCAT_TRUNK_STAGE) * $dbu}]
set clock $::trunk_clock

# ------------------------------------------------------------------------------
# Partition clock pins, west to east
# ------------------------------------------------------------------------------
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "vcat_port"} {
    set iterm [$inst findITerm $clock]
    lappend pins [list [[$iterm getBBox] xCenter] [[$iterm getBBox] yMin] [$inst getName]/$clock]
  }
}
set pins [lsort -integer -index 0 $pins]
if {[llength $pins] != 4} {
  utl::error FLW 980 "clock trunk: [llength $pins] partition clock pins, 4 expected"
}
set trunk_y [expr {[lindex $pins 0 1] - $::env(VCAT_TRUNK_OFFSET) * $dbu}]

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------
# Each node is a buffer at {x y} that drives the input pins of the nodes below
# it. A segment longer than one stage gets repeaters, placed from its load
# back towards its driver.
proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# insert_buffer appends a number to the names it is given.
proc trunk_buffer {name x y loads} {
  set buffer [insert_buffer -buffer_cell $::trunk_cell -net $::trunk_clock -load_pins $loads \
                -location [list [micron $x] [micron $y]] -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $buffer]
  [[$inst findITerm X] getNet] setSigType CLOCK
  return [get_pins [$inst getName]/A]
}

proc repeat_segment {name from_x x y load} {
  set count [expr {int(ceil(abs($x - $from_x) / double($::trunk_stage))) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set repeater_x [expr {$x + ($from_x - $x) * $index / ($count + 1)}]
    set load [trunk_buffer ${name}_repeater_$index $repeater_x $y $load]
  }
  return $load
}

# ------------------------------------------------------------------------------
# Root of the top's own tree
# ------------------------------------------------------------------------------
# Every sink but the partitions moves behind one buffer, which the tree
# builder takes as the root of its tree, so that it sees neither the trunk
# nor the partitions.
set port_box [[$block findBTerm $clock] getBBox]
set top_loads {}
foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] != "vcat_port"} {
    lappend top_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set top_root [trunk_buffer clock_top_root [expr {[$port_box xMax] + 20 * $dbu}] [$port_box yCenter] $top_loads]
set top_net [[[sta::sta_to_db_inst [get_cells -of_objects $top_root]] findITerm X] getNet]

# ------------------------------------------------------------------------------
# Trunk, leaves first
# ------------------------------------------------------------------------------
set leaves {}
foreach pin $pins {
  lassign $pin x y name
  set index [llength $leaves]
  lappend leaves [list $x [trunk_buffer clock_trunk_leaf_$index $x $trunk_y [get_pins $name]]]
}

set branches {}
foreach {west east} $leaves side {west east} {
  set x [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
  set loads {}
  foreach leaf [list $west $east] {
    lappend loads [repeat_segment clock_trunk_${side}_[llength $loads] $x [lindex $leaf 0] $trunk_y \
                     [lindex $leaf 1]]
  }
  lappend branches [list $x [trunk_buffer clock_trunk_$side $x $trunk_y $loads]]
}

set middle_x [expr {([lindex $branches 0 0] + [lindex $branches 1 0]) / 2}]
set loads {}
foreach branch $branches side {west east} {
  lappend loads [repeat_segment clock_trunk_middle_$side $middle_x [lindex $branch 0] $trunk_y \
                   [lindex $branch 1]]
}
set root [trunk_buffer clock_trunk_middle $middle_x $trunk_y $loads]

repeat_segment clock_trunk_feed [$port_box xMax] $middle_x $trunk_y $root
utl::info FLW 982 "clock trunk: [llength [get_cells clock_trunk_*]] buffers to [llength $pins] partition clock pins"

# ------------------------------------------------------------------------------
# Double width and spacing on the trunk's nets
# ------------------------------------------------------------------------------
# The feed runs beside the trunk's west half. At default rules the west
# half's nets came out a quarter heavier than the east half's, and the west
# partitions' pins 0.03 to 0.08 ns later (run 38, extracted).
create_ndr -name clock_trunk -spacing {Metal1 *1 Metal2:Metal5 *2 TopMetal1:TopMetal2 *1} \
  -width {Metal1 *1 Metal2:Metal5 *2 TopMetal1:TopMetal2 *1}
set trunk_nets 0
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    [[$inst findITerm X] getNet] setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    incr trunk_nets
  }
}
utl::info FLW 989 "clock trunk: double width and spacing on $trunk_nets nets"

# ------------------------------------------------------------------------------
# Trees of the tree builder
# ------------------------------------------------------------------------------
# Only the top's root net and the nets behind the top's clock gates are
# built, so that the trunk keeps its buffers.
set tree_nets [list [$top_net getName]]
foreach inst [$block getInsts] {
  if {[string match "sg13g2_*lgcp*" [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# The builder splits the names at spaces and reads them as they stand in the
# database, escaped brackets included, so they go in as one plain string.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
utl::info FLW 983 "clock trunk: the tree builder gets [llength $tree_nets] nets"
