# ==============================================================================
# eco.mk : vcat_port repairs on the routed database
# ==============================================================================

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------
# Sign-off extracts with RC 12% above and below the nominal rules that the ECO
# reads, which cost 0.6 ns of setup and 0.06 ns of hold on the longest paths.
export VCAT_ECO_SETUP_MARGIN = 0.70
export VCAT_ECO_HOLD_MARGIN  = 0.07
export VCAT_ECO_CLOCK_SLEW   = 0.22
