# ==============================================================================
# func.sdc
# Functional-mode constraints of the finger-cluster partition
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk_bb
# ------------------------------------------------------------------------------

create_clock -name clk_bb -period 8.333 [get_ports clk_bb]

set_clock_uncertainty -setup 0.25 [get_clocks clk_bb]
set_clock_uncertainty -hold  0.05 [get_clocks clk_bb]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode keeps the gates' test enable and scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets on clk_bb
# ------------------------------------------------------------------------------

# Every boundary path runs from a register on one side to a register on the
# other and has 8.333 - 0.25 = 8.08 ns. The top's share is a clock-to-output,
# a route of up to 2 mm and its repeaters. The partition's share is a port
# buffer and the wire between the north edge and its registers. The outside
# gets 4.2 ns in both directions and the partition keeps 3.88 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_bb]

set sample_ports [get_ports {sample_in[*]}]
set load_ports   [get_ports {load_valid load_addr[*] load_data[*]}]
set sum_ports    [get_ports {sum_slot0[*] sum_slot1[*]}]
set scan_ports   [get_ports {scan_in[*]}]
set chain_ends   [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 4.2 $sample_ports
set_input_delay  {*}$outside -min 0.0 $sample_ports
set_input_delay  {*}$outside -max 4.2 $load_ports
set_input_delay  {*}$outside -min 0.0 $load_ports
set_output_delay {*}$outside -max 4.2 $sum_ports
set_output_delay {*}$outside -min 0.0 $sum_ports

# Scan ports are plain boundary signals in this mode
set_input_delay  {*}$outside -max 4.2 $scan_ports
set_input_delay  {*}$outside -min 0.0 $scan_ports
set_output_delay {*}$outside -max 4.2 $chain_ends
set_output_delay {*}$outside -min 0.0 $chain_ends

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n comes from the top's synchronizer and reaches the registers' reset
# pins only, so it is bounded by one period instead of a budget
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
