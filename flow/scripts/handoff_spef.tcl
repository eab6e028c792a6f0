# ==============================================================================
# handoff_spef.tcl : extracted parasitics of a level at one corner
# ==============================================================================
read_db $::env(VCAT_DB)

# Units and layer resistance as the flow's final report has them
read_liberty $::env(VCAT_LIBERTY)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

define_process_corner -ext_model_index 0 $::env(VCAT_CORNER)
extract_parasitics -ext_model_file $::env(VCAT_RCX_RULES)
write_spef $::env(VCAT_SPEF)
