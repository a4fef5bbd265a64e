# ==============================================================================
# clock_tree_figures.tcl
# Insertion, skew and gating of the clock trees
# ==============================================================================

set insertion_limit      5.1
set skew_limit           0.8
set partition_skew_limit 0.5
set gated_share_limit    90.0
set gate_cells           {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Arrivals count from the clock's edge at its port
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Clock pins of flip-flops and memories
set sink_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sink_pins $pin 1
}
set rising_pins {}
foreach pin [all_registers -edge_triggered -rise_clock [all_clocks] -clock_pins] {
  dict set rising_pins $pin 1
}
set registers {}
foreach instance [all_registers -cells] {
  dict set registers $instance 1
}

# Spare flops, their clocks tied off, reach no tree and are counted apart
set spare_flops 0
foreach instance [all_registers -edge_triggered -cells] {
  incr spare_flops [spare_flop $instance]
}
puts "NOTE $spare_flops spare flops apart, their clocks tied"

# The walk follows the net from a root pin through every cell that is no
# register, so that the sinks of a tree are the same in both modes whatever
# the case analysis selects at the root muxes. It notes whether the path
# entered a clock gate on the way.
proc tree_sinks {root} {
  global sink_pins registers gate_cells
  set found   {}
  set visited {}
  set queue   [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry driver gated
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {$pin eq $driver || ![$pin is_leaf] || ![$pin is_load] || [dict exists $visited $pin]} {
        continue
      }
      dict set visited $pin 1
      if {[dict exists $sink_pins $pin]} {
        dict set found $pin $gated
        continue
      }
      set instance [$pin instance]
      if {[dict exists $registers $instance]} {
        continue
      }
      set passed [expr {$gated || [get_property $instance ref_name] in $gate_cells}]
      set pins [$instance pin_iterator]
      while {[$pins has_next]} {
        set output [$pins next]
        if {[sta::pin_direction $output] eq "output"} {
          lappend queue [list $output $passed]
        }
      }
      $pins finish
    }
    $connected finish
  }
  return $found
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# Only the clk_bb tree has limits. The clk_cfg tree of the top is measured
# for comparison with it.
foreach tree {clk_bb clk_cfg} {
  if {[get_ports -quiet $tree] eq ""} {
    continue
  }
  set sinks [tree_sinks [sta::get_port_pin [get_ports $tree]]]

  # Skew compares nominal arrivals, the mean of early and late, so that the
  # 5% derates don't count as skew. Insertion takes the late arrival.
  set clocks     {}
  set unclocked  {}
  set late       {}
  set nominal    {}
  set flip_flops {}
  set gated      0
  dict for {pin passed} $sinks {
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $names] != 1} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict set clocks [lindex $names 0] 1
    set edge [expr {[dict exists $rising_pins $pin] ? "rise" : "fall"}]
    set start [[sta::find_clock [lindex $names 0]] time $edge]
    set maximum [get_property $pin arrival_max_$edge]
    set minimum [get_property $pin arrival_min_$edge]
    if {![finite $maximum] || ![finite $minimum]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set name [get_full_name $pin]
    dict set late    $name [expr {$maximum - $start}]
    dict set nominal $name [expr {($maximum + $minimum) / 2.0 - $start}]
    set instance [$pin instance]
    if {![get_property [get_property $instance liberty_cell] is_memory]
        && [get_property $instance ref_name] ni $gate_cells} {
      dict set flip_flops $name 1
      incr gated $passed
    }
  }

  set computable [expr {[dict size $flip_flops] && ![llength $unclocked] && [dict size $clocks] == 1}]
  set detail "[dict size $flip_flops] flip-flops and [expr {[dict size $late] - [dict size $flip_flops]}] memory clock pins, clocked by [join [dict keys $clocks] {, }]"
  if {[llength $unclocked]} {
    append detail ", [llength $unclocked] without one propagated clock such as [lindex $unclocked 0]"
  }
  puts "TREE $tree: $detail"
  if {!$computable} {
    verdict ${tree}_figures 0 "cannot be computed: $detail"
    continue
  }

  # Tree figures
  set flip_flop_nominal [lmap name [dict keys $flip_flops] {dict get $nominal $name}]
  set insertion         [tcl::mathfunc::max {*}[dict values $late]]
  set skew              [spread [dict values $nominal]]
  set latest            [lrange [lsort -real -decreasing -stride 2 -index 1 $late] 0 1]
  set ordered           [lsort -real -stride 2 -index 1 $nominal]
  set earliest          [lrange $ordered 0 1]
  set last              [lrange $ordered end-1 end]

  figure ${tree}_insertion_ns                $insertion
  figure ${tree}_skew_ns                     $skew
  figure ${tree}_skew_registers_ns           [spread $flip_flop_nominal]
  figure ${tree}_arrival_mean_registers_ns   [expr {[tcl::mathop::+ {*}$flip_flop_nominal] / [llength $flip_flop_nominal]}]
  puts [format "NOTE %s latest late arrival %.4f ns at %s" $tree [lindex $latest 1] [lindex $latest 0]]
  puts [format "NOTE %s earliest sink %.4f ns at %s, latest %.4f ns at %s" $tree \
    [lindex $earliest 1] [lindex $earliest 0] [lindex $last 1] [lindex $last 0]]

  if {$tree ne "clk_bb"} {
    continue
  }

  # Partition copies, the partition alone being its own single copy
  set partition_skews {}
  foreach copy [expr {[llength $copies] ? $copies : [list $partition]}] {
    set inside_nominal    {}
    set inside_flip_flops {}
    dict for {name value} $nominal {
      if {![llength $copies] || [string match "$copy/*" $name]} {
        lappend inside_nominal $value
        if {[dict exists $flip_flops $name]} {
          lappend inside_flip_flops $value
        }
      }
    }
    if {![llength $inside_flip_flops]} {
      verdict ${tree}_skew_${copy}_ns 0 "cannot be computed: no $tree sink inside $copy"
      continue
    }
    figure ${tree}_skew_${copy}_ns           [spread $inside_nominal]
    figure ${tree}_skew_${copy}_registers_ns [spread $inside_flip_flops]
    dict set partition_skews $copy [spread $inside_nominal]
  }

  set share [expr {100.0 * $gated / [dict size $flip_flops]}]
  figure ${tree}_gated_share_pct $share

  # Limits
  verdict ${tree}_insertion_ns [expr {$insertion <= $insertion_limit}] \
    [format "%.4f ns against at most %.1f ns" $insertion $insertion_limit]
  verdict ${tree}_skew_ns [expr {$skew <= $skew_limit}] \
    [format "%.4f ns against at most %.1f ns, memories included" $skew $skew_limit]
  dict for {copy value} $partition_skews {
    verdict ${tree}_skew_${copy}_ns [expr {$value <= $partition_skew_limit}] \
      [format "%.4f ns against at most %.1f ns, memories included" $value $partition_skew_limit]
  }

  # Every partition hangs from a regional gate of the top, so the share is
  # judged on the hierarchy only
  if {[llength $copies]} {
    verdict ${tree}_gated_share_pct [expr {$share >= $gated_share_limit}] \
      [format "%.2f%% of %d flip-flops behind a clock gate against at least %.0f%%" $share [dict size $flip_flops] $gated_share_limit]
  } else {
    puts [format "N/A  %-40s %.2f%% of %d flip-flops, judged on the hierarchy only" ${tree}_gated_share_pct $share [dict size $flip_flops]]
  }
}

