# ==============================================================================
# pdn_top.tcl : power grid of the top level
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------
# TopMetal2 pairs run across the whole die and carry the supply pins. The
# floorplan generator sets their offset so that one pair runs along the band
# of rows above the partitions. TopMetal1 feeds the rows and stops at the
# partitions, whose own TopMetal1 straps are their supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe  -grid core -layer TopMetal2 -width 4.00 -spacing 2.00 -pitch 75.60 \
  -offset $::env(VCAT_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The band of rows above the partitions meets the rest of the grid only
# through TopMetal1 straps in the gaps between partitions. The regular pitch
# puts a VSS strap in every gap but no VDD one, which left the band's VDD
# rails an island, so each gap gets a VDD strap clear of the regular ones.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "vcat_port"} {
    set box [$inst getBBox]
    lappend partitions [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set partitions [lsort -real -index 0 $partitions]
for {set i 1} {$i < [llength $partitions]} {incr i} {
  set gap_left  [lindex $partitions [expr {$i - 1}] 1]
  set gap_right [lindex $partitions $i 0]
  set best_x ""
  set best_clearance 0.0
  for {set x [expr {$gap_left + 3.0}]} {$x <= $gap_right - 3.0} {set x [expr {$x + 0.48}]} {
    set phase [expr {fmod($x - $core_x - 13.6, 37.8)}]
    set clearance [expr {min($phase, 37.8 - $phase)}]
    if {$clearance > $best_clearance} {
      set best_x $x
      set best_clearance $clearance
    }
  }
  if {$best_x == "" || $best_clearance < 4.5} {
    utl::error FLW 960 [format "no room for a VDD strap between partitions at %.2f um" $gap_left]
  }
  add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 7000.0 -nets VDD \
    -offset [expr {$best_x - $core_x}]
}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# Each partition's TopMetal1 straps meet the TopMetal2 straps above them.
define_pdn_grid -name partition -macro -cells vcat_port -orient R0 -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Event SRAM
# ------------------------------------------------------------------------------
# As in the partition, Metal5 straps cross the SRAM's upright Metal4 supply
# pins. The macro is MX, so its short VDD! pins sit in the top 38.8 um, where
# the offset puts a VDD strap.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -orient {R0 MX} -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -pitch 40.00 -offset 10.00 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
