# ==============================================================================
# check_floorplan.tcl
# Placed design held to its floorplan targets
# ==============================================================================

# The flow's settings arrive as variables. CHECK_RESULTS names other results
# to judge, such as a damaged copy.
set results [expr {[info exists ::env(CHECK_RESULTS)] ? $::env(CHECK_RESULTS) : $::env(RESULTS_DIR)}]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/3_place.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set failures 0

proc verdict {name passed detail} {
  global failures
  puts [format "%s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc macros_of {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set macros [macros_of $block]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# The start value is the floorplan's, before repair and buffering
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $results/2_floorplan.odb
set start  [utilization [[$start_db getChip] getBlock]]
set placed [utilization $block]
set target $::env(FLOORPLAN_UTILIZATION)

verdict utilization [expr {abs($start - $target) <= 1.0}] \
  [format "floorplan %.2f%% (target %g +- 1), placed %.2f%%" $start $target $placed]

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

if {[info exists ::env(FLOORPLAN_CHANNEL_LIMIT)]} {
  set widest 0.0
  foreach a $macros {
    foreach b $macros {
      if {$a eq $b} continue
      set boxa [$a getBBox]
      set boxb [$b getBBox]
      if {[$boxa xMin] < [$boxb xMax] && [$boxb xMin] < [$boxa xMax] && [$boxb yMin] >= [$boxa yMax]} {
        set widest [expr {max($widest, [um [expr {[$boxb yMin] - [$boxa yMax]}]])}]
      }
      if {[$boxa yMin] < [$boxb yMax] && [$boxb yMin] < [$boxa yMax] && [$boxb xMin] >= [$boxa xMax]} {
        set widest [expr {max($widest, [um [expr {[$boxb xMin] - [$boxa xMax]}]])}]
      }
    }
  }
  verdict channels [expr {$widest <= $::env(FLOORPLAN_CHANNEL_LIMIT)}] \
    [format "widest %.2f um (at most %g)" $widest $::env(FLOORPLAN_CHANNEL_LIMIT)]
} else {
  puts [format "NOTE %-16s %s" channels "not judged at the partition, whose bank channel is part of its plan"]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# A macro is on track when as many of its upright pins sit on their layer's
# tracks as any shift within one pitch could give. Their pitch differs from
# the tracks', so only some of them can.
proc upright_pins {inst} {
  global block
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set box   [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne "VERTICAL"} continue
    set tracks [lrange [[$block findTrackGrid $layer] getGridX] 0 1]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] {*}$tracks]
  }
  return $pins
}

proc pins_on_track {pins shift} {
  set count 0
  foreach pin $pins {
    lassign $pin centre origin next
    incr count [expr {($centre + $shift - $origin) % ($next - $origin) == 0}]
  }
  return $count
}

set grid   [$tech getManufacturingGrid]
set tracks [$block findTrackGrid [$tech findLayer $::env(IO_PLACER_V)]]
set pitch  [expr {[lindex [$tracks getGridX] 1] - [lindex [$tracks getGridX] 0]}]

