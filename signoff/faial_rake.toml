# ==============================================================================
# faial_rake.toml
# Sign-off configuration of the top level
# ==============================================================================

# Locked limits, the feed points that make power-sources writes, and the
# faults planted in the STATUS saturation logic
include = ["signoff/faial_rake.limits.toml", "signoff/faial_rake.sources.toml", "signoff/saturation_faults.toml"]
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
# routed database and sign-off's parasitics, one corner a session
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

# ------------------------------------------------------------------------------
# Structure and crossings
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers OKAY (00) or SLVERR (10) only, so the low response bit is always 0 (interface specification, Register port)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "accesses are whole 32-bit words and address bits [1:0] are ignored (interface specification, Register port)"

# Each reset pin is asserted asynchronously and released through its own
# rake_reset_sync
[[crossing]]
scheme = "reset"
from   = ["rst_bb_n"]
to     = ["u_reset_bb.sync_stage"]
reason = "rst_bb_n is released through the two-stage clk_bb synchronizer of rake_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_cfg_n"]
to     = ["u_reset_cfg.sync_stage"]
reason = "rst_cfg_n is released through the two-stage synchronizer of rake_reset_sync"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules over the 6 mm2 die took over 90 minutes without
# ending. They are left out, as a release of over 10,000 cells leaves them
# out. The partition runs them.
[decks]
extra_rules = false

# The database of record comes from the second timing ECO round. The flow
# reads sign-off's parasitics of the routed top before each round, with
# variant = "base" and then "eco1".
[vars]
variant = "eco"

[files]
synth = "build/faial_rake/results/ihp-sg13g2/faial_rake/base/1_2_yosys.v"
odb   = "build/faial_rake/results/ihp-sg13g2/faial_rake/$variant/6_final.odb"
gds   = "build/faial_rake/results/ihp-sg13g2/faial_rake/$variant/6_final.gds"
