# ==============================================================================
# pdn_port.tcl : power grid of the port partition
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
# TopMetal1 straps are the partition's supply pins, where the top's TopMetal2
# straps land.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAM supplies are upright Metal4 pins. Metal5 straps cross them every
# 40 um. VDD! reaches full height on only four pins and otherwise stops 38.8 um
# from the pin edge, so the offset puts a VDD strap inside that band whether
# the macro is R0 (band at the bottom) or MX (band at the top).
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_2048x64_c2_bm_bist \
  -orient {R0 MX} -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -pitch 40.00 -offset 10.00 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
