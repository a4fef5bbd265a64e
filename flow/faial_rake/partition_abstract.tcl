# ==============================================================================
# partition_abstract.tcl
# One corner's views of the finger-cluster partition
# ==============================================================================

# Each corner gets a session of its own. With several corners loaded, the
# fast model would carry the slow clock-to-output and hide hold misses at
# the top.
set corner $::env(ABSTRACT_CORNER)
set source $::env(ABSTRACT_SOURCE)

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $source

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The driving cell would be counted into every arc of the model, so the
# partition's functional SDC is read without it. Its scan controls stay free,
# as in the partition flow, so that the model keeps the scan arcs too.
set ::clock_tree_built [expr {[info exists ::env(ABSTRACT_SPEF)] || [regexp {^[4-6]_} [file tail $source]]}]

set sdc_in  [open $::env(ABSTRACT_SDC)]
set sdc_out [open $::env(ABSTRACT_DIR)/rake_cluster_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match {set_driving_cell *} [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

read_sdc $::env(ABSTRACT_DIR)/rake_cluster_$corner.sdc
unset_case_analysis [get_ports {test_mode scan_en}]

# A routed source comes with sign-off's parasitics of this corner
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)]} {
  # Sign-off writes the parasitics with '|' between levels, and the flat
  # net names of the tree hold a '/'. Read them as sign-off does.
  set divider [lindex [exec grep -m1 DIVIDER $::env(ABSTRACT_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(ABSTRACT_SPEF)
  sta::set_path_divider /
} else {
  estimate_parasitics -placement
}

# The model holds the partition's own insertion, not the source's
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------

# The top pads its own regions to the partition's mean register arrival
set arrival [open $::env(ABSTRACT_DIR)/rake_cluster_$corner.clock w]
puts $arrival [format "mean_arrival_ns %.4f" [mean_clock_arrival clk_bb]]
close $arrival
report_clock_latency

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name rake_cluster_$corner -cell_name rake_cluster \
  $::env(ABSTRACT_DIR)/rake_cluster_$corner.lib

if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}

utl::info FLW 931 "Views of [file tail $source] at the $corner corner written."
