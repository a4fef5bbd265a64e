# ==============================================================================
# eco.mk
# Margins of the top's routed-database repair
# ==============================================================================

# The ECO repairs setup against sign-off's own parasitics up to 0.5 ns,
# above the aim of 0.4 ns for the top, since the wires of its own
# changes shift the slack once more. With 0.1 the combiner's weak first
# gates, which drive 55 to 60 fF across the unit, were left in place.
#
# A repair buffer is placed by estimate and then routed. With margins of 10%
# the routed wires of the new buffers on the load and sample buses came out
# up to 33% over the capacitance limit, so capacitance and slew keep 40%.
export ECO_SETUP_MARGIN = 0.5
export ECO_HOLD_MARGIN  = 0.05
export ECO_CAP_MARGIN   = 40
export ECO_SLEW_MARGIN  = 40

# With those margins the repair still chose sg13g2_buf_1 for bus branches of
# over 1 mm, which routed to 361 fF against a limit of 300 fF
export ECO_DONT_USE    = sg13g2_buf_1 sg13g2_buf_2
export ECO_DELAY_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
