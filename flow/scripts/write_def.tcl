# ==============================================================================
# write_def.tcl : DEF of a database for the floorplan check
# ==============================================================================
read_db $::env(VCAT_DB)
write_def $::env(VCAT_DEF)
