# ============================================================================
# vcat_port.toml : sign-off configuration of the port partition
# ============================================================================
include = "signoff/vcat_port.limits.toml"
design  = "designs/vcat_port.json"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
