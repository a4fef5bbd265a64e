# ==============================================================================
# rake_cluster.limits.toml
# Finger-cluster partition limits of the specification
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_bb"]
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Cells after scan insertion and the three history banks at 52% utilization
# give a core of 1.003 mm2 and a die of 1.046 mm2. The bound allows 1% for
# site and track rounding.
[[goal]]
figure = "die_area_um2"
max    = 1057000
