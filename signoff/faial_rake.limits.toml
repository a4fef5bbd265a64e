# ==============================================================================
# faial_rake.limits.toml
# Top-level limits of the specification
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "TopMetal2"
top_supply_layer = "TopMetal2"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_bb"]
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["func"]
period_ns      = 16.666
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
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["adc_*"]
modes     = ["func"]
input_ns  = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name      = ["mac_*"]
modes     = ["func"]
input_ns  = [0.0, 4.2]

[[timing.port]]
name      = ["fec_*"]
modes     = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = ["s_axi_*", "cfg_irq"]
modes     = ["func"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 15.0

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_decisions_per_cycle"
min    = 2.0

[[goal]]
figure = "bench_latency_cycles"
max    = 17

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Four partitions at 52% utilization in a row, channels of 30 um and the
# 423 um strip give 3,765 x 1,591 um. The bound allows 1% for site and
# track rounding.
[[goal]]
figure = "die_area_um2"
max    = 6051000
