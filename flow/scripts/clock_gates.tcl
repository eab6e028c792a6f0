# ==============================================================================
# clock_gates.tcl : clock gates beside their registers
# ==============================================================================
# Global placement draws a clock gate toward the logic of its enable, up to
# 2 mm from the registers that it clocks (run 28: 208 um from their centre
# on the median gate, 645 um at the 90th percentile). The branch behind each
# gate then starts far from its registers. Each gate is moved to the centre
# of its registers before the tree is built, and detailed placement then
# legalizes it.

set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match "*lgcp*" [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net == "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 985 "Moved $moved clock gates to the centre of their registers."
detailed_placement
