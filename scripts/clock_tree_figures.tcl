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

# The walk follows the net from the root port through every cell that is no
# register, so that the sinks of a tree are the same in both modes whatever
# the case analysis selects at the root muxes. It notes whether the path
# entered a clock gate on the way.
proc tree_sinks {port} {
  global sink_pins registers gate_cells
  set found   {}
  set visited {}
  set queue   [list [list [sta::get_port_pin [get_ports $port]] 0]]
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
  set sinks [tree_sinks $tree]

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
