# ==============================================================================
# handoff_arrival.tcl
# Reference clock arrivals of one level, mode and corner
# ==============================================================================

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# The committed constraints as sign-off reads them on the routed layout
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# The SDC's budgets count from the register clock pin that at_mean_arrival
# names, early for min and late for max delays. Its early and late arrivals
# are written beside the mean over all registers.
set sdc    [open $::env(HANDOFF_SDC)]
set clocks {}
foreach {call clock} [regexp -all -inline {at_mean_arrival\s+(\w+)} [read $sdc]] {
  lappend clocks $clock
}
close $sdc

set table [open $::env(HANDOFF_OUT) w]
puts $table "clock\tmean_ns\tearly_ns\tlate_ns\treference_pin"

foreach clock [lsort -unique $clocks] {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    error "$clock has no propagated arrival at its registers"
  }
  set pin    [lindex $words 3]
  set vertex [lindex [$pin vertices] 0]
  set early  [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
  set late   [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
  puts $table [format "%s\t%.4f\t%.4f\t%.4f\t%s" $clock [mean_clock_arrival $clock] $early $late \
    [get_full_name $pin]]
}
close $table

puts "Arrivals of $::env(HANDOFF_MODE) at the $::env(HANDOFF_CORNER) corner written."
