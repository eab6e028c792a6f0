# ==============================================================================
# handoff_spef.tcl : extracted parasitics of a level, nominal RC
# ==============================================================================
read_db $::env(VCAT_DB)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VCAT_RCX_RULES)
write_spef $::env(VCAT_SPEF)