if {[get_ports -quiet clk_bb] eq ""} {
  verdict clk_bb_figures 0 "cannot be computed: $design has no port clk_bb"
}

# ------------------------------------------------------------------------------
# Trunk arrivals
# ------------------------------------------------------------------------------

# The top's clk_bb trunk by the names that its build gives it, in the order
# of the table. Each point gets the late and the early arrival of whichever
# clock the mode passes at the root mux, clk_bb or scan_clk.
set trunk_points {
  scan_mux    u_clock/u_bb_mux/u_mux/X
  root        clk_bb_trunk_root_buffer/X
  centre_west clk_bb_trunk_centre_west_buffer/X
  centre_east clk_bb_trunk_centre_east_buffer/X
  middle_west clk_bb_trunk_middle_west_buffer/X
  middle_east clk_bb_trunk_middle_east_buffer/X
  leaf0       clk_bb_trunk_leaf0_buffer/X
  leaf1       clk_bb_trunk_leaf1_buffer/X
  leaf2       clk_bb_trunk_leaf2_buffer/X
  leaf3       clk_bb_trunk_leaf3_buffer/X
}

# Register groups below the regional gates, the ungated group buffers and
# the clk_cfg pin
set trunk_groups {
  capture  {u_clock/g_region[4].u_gate/u_gate/GCLK}
  detect   {u_clock/g_region[5].u_gate/u_gate/GCLK}
  tables   {u_clock/g_region[6].u_gate/u_gate/GCLK}
  ungated0 clk_bb_free0_buffer/X
  ungated1 clk_bb_free1_buffer/X
  ungated2 clk_bb_free2_buffer/X
  ungated3 clk_bb_free3_buffer/X
  clk_cfg  clk_cfg
}

