# ==============================================================================
# flow.sdc : vcat_top constraints as the flow reads them
# ==============================================================================

# Leave test_mode and scan_en free so that placement and repair also see the
# scan shift paths at the functional period.
set ::vcat_test_pins_free 1
source [file join $::env(VCAT_ROOT) constraints vcat_top_func.sdc]
