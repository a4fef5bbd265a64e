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

# ------------------------------------------------------------------------------
# Top implementation: partition views, modes and inserted scan
# ------------------------------------------------------------------------------

# The hardened partition, by the views that the top flow writes from its
# placed database, one corner a file
[[macro]]
name = "rake_cluster"
lef  = "build/rake_cluster_abstract/rake_cluster.lef"
gds  = "build/rake_cluster/results/ihp-sg13g2/rake_cluster/base/6_final.gds"
lib  = { slow = "build/rake_cluster_abstract/rake_cluster_slow.lib", typical = "build/rake_cluster_abstract/rake_cluster_typ.lib", fast = "build/rake_cluster_abstract/rake_cluster_fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/faial_rake/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/faial_rake/shift.sdc"]

# Scan data is idle in the functional mode, and its ports keep the board's
# share of the partitions' boundary budget (constraints/faial_rake/func.sdc)
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
stage  = "layout"
reason = "the top flow stitches its four scan chains after global placement"

[files]
synth = "build/faial_rake/results/ihp-sg13g2/faial_rake/base/1_2_yosys.v"
odb   = "build/faial_rake/results/ihp-sg13g2/faial_rake/base/6_final.odb"
gds   = "build/faial_rake/results/ihp-sg13g2/faial_rake/base/6_final.gds"