# Arrival of the pin's active edge from the clock's edge, late and early
proc edge_arrivals {pin edge} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return {}
  }
  set start [[sta::find_clock [get_name [lindex $clocks 0]]] time $edge]
  set late  [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![finite $late] || ![finite $early]} {
    return {}
  }
  list [expr {$late - $start}] [expr {$early - $start}]
}

# Mean late and early arrival of the flip-flops among the sinks, memories
# and clock gates left out as in the top's padding
proc mean_arrivals {sinks} {
  global rising_pins gate_cells
  set late  {}
  set early {}
  foreach pin $sinks {
    set instance [$pin instance]
    if {[get_property [get_property $instance liberty_cell] is_memory]
        || [get_property $instance ref_name] in $gate_cells} {
      continue
    }
    set times [edge_arrivals $pin [expr {[dict exists $rising_pins $pin] ? "rise" : "fall"}]]
    if {![llength $times]} {
      return {}
    }
    lappend late  [lindex $times 0]
    lappend early [lindex $times 1]
  }
  if {![llength $late]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
}

if {[get_cells -quiet clk_bb_trunk_root_buffer] ne ""} {
  set trunk_arrivals {}
  set trunk_missing  {}

  foreach {point name} $trunk_points {
    set pin [get_pins -quiet $name]
    set times [expr {$pin eq "" ? {} : [edge_arrivals $pin rise]}]
    if {[llength $times]} {
      dict set trunk_arrivals $point $times
    } else {
      lappend trunk_missing $name
    }
  }

  # A partition's clock pin is hierarchical, so the arrival there is read
  # at the loads of its net inside the copy, the latest late and the
  # earliest early one
  set clock_sinks [tree_sinks [sta::get_port_pin [get_ports clk_bb]]]
  foreach copy $copies {
    set late  {}
    set early {}
    set connected [[get_pins $copy/clk_bb] connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_leaf] && [$pin is_load] && [string match $copy/* [get_full_name $pin]]} {
        lassign [edge_arrivals $pin rise] pin_late pin_early
        if {$pin_late ne ""} {
          lappend late $pin_late
          lappend early $pin_early
        }
      }
    }
    $connected finish
    if {[llength $late]} {
      dict set trunk_arrivals pin_$copy [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
    } else {
      lappend trunk_missing $copy/clk_bb
    }

    set inside {}
    foreach pin [dict keys $clock_sinks] {
      if {[string match $copy/* [get_full_name $pin]]} {
        lappend inside $pin
      }
    }
    set means [mean_arrivals $inside]
    if {[llength $means]} {
      dict set trunk_arrivals registers_$copy $means
    } else {
      lappend trunk_missing "registers of $copy"
    }
  }

  foreach {group name} $trunk_groups {
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    set means [expr {$pin eq "" ? {} : [mean_arrivals [dict keys [tree_sinks $pin]]]}]
    if {[llength $means]} {
      dict set trunk_arrivals $group $means
    } else {
      lappend trunk_missing "registers below $name"
    }
  }

  set channel [open [file join $reports trunk_arrivals.tsv] w]
  dict for {point times} $trunk_arrivals {
    puts $channel [join [list $point {*}[lmap time $times {format %.4f $time}]] \t]
    puts [format "TRUNK %-20s late %.4f early %.4f" $point {*}$times]
  }
  close $channel

  verdict trunk_arrivals [expr {![llength $trunk_missing]}] \
    "[dict size $trunk_arrivals] points[expr {[llength $trunk_missing] ? ", none at [join $trunk_missing {, }]" : ""}]"
}
