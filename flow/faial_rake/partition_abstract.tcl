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

# Setup is read at the slowest edge that the top's constraints allow at a
# partition pin and hold at an ideal edge, so that neither check reads
# better than the pin's real edge would give
set data_inputs [all_inputs -no_clocks]
set_input_transition -max $::env(ABSTRACT_INPUT_TRANSITION) $data_inputs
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
# Derates in the check arcs
# ------------------------------------------------------------------------------

# The model is written without the SDC's derates, and the top derates only
# its delay arcs. Each input's setup and hold values therefore grow by the
# slack that the derates cost the input's worst path inside the partition.
# The timer takes a transition limit on ports and clocks only, so the top's
# limit at the partition inputs goes into the view as each pin's own.
proc input_slacks {ports} {
  set slacks [dict create]
  foreach port $ports {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $port $property]
    }
    dict set slacks [get_name $port] $values
  }
  return $slacks
}

set derated [input_slacks $data_inputs]
unset_timing_derate
set plain [input_slacks $data_inputs]

proc derate_cost {pin check edge} {
  global derated plain
  if {![dict exists $derated $pin]} {
    return 0.0
  }
  set index [expr {($check eq "hold" ? 2 : 0) + ($edge eq "fall" ? 1 : 0)}]
  set with    [lindex [dict get $derated $pin] $index]
  set without [lindex [dict get $plain $pin] $index]
  if {![string is double -strict $with] || ![string is double -strict $without]
      || abs($with) > 1e6 || abs($without) > 1e6} {
    return 0.0
  }
  return [expr {max(0.0, $without - $with)}]
}

set file  [open $view]
set lines [split [read $file] "\n"]
close $file

set pin     ""
set check   ""
set edge    ""
set patched 0
set limited 0
set largest 0.0
set output  {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
    set check ""
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $derated $pin]
            && $pin ni {VDD VSS}} {
    lappend output $line "${indent}max_transition : $::env(ABSTRACT_INPUT_TRANSITION);"
    incr limited
    continue
  } elseif {[regexp {timing_type : (setup|hold)_(rising|falling)} $line -> type]} {
    set check $type
  } elseif {[regexp {timing_type} $line]} {
    set check ""
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> which]} {
    set edge $which
  } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
    set cost [derate_cost $pin $check $edge]
    set line [format "%s%.5f%s" $head [expr {$value + $cost}] $tail]
    set largest [expr {max($largest, $cost)}]
    incr patched
  }
  lappend output $line
}

set file [open $view w]
puts -nonewline $file [join $output "\n"]
close $file
utl::info FLW 932 [format "%d check values of the %s view carry the derates, the largest by %.3f ns." $patched $corner $largest]
utl::info FLW 933 "$limited input pins of the $corner view take a transition limit of $::env(ABSTRACT_INPUT_TRANSITION) ns."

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
