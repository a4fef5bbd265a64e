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
# Input edges
# ------------------------------------------------------------------------------

# Hold is read at an ideal edge and setup at the slowest edge that the top's
# constraints allow at a partition pin, so that neither reads better than
# the pin's real edge would give. Setup is then tabled against the edge
# below.
set limit       $::env(ABSTRACT_INPUT_TRANSITION)
set data_inputs [all_inputs -no_clocks]
set_input_transition -max $limit $data_inputs
set_input_transition -min 0.0 $data_inputs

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

set view $::env(ABSTRACT_DIR)/rake_cluster_$corner.lib
write_timing_model -library_name rake_cluster_$corner -cell_name rake_cluster $view

# ------------------------------------------------------------------------------
# Setup against the input edge
# ------------------------------------------------------------------------------

# A setup value read at the limit stood up to 0.16 ns above its value at
# the edge that the top's nets deliver, 0.04 to 0.21 ns at slow. The model
# is therefore written again at steps of about 25 ps from an ideal edge to
# the limit, and each input's setup values become a table over the pin's
# own transition, which the top reads at the pin's real edge.
proc setup_values {file} {
  set values [dict create]
  set pin    ""
  set type   ""
  set edge   ""
  set reader [open $file]
  foreach line [split [read $reader] "\n"] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> name]} {
      set type [expr {[string match setup_* $name] ? $name : ""}]
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> which]} {
      set edge $which
    } elseif {$type ne "" && [regexp {^\s*values\("([-0-9.eE+]+)"\);} $line -> value]} {
      dict set values [list $pin $type $edge] $value
    }
  }
  close $reader
  return $values
}

# Slacks and arrivals of each input
proc input_timing {ports} {
  set timing [dict create]
  foreach port $ports {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $port $property]
    }
    foreach property {arrival_max_rise arrival_max_fall} {
      lappend values [get_property [sta::get_port_pin $port] $property]
    }
    dict set timing [get_name $port] $values
  }
  return $timing
}

set points      [expr {max(1, round($limit / 0.025))}]
set transitions {}
for {set point 0} {$point <= $points} {incr point} {
  lappend transitions [format %.5f [expr {$limit * $point / $points}]]
}
set last_point [lindex $transitions end]

set point_view $::env(ABSTRACT_DIR)/rake_cluster_${corner}_point.lib
set setup      [dict create]
set derated    [dict create]
foreach transition $transitions {
  set_input_transition -max $transition $data_inputs
  write_timing_model -library_name rake_cluster_${corner}_[lsearch $transitions $transition] \
    -cell_name rake_cluster $point_view
  dict set setup $transition [setup_values $point_view]
  dict set derated $transition [input_timing $data_inputs]
}
file delete $point_view

unset_timing_derate
set plain [dict create]
foreach transition $transitions {
  set_input_transition -max $transition $data_inputs
  dict set plain $transition [input_timing $data_inputs]
}

# ------------------------------------------------------------------------------
# Derates in the check arcs
# ------------------------------------------------------------------------------

