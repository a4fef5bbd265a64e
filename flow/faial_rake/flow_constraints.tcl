# ==============================================================================
# flow_constraints.tcl
# Top functional constraints with the scan controls left free
# ==============================================================================

# The flow times the functional mode with scan_en and test_mode free, so that
# their nets get buffered and the shift paths get hold repair. Sign-off holds
# them in each mode by case analysis.
source $::env(TOP_FUNC_SDC)
unset_case_analysis [get_ports {test_mode scan_en}]
