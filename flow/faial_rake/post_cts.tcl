# ==============================================================================
# post_cts.tcl
# Top tree padding, trunk arrivals, then repair
# ==============================================================================

# The SDC is read once, by the repair below, since its port delays refer to
# the padded tree. Until then the clocks are only propagated, and test_mode
# is held at 0, since its input delay would otherwise count as an arrival at
# every pin behind the clock muxes.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement

set block [ord::get_db_block]

# Hooks run inside a procedure, so what pad_tree reads is global
set ::dbu [$block getDefUnits]

# ------------------------------------------------------------------------------
# Tree sinks
# ------------------------------------------------------------------------------

# Registers below a net, through the tree's buffers and clock gates. Memory
# clock pins are left out, as in the port budgets' mean arrival.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match {sg13g2_buf_*} [$master getName]] || [$master getName] eq "sg13g2_slgcp_1"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } elseif {[$iterm isClocked]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  sta::find_pin [$iterm getName]
}

# Late arrival at the slow corner, the latest over both loaded corners
proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  expr {$sum / [llength $iterms]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Target
# ------------------------------------------------------------------------------

# The partitions' registers arrive at their clock pin plus the partition's
# own mean insertion, which its view records without derates
set view [open $::env(PARTITION_VIEW)/$::env(PARTITION_MASTER)_slow.clock]
regexp {mean_arrival_ns\s+(\S+)} [read $view] -> partition_insertion
close $view

set partition_sum 0.0
set partitions    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} continue
  set pin [$inst findITerm $::env(PARTITION_CLOCK_PIN)]
  lappend partitions $inst
  set partition_sum [expr {$partition_sum + [get_property [sta_pin $pin] arrival_max_rise]}]
}
set target [expr {$partition_sum / [llength $partitions] + 1.05 * $partition_insertion}]
utl::info FLW 711 [format "Partition registers arrive at %.3f ns (slow, late)." $target]

# ------------------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------------------

# Buffers go in front of a tree's root, one at a time, until its registers'
# mean arrival is within half a buffer's delay of the target. Delay cells
# would drift apart from the partitions' buffered trees across corners.
set ::pad_cell $::env(TRUNK_PAD_BUFFER)

proc pad_tree {name pad_iterms sinks target} {
  set unit  0.1
  set mean  [mean_arrival $sinks]
  set added 0
  set box   [[lindex $pad_iterms 0] getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  while {$target - $mean > $unit / 2 && $added < $::env(TRUNK_PAD_LIMIT)} {
    set pins [lmap iterm $pad_iterms {sta_pin $iterm}]
    insert_buffer -buffer_cell $::pad_cell -load_pins $pins \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
      -buffer_name clk_pad_${name}_buffer_$added -net_name clk_pad_${name}_net_$added
    estimate_parasitics -placement
    set before $mean
    set mean   [mean_arrival $sinks]
    set unit   [expr {max(0.02, $mean - $before)}]
    incr added
  }
  utl::info FLW 712 [format "Tree %s: %d registers at %.3f ns after %d padding buffers." \
    $name [llength $sinks] $mean $added]
  return $mean
}

set regions {}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {![string match $::env(REGIONAL_GATES) [$gate getName]]} continue

  # The partitions' gates stay on their leaves unpadded
  set driver [[lindex [net_loads [[$gate findITerm GCLK] getNet]] 0] getInst]
  set below  [lmap iterm [net_loads [output_net $driver]] {[[$iterm getInst] getMaster] getName}]
  if {$::env(PARTITION_MASTER) in $below} continue

  set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
  regexp {g_region\\?\[(\d+)\\?\]} [$gate getName] -> region
  dict set regions region$region [list [list [$gate findITerm CLK]] $sinks]
}

foreach net [$block getNets] {
  if {[string match {clk_bb_free*} [$net getName]]} {
    set driver [net_driver $net]
    dict set regions [string range [$net getName] 7 end] \
      [list [list [$driver findITerm A]] [tree_sinks $net]]
  }
}

set bb_means {}
dict for {name entry} $regions {
  lassign $entry pad_iterms sinks
  lappend bb_means [pad_tree $name $pad_iterms $sinks $target] [llength $sinks]
}

# The tree builder clocks the top's memories about 0.7 ns before their
# registers, which put them 1.0 ns from the partitions' latest registers.
# Each memory's clock pin is padded to the same target.
set memory 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $::env(PARTITION_MASTER)} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      pad_tree memory$memory [list $iterm] [list $iterm] $target
      incr memory
    }
  }
}

# clk_cfg follows the mean of the top's clk_bb registers
set weighted 0.0
set count    0
foreach {mean sinks} $bb_means {
  set weighted [expr {$weighted + $mean * $sinks}]
  incr count $sinks
}
set cfg_target [expr {$weighted / $count}]
set cfg_root   [output_net [$block findInst $::env(CLOCK_MUX_CFG)]]
pad_tree cfg [net_loads $cfg_root] [tree_sinks $cfg_root] $cfg_target

# ------------------------------------------------------------------------------
# Trunk arrivals
# ------------------------------------------------------------------------------

# Late arrivals at the slow corner and early ones at the fast corner
proc arrival_line {label iterm} {
  set pin [sta_pin $iterm]
  utl::report [format "%-34s %8.3f %8.3f" $label \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

utl::teeFileBegin $::env(REPORTS_DIR)/4_clock_trunk.rpt
utl::report [format "%-34s %8s %8s" point slow fast]
arrival_line "scan mux output" [[$block findInst $::env(CLOCK_MUX_BB)] findITerm X]
foreach name {root centre_west centre_east middle_west middle_east leaf0 leaf1 leaf2 leaf3} {
  arrival_line "trunk $name" [[$block findInst clk_bb_trunk_${name}_buffer] findITerm X]
}
foreach inst $partitions {
  arrival_line "[$inst getName] clock pin" [$inst findITerm $::env(PARTITION_CLOCK_PIN)]
}
utl::report [format "%-34s %8.3f" "partition registers (mean)" $target]
dict for {name entry} $regions {
  utl::report [format "%-34s %8.3f" "$name registers (mean)" [mean_arrival [lindex $entry 1]]]
}
utl::report [format "%-34s %8.3f" "clk_cfg registers (mean)" [mean_arrival [tree_sinks $cfg_root]]]
utl::teeFileEnd

# Padding buffers stay where the arrivals were measured. A cell marked so
# is passed over by global_connect, so the supplies are joined first.
detailed_placement
global_connect
set_dont_touch [get_cells clk_pad_*]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

source [file dirname [info script]]/../common/post_cts.tcl
