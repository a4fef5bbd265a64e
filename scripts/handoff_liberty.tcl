# ==============================================================================
# handoff_liberty.tcl
# Timing view of one level at one corner
# ==============================================================================

# Each corner gets a session of its own. With several corners loaded, every
# view would carry the slow clock-to-output.
set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The driving cell would be counted into every arc of the model, so the
# functional SDC is read without it. The scan controls stay free, so that
# the model keeps the scan arcs too.
set sdc_in  [open $::env(HANDOFF_SDC)]
set sdc_out [open $::env(HANDOFF_MODEL_SDC) w]
foreach line [split [read $sdc_in] \n] {
  if {![string match {set_driving_cell *} [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
unset_case_analysis [get_ports {test_mode scan_en}]

# Sign-off writes the parasitics with its own divider between levels
set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

# The model is written after a full update with the parasitics, as the
# partition's views used by the top flow are. Without that update its
# clock-to-output arcs came out up to 0.08 ns faster at the slow corner.
report_worst_slack -max -digits 4
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_OUT)

puts "Timing view of $level at the $corner corner written."
