# ==============================================================================
# top_global_route.tcl : top steps ahead of global routing
# ==============================================================================
# ------------------------------------------------------------------------------
# Buffers at macro outputs
# ------------------------------------------------------------------------------
# repair_design leaves nets driven by a macro alone. A partition's cfg_rdata
# pins carry 125 fF of their own, and with wires of 400 um into the strip
# their edges reached 2.07 ns against 1.5 ns; the event SRAM's A_DOUT drove
# 270 um to its register and 71 fF against 64 (top trial of run 27). Each
# macro output whose loads lie over 50 um away gets a buffer at the pin,
# which repair then treats as any other driver.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {50 * $dbu}]
set output_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}
        || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set loads {}
    set farthest 0
    foreach load [$net getITerms] {
      if {$load == $iterm || ![$load isInputSignal]} {
        continue
      }
      lassign [$load getAvgXY] found load_x load_y
      set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
      lappend loads [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
    if {[llength $loads] == 0 || $farthest <= $reach} {
      continue
    }

    # Just outside the macro edge nearest the pin
    set gap [expr {3 * $dbu}]
    set edges [list [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
                    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]] \
                    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
                    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y]]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    incr output_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $loads \
      -location [list [expr {[lindex $nearest 0] / double($dbu)}] [expr {[lindex $nearest 1] / double($dbu)}]] \
      -buffer_name macro_output_buffer_$output_buffers -net_name macro_output_net_$output_buffers
  }
}
utl::info FLW 972 "Buffered $output_buffers macro outputs with loads over 50 um away."

source [file join [file dirname [info script]] boundary_antennas.tcl]
detailed_placement
global_connect
source [file join [file dirname [info script]] feedthrough_routing.tcl]

# Horizontal routes in the strip pass the event SRAM on Metal3 and Metal5
# only, and at the partition's adjustments six gcells there overflowed by one
# track, so the top gives both layers more capacity. With the repair margins
# for slew and load, two gcells beside the SRAM overflowed again at 0.35 and
# 0.10, while Metal5 was 17% used over the die.
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal5 0.05
