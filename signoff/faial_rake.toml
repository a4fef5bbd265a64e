# ==============================================================================
# faial_rake.toml
# Sign-off configuration of the top level
# ==============================================================================

include = "signoff/faial_rake.limits.toml"
design  = "designs/faial_rake.json"

related_clocks = [["clk_bb", "clk_cfg"]]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
