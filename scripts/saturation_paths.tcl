# ==============================================================================
# saturation_paths.tcl
# Slack of the paths through the release 1.3 spare cells
# ==============================================================================

source [file join [file dirname [info script]] timing_session.tcl]

set corner   [setting PATHS_CORNER]
set netlist  [setting PATHS_NETLIST]
set spef     [setting PATHS_SPEF]
set views    [setting PATHS_VIEWS]
set patch    [setting PATHS_PATCH]
set sdc      [setting PATHS_SDC]

read_libraries $corner [list $netlist]
read_liberty [file join $views rake_cluster_${corner}.lib]
read_netlists [list $netlist] faial_rake
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc

# ------------------------------------------------------------------------------
# Patch cells
# ------------------------------------------------------------------------------

set channel [open $patch]
set cells {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^reconnect\s+(spare_\w+)/\w+\s} $line -> cell] && $cell ni $cells} {
    lappend cells $cell
  }
}
close $channel
if {![llength $cells]} {
  error "no spare cell found in $patch"
}

# ------------------------------------------------------------------------------
# Worst path through each output
# ------------------------------------------------------------------------------

# Setup is judged at the slow corner and hold at the fast one, as sign-off
# judges them. A cell output that no path passes is a failure.
set delay [expr {$corner eq "fast" ? "min" : "max"}]
puts [format "%-22s %-4s %-34s %10s  %s" cell pin net "$delay (ns)" endpoint]
foreach name $cells {
  set cell [get_cells $name]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set nets [get_nets -quiet -of_objects $pin]
    if {$nets eq "" || $nets eq "NULL"} {
      verdict [get_full_name $pin] 0 "no timed path, the output is unconnected"
      continue
    }
    set net [get_full_name $nets]
    # A pin with no load returns an empty path object, so the path and its
    # endpoint are both required
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {![llength $paths] || [catch {
      set path  [lindex $paths 0]
      set slack [get_property $path slack]
      set end   [get_full_name [get_property $path endpoint]]
    }]} {
      verdict [get_full_name $pin] 0 "no timed path through $net"
      continue
    }
    puts [format "%-22s %-4s %-34s %10.3f  %s" $name [get_property $pin lib_pin_name] $net $slack $end]
    if {![finite $slack] || $slack < 0} {
      verdict [get_full_name $pin] 0 "slack $slack ns"
    }
  }
}

verdict saturation_paths [expr {$failures == 0}] "[llength $cells] spare cells, $delay paths at the $corner corner"
exit [expr {$failures ? 1 : 0}]