set illegal {}
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "$name off the manufacturing grid"
  }
  set pins    [upright_pins $inst]
  set aligned [pins_on_track $pins 0]
  for {set shift $grid} {$shift < $pitch} {incr shift $grid} {
    if {[pins_on_track $pins $shift] > $aligned} {
      lappend illegal "$name off track"
      break
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [overlaps $box [$near xMin] [$near yMin] [$near xMax] [$near yMax]]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
verdict macros [expr {![llength $illegal]}] \
  [expr {[llength $illegal] ? [join $illegal ", "] : "[llength $macros] inside the core, on the grid, on track, fixed, apart"}]

if {$::env(DESIGN_NAME) eq "rake_cluster"} {
  set orientations {}
  foreach inst $macros {
    lappend orientations [$inst getOrient]
  }
  verdict orientation [expr {$orientations eq {MX R0 MX}}] "banks 0 to 2 are [join $orientations /] (target MX/R0/MX)"

  lassign [lmap inst $macros {$inst getBBox}] bank0 bank1 bank2
  set channel [um [expr {[$bank1 yMin] - [$bank0 yMax]}]]
  set site    [[lindex [$block getRows] 0] getSite]
  set west    [expr {[$core xMin] + [$site getWidth]}]
  set gap     [um [expr {[$bank2 yMin] - [$bank1 yMax]}]]
  set stacked [expr {[$bank0 xMin] < $west && [$bank1 xMin] < $west && [$bank2 xMin] < $west
                     && [$bank0 yMin] == [$core yMin] && abs($gap - $::env(FLOORPLAN_BANK_GAP)) < 0.001
                     && abs($channel - $::env(FLOORPLAN_BANK_CHANNEL)) <= 1.0}]
  verdict stack $stacked [format "bank 0 %.2f um east and %.2f um north of the core corner, channel %.2f um (target %g), bank 2 %.2f um above bank 1 (target %g)" \
    [um [expr {[$bank0 xMin] - [$core xMin]}]] [um [expr {[$bank0 yMin] - [$core yMin]}]] \
    $channel $::env(FLOORPLAN_BANK_CHANNEL) $gap $::env(FLOORPLAN_BANK_GAP)]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set reach_x [expr {round($halo_x * $dbu)}]
set reach_y [expr {round($halo_y * $dbu)}]

set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set zone [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
                 [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
  foreach row [$block getRows] {
    incr intruders [overlaps [$row getBBox] {*}$zone]
  }
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock]} {
      incr intruders [overlaps [$cell getBBox] {*}$zone]
    }
  }
}
verdict keepouts [expr {[llength $macros] && !$intruders}] \
  "$intruders rows or cells within $halo_x x $halo_y um of [llength $macros] macros"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Edge of each port, by the interface specification
if {$::env(DESIGN_NAME) eq "rake_cluster"} {
  set edges {* north}
} else {
  set edges {adc_* west mac_* east fec_* east * north}
}

set misplaced {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set halves {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} break
  }
  set found [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south"
                  : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  if {$found ne $edge} {
    lappend misplaced "$name on $found"
  }
  dict lappend halves [regsub {\[.*} $name {}] [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
}

if {$::env(DESIGN_NAME) eq "rake_cluster"} {
  foreach {port half} {sample_in west load_valid east load_addr east load_data east sum_slot0 east sum_slot1 east} {
    if {[lsort -unique [dict get $halves $port]] ne $half} {
      lappend misplaced "$port not all in the $half half"
    }
  }
  set clock [[$block findBTerm clk_bb] getBBox]
  set clock_offset [um [expr {abs(([$clock xMin] + [$clock xMax]) / 2 - $middle)}]]
  if {$clock_offset > 5.0} {
    lappend misplaced [format "clk_bb %.1f um from the middle" $clock_offset]
  }
}
verdict pins [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "every port on its edge and in its part of it"}]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# A spare flop, by its name and its clock tied off, stays off the chains
proc spare_flop {inst} {
  set clock [$inst findITerm CLK]
  if {![regexp {^spare_r[0-9]+_c[0-9]+_} [$inst getName]] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      return 1
    }
  }
  return 0
}

set plain {}
set scan_flops {}
set spare_flops 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  if {[spare_flop $inst]} {
    incr spare_flops
  } elseif {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    lappend plain [get_full_name $cell]
  } else {
    dict set scan_flops [$inst getName] 0
  }
}
verdict scan_flops [expr {[dict size $scan_flops] && ![llength $plain]}] \
  "[dict size $scan_flops] scan flops, [llength $plain] plain[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}], $spare_flops spare flops apart"

# The chain through a net: the scan input it reaches across buffers, or the
# scan output port it ends on
set buffer_cells {}
foreach cell [get_lib_cells *] {
  if {[get_property $cell is_buffer]} {
    lappend buffer_cells [get_name $cell]
  }
}

proc chain_step {net} {
  global buffer_cells
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst]
      }
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $buffer_cells} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    lappend scan_inputs $bterm
  }
}

set chains {}
set visited 0
foreach bterm $scan_inputs {
  set length 0
  set step [chain_step [$bterm getNet]]
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    if {![dict exists $scan_flops [$inst getName]] || [dict get $scan_flops [$inst getName]]} break
    dict set scan_flops [$inst getName] 1
    incr length
    incr visited
    set step [chain_step [[$inst findITerm Q] getNet]]
  }
  set ends [expr {[lindex $step 0] eq "port" ? [lindex $step 1] : "nowhere"}]
  set index [regsub {.*\[(\d+)\].*} [$bterm getName] {\1}]
  lappend chains [list [$bterm getName] $length $ends [expr {$ends eq "scan_out\[$index\]"}]]
}
set chains_whole [expr {[llength $chains] == 2 && $visited == [dict size $scan_flops]}]
foreach chain $chains {
  set chains_whole [expr {$chains_whole && [lindex $chain 3]}]
}
verdict scan_chains $chains_whole \
  "[join [lmap chain $chains {format "%s %d flops to %s" {*}[lrange $chain 0 2]}] ", "], $visited of [dict size $scan_flops] flops on a chain"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_spares.tcl]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set wrong {}
if {$::env(MAX_ROUTING_LAYER) ne "Metal5" || $::env(MIN_ROUTING_LAYER) ni {Metal1 Metal2}} {
  lappend wrong "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set signal_top   [[$tech findLayer Metal5] getRoutingLevel]
set supply_layer [$tech findLayer TopMetal1]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && $layer ne $supply_layer} {
        lappend wrong "[$bterm getName] pin on [$layer getName]"
      } elseif {!$supply && [$layer getRoutingLevel] > $signal_top} {
        lappend wrong "[$bterm getName] pin on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$supply_layer getRoutingLevel]} {
        lappend wrong "[$net getName] strap on [$layer getName]"
      }
    }
  }
}
verdict layers [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lsort -unique $wrong] ", "] : "signals on Metal1 to Metal5, supply pins on TopMetal1"}]

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "every check passed"
