# ==============================================================================
# post_cts.tcl
# Port budgets against the built tree, then repair
# ==============================================================================

# Port delays follow the registers' mean clock arrival, which exists only once
# the tree is built. The flow has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Repair buffers join the supplies
global_connect
