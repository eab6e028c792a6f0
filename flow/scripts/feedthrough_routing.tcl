# ==============================================================================
# feedthrough_routing.tcl : upright capacity in the feed-throughs
# ==============================================================================
# Every core pin crosses the 60 um south feed-through upright, and Metal4
# plus Metal2 at the 0.65 derate of fastroute.tcl leave too few tracks there
# (overflow of 1 to 3 a gcell). Metal2 is derated less wherever such a gap
# exists. A derate by region cannot be used instead, because it underflows
# on the zero capacity over the SRAMs (GRT-0114) and then frees Metal2 there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap_limit [expr {100 * $dbu}]
set derate 0.35

# ------------------------------------------------------------------------------
# Gaps between side-by-side macros
# ------------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set gaps {}
foreach left $macros {
  foreach right $macros {
    set gap [expr {[$right xMin] - [$left xMax]}]
    set bottom [expr {max([$left yMin], [$right yMin])}]
    set top [expr {min([$left yMax], [$right yMax])}]
    if {$gap > 0 && $gap <= $gap_limit && $top > $bottom} {
      lappend gaps [list [$left xMax] $bottom [$right xMin] $top]
    }
  }
}

# ------------------------------------------------------------------------------
# Capacity
# ------------------------------------------------------------------------------
if {[llength $gaps] == 0} {
  utl::info FLW 960 "No feed-through between macros, Metal2 derate unchanged."
  return
}
foreach gap $gaps {
  lassign $gap low bottom high top
  utl::info FLW 961 [format "Feed-through %.1f to %.1f um, %.1f to %.1f um." \
                       [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] \
                       [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
}
set_global_routing_layer_adjustment Metal2 $derate
utl::info FLW 962 "Metal2 derate $derate for [llength $gaps] feed-throughs."
