# ==============================================================================
# post_global_place.tcl : synchronizer pairs, then scan chains
# ==============================================================================
# Cells held during global placement (line_monitors.tcl) are released first,
# so that detailed placement can legalize them.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] == "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

source [file join [file dirname [info script]] synchronizers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
