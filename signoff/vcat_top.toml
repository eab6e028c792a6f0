# ============================================================================
# vcat_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/vcat_top.limits.toml"
design  = "design.json"
patience = 4

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