# The model is written without the SDC's derates, and the top derates only
# its delay arcs. Each input's setup and hold values therefore grow by the
# slack that the derates cost the input's worst path inside the partition.
# The input delays hang on a register's clock pin, so the derates move the
# port's own arrival too, by 5% of that register's insertion. Setup leaves
# this share out, since the top derates its own launch. Hold keeps it: the
# model's ideal clock edge reads the partition's tree early, and without
# the share hold read up to 7 ps better than flat at slow.
proc finite_time {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc derate_cost {pin check edge transition} {
  global derated plain
  if {![dict exists $derated $transition $pin]} {
    return 0.0
  }
  set with    [dict get $derated $transition $pin]
  set without [dict get $plain $transition $pin]
  set index   [expr {($check eq "hold" ? 2 : 0) + ($edge eq "fall" ? 1 : 0)}]
  if {![finite_time [lindex $with $index]] || ![finite_time [lindex $without $index]]} {
    return 0.0
  }
  set cost  [expr {[lindex $without $index] - [lindex $with $index]}]
  set index [expr {$edge eq "fall" ? 5 : 4}]
  if {$check eq "setup" && [finite_time [lindex $with $index]] && [finite_time [lindex $without $index]]} {
    set cost [expr {$cost - ([lindex $with $index] - [lindex $without $index])}]
  }
  return [expr {max(0.0, $cost)}]
}

# A table point takes the largest value of itself and its neighbours. The
# value moves one way within a step, so the top's interpolation between two
# points never reads below the partition's own value.
proc setup_table {pin type edge} {
  global setup transitions
  set values {}
  foreach transition $transitions {
    if {![dict exists $setup $transition [list $pin $type $edge]]} {
      utl::error FLW 935 "The model at $transition ns holds no $type $edge value of $pin."
    }
    lappend values [expr {[dict get $setup $transition [list $pin $type $edge]]
                          + [derate_cost $pin setup $edge $transition]}]
  }
  set last  [expr {[llength $values] - 1}]
  set table {}
  for {set point 0} {$point <= $last} {incr point} {
    set neighbours [lrange $values [expr {max(0, $point - 1)}] [expr {min($last, $point + 1)}]]
    lappend table [format %.5f [tcl::mathfunc::max {*}$neighbours]]
  }
  return $table
}

# The timer takes a transition limit on ports and clocks only, so the top's
# limit at the partition inputs goes into the view as each pin's own
set file  [open $view]
set lines [split [read $file] "\n"]
close $file

set template input_transition
set written  0
set pin      ""
set check    ""
set type     ""
set edge     ""
set tabled   0
set patched  0
set limited  0
set largest  0.0
set growth   0.0
set output   {}
foreach line $lines {
  if {!$written && [regexp {^(\s*)(lu_table_template|type|cell)\s*\(} $line -> indent]} {
    lappend output "${indent}lu_table_template($template) \{" \
      "${indent}  variable_1 : constrained_pin_transition;" \
      "${indent}  index_1(\"[join $transitions {, }]\");" "${indent}\}"
    set written 1
  }
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin   $name
    set check ""
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $plain $last_point $pin]
            && $pin ni {VDD VSS}} {
    lappend output $line "${indent}max_transition : $limit;"
    incr limited
    continue
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set check [expr {[regexp {^(setup|hold)_(rising|falling)$} $type -> kind] ? $kind : ""}]
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(\w+\)(.*)$} $line -> indent edge tail]} {
    if {$check eq "setup"} {
      set line "${indent}${edge}_constraint($template)$tail"
    }
  } elseif {$check eq "hold" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
    set cost [derate_cost $pin hold $edge $last_point]
    set line [format "%s%.5f%s" $head [expr {$value + $cost}] $tail]
    set largest [expr {max($largest, $cost)}]
    incr patched
  } elseif {$check eq "setup" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
    set table [setup_table $pin $type $edge]
    set point [dict get $setup $last_point [list $pin $type $edge]]
    if {abs($value - $point) > 1e-5} {
      utl::error FLW 936 "The model at $limit ns gives $pin $type $edge as $point, the view as $value."
    }
    set line    "$head[join $table {, }]$tail"
    set largest [expr {max($largest, [derate_cost $pin setup $edge $last_point])}]
    set growth  [expr {max($growth, [lindex $table end] - [lindex $table 0])}]
    incr tabled
  }
  lappend output $line
}
if {!$written} {
  utl::error FLW 937 "The $corner view has no line that its table template could precede."
}

set file [open $view w]
puts -nonewline $file [join $output "\n"]
close $file
utl::info FLW 932 [format "%d setup tables of %d points and %d hold values of the %s view carry the derates, the largest by %.3f ns." \
  $tabled [llength $transitions] $patched $corner $largest]
utl::info FLW 938 [format "Setup of the %s view grows by up to %.3f ns from an ideal edge to %s ns." $corner $growth $limit]
utl::info FLW 933 "$limited input pins of the $corner view take a transition limit of $limit ns."

if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

  # ----------------------------------------------------------------------------
  # Antenna values
  # ----------------------------------------------------------------------------

  # The abstract carries no antenna values, so the top's antenna repair does
  # not see the gate behind a partition input, and a long top wire on the
  # pin's layer broke the rule at one such gate in the strict reading. Each
  # input pin takes the gate area of the cells that it drives inside the
  # partition, from the cells' own LEF.
  set gate_area [dict create]
  set master ""
  set pin    ""
  set file [open $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^MACRO (\S+)} $line -> master]} continue
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} continue
    if {[regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
      dict set gate_area $master/$pin $area
    }
  }
  close $file

  set block [ord::get_db_block]
  set pin_area [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL CLOCK}} continue
    set area 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set key [[$iterm getInst] getMaster]
      set key [$key getName]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [dict exists $gate_area $key]} {
        set area [expr {$area + [dict get $gate_area $key]}]
      }
    }
    if {$area > 0} {
      dict set pin_area [$bterm getName] $area
    }
  }

  # The area is given on the layer of the pin's port, as a memory's LEF does
  set file  [open $::env(ABSTRACT_LEF)]
  set lines [split [read $file] "\n"]
  close $file
  set pin_layer [dict create]
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} continue
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer] && ![dict exists $pin_layer $pin]} {
      dict set pin_layer $pin $layer
    }
  }

  set output {}
  set pin    ""
  foreach line $lines {
    lappend output $line
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} continue
    if {[regexp {^(\s*)USE (SIGNAL|CLOCK) ;} $line -> indent] && [dict exists $pin_area $pin]} {
      lappend output "${indent}ANTENNAMODEL OXIDE1 ;"
      lappend output [format "%s  ANTENNAGATEAREA %.4f LAYER %s ;" $indent [dict get $pin_area $pin] [dict get $pin_layer $pin]]
    }
  }
  set file [open $::env(ABSTRACT_LEF) w]
  puts -nonewline $file [join $output "\n"]
  close $file
  utl::info FLW 934 "[dict size $pin_area] input pins of the abstract carry their gate area."
}

utl::info FLW 931 "Views of [file tail $source] at the $corner corner written."
