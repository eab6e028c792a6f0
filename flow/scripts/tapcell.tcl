# ==============================================================================
# tapcell.tcl : rows around the macros
# ==============================================================================
# The kit needs no well taps. Rows are cut within the macro keep-out, which
# leaves the SRAM pin edge free for access and keeps cells off the macros.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Top rows: the strip and the north band
# Slivers beside and between the partitions would hold no logic and could
# not reach the straps, so only the strip and the band above the partitions
# keep their rows.
if {[info exists ::env(VCAT_ROW_CEILING)]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ceiling [expr {round(($::env(VCAT_ROW_CEILING) - $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
  set band [expr {round(($::env(VCAT_ROW_BAND) + $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
  set removed 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $ceiling && [$box yMin] < $band} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  utl::info FLW 930 "Removed $removed rows beside the partitions."
}
