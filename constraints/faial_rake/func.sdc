# ==============================================================================
# func.sdc
# Functional-mode constraints of the Faial-RAKE top level
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# clk_cfg rises with every second clk_bb edge, so the two are timed as one
# synchronous pair and carry no clock groups.
create_clock -name clk_bb  -period 8.333  [get_ports clk_bb]
create_clock -name clk_cfg -period 16.666 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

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

# Functional mode selects clk_bb and clk_cfg at the roots, keeps the
# synchronized resets and holds scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Interfaces on clk_bb
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_bb]

set adc_inputs  [get_ports {adc_sample[*]}]
set adc_outputs [get_ports {adc_gain[*]}]
set mac_inputs  [get_ports {mac_start mac_stop mac_link_id[*] mac_rate}]
set fec_outputs [get_ports {fec_valid[*] fec_bit[*] fec_soft[*]}]

set_input_delay  {*}$outside -max 5.4 $adc_inputs
set_input_delay  {*}$outside -min 0.0 $adc_inputs
set_output_delay {*}$outside -max 5.4 $adc_outputs
set_output_delay {*}$outside -min 0.0 $adc_outputs

set_input_delay  {*}$outside -max 4.2 $mac_inputs
set_input_delay  {*}$outside -min 0.0 $mac_inputs

set_output_delay {*}$outside -max 3.3 $fec_outputs
set_output_delay {*}$outside -min 0.0 $fec_outputs

# Scan data is idle in functional mode, but its paths exist and stay timed.
# Chains 4 to 11 cross into the partitions, which leave 4.2 ns outside for
# the top's route and the board, so the board gets 2.5 ns of it.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 2.5 $scan_inputs
set_input_delay  {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 2.5 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# ------------------------------------------------------------------------------
# Register port on clk_cfg
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk_cfg]

set axi_inputs [get_ports {
  s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready
}]
set axi_outputs [get_ports {
  s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid cfg_irq
}]

set_input_delay  {*}$outside -max 7.5 $axi_inputs
set_input_delay  {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 7.5 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both reset pins are asynchronous and enter their domain's synchronizer,
# so each is bounded by its domain's period and has no hold check
set_max_delay 8.333  -ignore_clock_latency -from [get_ports rst_bb_n]
set_max_delay 16.666 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports {rst_bb_n rst_cfg_n}]
