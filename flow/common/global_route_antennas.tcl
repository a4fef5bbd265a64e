# ==============================================================================
# global_route_antennas.tcl
# Antenna repair with a ratio margin after global routing
# ==============================================================================

# The flow's own repair stops at the rule's ratio. Detailed routing then
# lengthens wires, and a stricter reading of the rule than the kit's deck
# counts some gates over it, so repair runs again to a ratio below the limit.
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
global_connect

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
