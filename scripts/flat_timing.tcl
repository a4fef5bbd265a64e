# ==============================================================================
# flat_timing.tcl
# Flat timing through the partitions' own netlists
# ==============================================================================

source [file join [file dirname [info script]] timing_session.tcl]

set dry_run [setting FLAT_DRY_RUN 0]
set remark  [expr {$dry_run ? " (dry run, not a sign-off figure)" : ""}]

proc figure {name value} {
  global remark
  puts [format "FIGURE %-40s %.4f%s" $name $value $remark]
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set corner      [setting FLAT_CORNER]
set cell_corner [dict get [corner_names $corner] cells]

set top_netlist [setting FLAT_TOP_NETLIST ""]
set netlists    {}
if {$top_netlist ne ""} {
  lappend netlists $top_netlist
}
lappend netlists [setting FLAT_PARTITION_NETLIST]
foreach netlist $netlists {
  if {![file readable $netlist]} {
    error "netlist $netlist is missing"
  }
}
read_libraries $corner $netlists

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

set partition [setting FLAT_PARTITION rake_cluster]
set top       [setting FLAT_TOP faial_rake]
set design    [expr {$top_netlist eq "" ? $partition : $top}]
read_netlists $netlists $design

set copies {}
if {$design eq $top} {
  set copies [partition_copies $partition]
  if {![llength $copies]} {
    error "$top holds no instance of $partition"
  }
}

set mode [setting FLAT_MODE]
puts "SESSION $design mode $mode corner $corner, partition copies [expr {[llength $copies] ? [join $copies {, }] : {none, the partition alone}}]"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

proc parasitics_file {directory} {
  global cell_corner
  set file [file join $directory $cell_corner.spef]
  if {![file readable $file]} {
    error "parasitics $file are missing"
  }
  return $file
}

set partition_spef [parasitics_file [setting FLAT_PARTITION_PARASITICS]]

if {$design eq $partition} {
  read_spef $partition_spef
} else {
  set top_parasitics [setting FLAT_TOP_PARASITICS ""]
  set top_spef       ""
  if {$top_parasitics ne ""} {
    set top_spef [parasitics_file $top_parasitics]
  } elseif {$dry_run} {
    puts "DRY RUN: no parasitics for the nets of $top, so no figure of this run is a sign-off figure"
  } else {
    error "FLAT_TOP_PARASITICS is not set, and only a dry run (FLAT_DRY_RUN=1) may go without"
  }
  read_parasitics $top_spef $partition_spef $copies
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC propagates its clocks, and refers its port budgets to a register
# at the mean arrival, once the tree is declared built
set root [file normalize [file join [file dirname [info script]] ..]]
set clock_tree_built 1
read_sdc [setting FLAT_SDC [file join $root constraints $design $mode.sdc]]

# Propagated clocks
set ideal {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
verdict clocks_propagated [expr {[llength [all_clocks]] && ![llength $ideal]}] \
  "[llength [all_clocks]] clocks, ideal: [expr {[llength $ideal] ? $ideal : {none}}]"

# Port budget references
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "NOTE port budgets of [lindex [split $key ,] 0] refer to [get_full_name $pin]"
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

proc inside {name copy} {
  string match "$copy/*" $name
}

# A dry run excuses the top's nets and the partition nets that cross the
# boundary, which the missing SPEF would have joined
proc excused {pin} {
  global copies
  set name [get_full_name $pin]
  foreach copy $copies {
    if {[inside $name $copy]} {
      set connected [$pin connected_pin_iterator]
      set crossing 0
      while {[$connected has_next]} {
        set other [$connected next]
        if {([$other is_leaf] || [$other is_top_level_port]) && ![inside [get_full_name $other] $copy]} {
          set crossing 1
          break
        }
      }
      $connected finish
      return $crossing
    }
  }
  return 1
}

set unannotated {}
set excused_count 0
foreach pin [unannotated_drivers] {
  if {$dry_run && [excused $pin]} {
    incr excused_count
    continue
  }
  lappend unannotated [get_full_name $pin]
}

set reports [setting FLAT_REPORTS [file join $root build flat $design ${mode}_$corner]]
file mkdir $reports
set channel [open [file join $reports unannotated.rpt] w]
puts $channel [join $unannotated \n]
close $channel

verdict parasitics_annotated [expr {![llength $unannotated]}] \
  "[llength $unannotated] loaded drivers without full parasitics[expr {[llength $unannotated] ? ", first [lindex $unannotated 0]" : ""}]"
if {$dry_run} {
  puts "DRY RUN: $excused_count loaded drivers on the top's nets excused"
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set checks [setting FLAT_CHECKS timing]
foreach check $checks {
  if {$check ni {timing clocks}} {
    error "FLAT_CHECKS names $check, not timing or clocks"
  }
}

# A spare flop is one of the spare cells by its name, with its clock pin on
# a tie cell. It has no clock by design.
proc spare_flop {instance} {
  set name  [get_full_name $instance]
  set clock [get_pins -quiet $name/CLK]
  if {![regexp {(^|/)spare_r[0-9]+_c[0-9]+_[^/]+$} $name] || $clock eq ""} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock]] {
    if {[sta::pin_direction $pin] eq "output"
        && [get_property [$pin instance] ref_name] in {sg13g2_tielo sg13g2_tiehi}} {
      return 1
    }
  }
  return 0
}

if {"timing" in $checks} {
  # OpenSTA also lists an endpoint whose only check is a set_max_delay from
  # an unclocked port, such as a reset synchronizer's first stage, so an
  # endpoint with a finite setup slack counts as constrained
  set unconstrained {}
  set spare_endpoints 0
  foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach endpoint [lrange $finding 1 end] {
      set pin   [find_pin $endpoint]
      set slack [get_property $pin slack_max]
      if {[finite $slack]} {
        puts [format "NOTE %s is timed by an exception alone, setup slack %.4f ns" $endpoint $slack]
      } elseif {![$pin is_top_level_port] && [spare_flop [$pin instance]]} {
        incr spare_endpoints
      } else {
        lappend unconstrained $endpoint
      }
    }
  }
  verdict endpoints_constrained [expr {![llength $unconstrained]}] \
    "[llength $unconstrained] unconstrained endpoints[expr {[llength $unconstrained] ? ", first [lindex $unconstrained 0]" : ""}], $spare_endpoints of spare flops apart"

  # Slack, with recovery, removal and clock gating checks
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled      1
  set setup_slack [sta::worst_slack -max]
  set hold_slack  [sta::worst_slack -min]
  foreach side {setup hold} slack [list $setup_slack $hold_slack] {
    if {![finite $slack]} {
      verdict ${side}_slack 0 "cannot be computed: no timed $side path"
    }
  }
  if {[finite $setup_slack] && [finite $hold_slack]} {
    figure setup_worst_slack_ns $setup_slack
    figure setup_tns_ns         [sta::total_negative_slack -max]
    figure hold_worst_slack_ns  $hold_slack
    figure hold_tns_ns          [sta::total_negative_slack -min]
    verdict setup_slack [expr {$setup_slack >= 0}] [format "worst %.4f ns" $setup_slack]
    verdict hold_slack  [expr {$hold_slack >= 0}]  [format "worst %.4f ns" $hold_slack]
  }

  # Worst paths
  report_checks -path_delay max -format full_clock_expanded -digits 3
  report_checks -path_delay min -format full_clock_expanded -digits 3
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > [file join $reports setup.rpt]
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > [file join $reports hold.rpt]
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

if {"clocks" in $checks} {
  source [file join $root scripts clock_tree_figures.tcl]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "FLAT $design $mode $corner [expr {$failures ? "FAIL, $failures failed" : "PASS"}]$remark"
exit [expr {$failures ? 1 : 0}]
