# ==============================================================================
# rake_cluster.toml
# Sign-off configuration of the finger-cluster partition
# ==============================================================================

include = "signoff/rake_cluster.limits.toml"
design  = "designs/rake_cluster.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
