# ==============================================================================
# handoff_model.tcl : Liberty timing model of the top at one corner
# ==============================================================================
# One corner per session: with several loaded, the fast model gets the slow
# corner's delays.
set corner $::env(VCAT_CORNER)

suppress_message STA 1212
foreach liberty $::env(VCAT_LIBS) {
  read_liberty $liberty
}
read_db $::env(VCAT_DB)
read_spef $::env(VCAT_SPEF)

# write_timing_model counts a port's driving cell into every arc, the clock
# pins' too, so the model is written with the driving cells left out.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VCAT_SDC)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set_clock_latency -source 0 [all_clocks]
read_spef $::env(VCAT_SPEF)

write_timing_model -library_name vcat_top_$corner $::env(VCAT_MODEL)
