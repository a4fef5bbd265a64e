# ==============================================================================
# resize.tcl
# Placement repair with a bound on wire length
# ==============================================================================

# A repair buffer that drives a long lower-metal wire to a lone gate breaks
# the antenna rule while that layer is etched, and the kit's antenna deck
# misses it, since it credits a driver that only a higher metal joins.
# Repair therefore splits every net longer than the bound, ahead of the
# flow's own repair.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

repair_design -max_wire_length $::env(REPAIR_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -verbose
