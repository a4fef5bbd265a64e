# ==============================================================================
# rake_cluster.toml
# Sign-off configuration of the finger-cluster partition
# ==============================================================================

# Locked limits, then the feed points that make power-sources writes
include = ["signoff/rake_cluster.limits.toml", "signoff/rake_cluster.sources.toml"]
design  = "designs/rake_cluster.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Implementation modes, port budgets, inserted scan and files
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rake_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rake_cluster/shift.sdc"]

# Registers on both sides of the boundary leave the partition 3.88 ns of the
# 8.08 ns between them, as the functional SDC derives
[[timing.port]]
name     = ["sample_in*", "load_*", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name      = ["sum_slot*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 15.0

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the flow stitches both scan chains after global placement"

[files]
synth = "build/rake_cluster/results/ihp-sg13g2/rake_cluster/base/1_2_yosys.v"
odb   = "build/rake_cluster/results/ihp-sg13g2/rake_cluster/base/6_final.odb"
gds   = "build/rake_cluster/results/ihp-sg13g2/rake_cluster/base/6_final.gds"

# The top's rake_reset_sync asserts and releases rst_n at clk_bb edges, two
# cycles after it has blocked every request and gate enable, so each flop's
# asynchronous reset changes only where the top's recovery and removal
# checks time it.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
reason = "synchronized at the top level, which times its assertion and release as recovery and removal paths"
