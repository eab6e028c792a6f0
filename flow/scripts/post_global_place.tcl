# ==============================================================================
# post_global_place.tcl : synchronizer pairs, then scan chains
# ==============================================================================
source [file join [file dirname [info script]] synchronizers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
