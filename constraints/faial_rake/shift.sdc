# ==============================================================================
# shift.sdc
# Scan-shift constraints of the Faial-RAKE top level
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock scan_clk
# ------------------------------------------------------------------------------

# The rake_clock_mux roots pass scan_clk to the registers of both domains
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------

# A view's clock-to-output arc holds one delay for both checks, and hold
# through it read up to 68 ps better than flat timing at the slow corner.
# Where the views stand in for the partitions, their delay arcs take an
# early derate of 0.90 in place of 0.95, so that hold from a partition
# output reads no better than flat.
set partition_views [get_lib_cells -quiet */rake_cluster]
if {[llength $partition_views]} {
  set_timing_derate -early 0.90 -cell_delay $partition_views
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode selects scan_clk at the roots, opens every clock gate, passes
# the reset pins around their synchronizers and selects the scan inputs
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ------------------------------------------------------------------------------
# Partition inputs
# ------------------------------------------------------------------------------

# The partition's timing views table setup up to this edge on every input
# pin, so a slower edge at a partition pin would leave them optimistic. The
# timer takes set_max_transition on ports and clocks only, so the views
# carry the value as each input pin's max_transition, and the flow writes
# them from this line.
set partition_input_transition 0.35

# ------------------------------------------------------------------------------
# Port budgets on scan_clk
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# clk_bb and clk_cfg reach only the unselected inputs of the root muxes,
# and the reset pins are asynchronous (below)
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {clk_bb clk_cfg rst_bb_n rst_cfg_n}} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

set_input_delay  {*}$outside -max 16.0 $inputs
set_input_delay  {*}$outside -min 0.0  $inputs
set_output_delay {*}$outside -max 16.0 $outputs
set_output_delay {*}$outside -min 0.0  $outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The tester holds both reset pins inactive through shift. Each pin still
# enters its synchronizer's first stage, which scan_clk samples 2.8 ns late,
# so the pins are bounded within one scan_clk period and carry no hold
# check, as in the functional mode.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_bb_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_bb_n rst_cfg_n}]
