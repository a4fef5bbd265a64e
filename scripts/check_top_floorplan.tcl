# ==============================================================================
# check_top_floorplan.tcl
# Placed top level held to its floorplan plan
# ==============================================================================

# Runs in the top flow's environment on the results in CHECK_RESULTS, or
# else the flow's own. Prints one PASS or FAIL line per check and exits with
# 1 when any fails.
set results [expr {[info exists ::env(CHECK_RESULTS)] ? $::env(CHECK_RESULTS) : $::env(RESULTS_DIR)}]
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

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set partitions {}
set memories   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(PARTITION_MASTER)} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  } elseif {[$master isBlock]} {
    lappend memories $inst
  }
}
set partitions [lmap pair [lsort -integer -index 0 $partitions] {lindex $pair 1}]

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------

set aspect [expr {double([$die dx]) / [$die dy]}]
verdict die [expr {$aspect >= 1.6 && $aspect <= 2.6}] \
  [format "%.2f x %.2f um, %.2f times as wide as tall (target about 2)" [um [$die dx]] [um [$die dy]] $aspect]

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# A row along the south core edge, in R0, in name order from the west, with
# channels no wider than the limit
set faults   {}
set channels {}
set wide_channels {}
set names    [lmap inst $partitions {$inst getName}]
if {[llength $partitions] < 2} {
  lappend faults "[llength $partitions] partitions"
}
if {$names ne [lsort -dictionary $names]} {
  lappend faults "order [join $names /]"
}
foreach inst $partitions {
  if {[$inst getOrient] ne "R0"} {
    lappend faults "[$inst getName] [$inst getOrient]"
  }
  if {[[$inst getBBox] yMin] != [$core yMin]} {
    lappend faults [format "%s %.2f um above the core's south edge" [$inst getName] [um [expr {[[$inst getBBox] yMin] - [$core yMin]}]]]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] [$inst getPlacementStatus]"
  }
}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  lappend channels [format %.2f $channel]
  if {$channel < 0 || $channel > $::env(FLOORPLAN_CHANNEL_LIMIT)} {
    lappend wide_channels [format "%s to %s %.2f um" [$west getName] [$east getName] $channel]
  }
}
verdict partitions [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults ", "] : "[join $names /] in a row at R0 on the south edge"}]
verdict channels [expr {[llength $channels] && ![llength $wide_channels]}] \
  "[join $channels {, }] um (at most $::env(FLOORPLAN_CHANNEL_LIMIT))"

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# On the north core edge, with the signal pins on the edge that faces south
set faults {}
foreach inst $memories {
  set box  [$inst getBBox]
  set pin_y 0.0
  set pins  0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_y [expr {$pin_y + ([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0}]
    incr pins
  }
  if {$pin_y / $pins > ([$box yMin] + [$box yMax]) / 2.0} {
    lappend faults "[$inst getName] faces north ([$inst getOrient])"
  }
  if {[$box yMax] != [$core yMax]} {
    lappend faults "[$inst getName] off the north edge"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] [$inst getPlacementStatus]"
  }
  foreach other [concat $memories $partitions] {
    set near [$other getBBox]
    if {$other ne $inst && [overlaps $box [$near xMin] [$near yMin] [$near xMax] [$near yMax]]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict memories [expr {[llength $memories] && ![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults ", "] : "[llength $memories] on the north edge, pins facing south"}]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# No row or cell within the halo of a memory or partition, and no row in the
# channels between partitions
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set reach_x [expr {round($halo_x * $dbu)}]
set reach_y [expr {round($halo_y * $dbu)}]

set partition_top [$core yMin]
foreach inst $partitions {
  set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
}

set intruders 0
foreach inst [concat $memories $partitions] {
  set box  [$inst getBBox]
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
set channel_rows 0
foreach row [$block getRows] {
  incr channel_rows [expr {[[$row getBBox] yMin] < $partition_top}]
}
verdict keepouts [expr {!$intruders && !$channel_rows}] \
  "$intruders rows or cells within $halo_x x $halo_y um of [expr {[llength $memories] + [llength $partitions]}] macros, $channel_rows rows beside the partitions"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Edge of each interface, by the interface specification. The north pins
# keep to the middle zone, and the side pins to the strip.
set edges {adc_* west mac_* east fec_* east * north}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set zone   [expr {round($::env(FLOORPLAN_MIDDLE_ZONE) * $dbu / 2)}]

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box  [$bterm getBBox]
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} break
  }
  set found [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south"
                  : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  if {$found ne $edge} {
    lappend misplaced "$name on $found"
  } elseif {$edge eq "north" && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > $zone} {
    lappend misplaced "$name outside the middle zone"
  } elseif {$edge in {west east} && [$box yMin] < $partition_top} {
    lappend misplaced "$name beside a partition"
  }
}
verdict pins [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "every port on its edge and in its part of it"}]

# ------------------------------------------------------------------------------
# Regional clock gates
# ------------------------------------------------------------------------------

# Each partition's gate stands on the strip's south boundary above the
# partition's clock pin, fixed, with its enable flop beside it
set faults {}
set gates  0
foreach latch [$block getInsts] {
  if {[[$latch getMaster] getName] ne "sg13g2_slgcp_1" || ![string match $::env(REGIONAL_GATES) [$latch getName]]} continue
  incr gates
  foreach iterm [[[$latch findITerm GATE] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set flop [$iterm getInst]
    }
  }
  set box [$latch getBBox]
  if {[$latch getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "[$latch getName] [$latch getPlacementStatus]"
  }
  set gap [um [expr {max([[$flop getBBox] xMin] - [$box xMax], [$box xMin] - [[$flop getBBox] xMax], 0)
                     + abs([[$flop getBBox] yMin] - [$box yMin])}]]
  if {$gap > 5.0} {
    lappend faults [format "%s %.1f um from its enable flop" [$latch getName] $gap]
  }

  # A partition's gate drives the partition's clock pin through its buffer
  foreach iterm [[[$latch findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $::env(PARTITION_MASTER)} continue
    set pin    [$iterm getBBox]
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)}]]
    set height [um [expr {[$box yMin] - [$pin yMax]}]]
    if {$offset > 20.0 || $height < 0 || $height > 20.0} {
      lappend faults [format "%s %.1f um across and %.1f um above the clock pin of %s" \
        [$latch getName] $offset $height [[$iterm getInst] getName]]
    }
  }
}
verdict gates [expr {$gates && ![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults ", "] : "$gates regional gates fixed on the trunk, each beside its enable flop"}]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Signals route from MIN_ROUTING_LAYER to MAX_ROUTING_LAYER and supplies
# reach TopMetal2 at most, which also carries the supply pins. TopMetal2
# lines wider than 5 um keep 5 um to a parallel neighbour (TM2.bR).
set top_layer [$tech findLayer TopMetal2]
set signal_top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

set wrong {}
if {$signal_top > [$top_layer getRoutingLevel]} {
  lappend wrong "signal layers up to $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {($supply && $layer ne $top_layer) || (!$supply && [$layer getRoutingLevel] > $signal_top)} {
        lappend wrong "[$bterm getName] pin on [$layer getName]"
      }
    }
  }
}

set wide {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend wrong "[$net getName] strap on [$layer getName]"
      }
      if {$layer eq $top_layer} {
        lappend wide $box
      }
    }
  }
}

set limit [expr {round(5.0 * $dbu)}]
set crowded 0
foreach box $wide {
  if {min([$box getDX], [$box getDY]) <= $limit} continue
  foreach other $wide {
    if {$other eq $box} continue
    set apart_x [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
    set apart_y [expr {max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
    if {($apart_y > 0 && $apart_y < $limit && $apart_x < 0) || ($apart_x > 0 && $apart_x < $limit && $apart_y < 0)} {
      incr crowded
    }
  }
}
if {$crowded} {
  lappend wrong "$crowded TopMetal2 pairs closer than 5 um beside a wide line"
}
verdict layers [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange [lsort -unique $wrong] 0 9] ", "] : "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supplies up to TopMetal2 with its pins, [llength $wide] TopMetal2 straps apart"}]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_spares.tcl]

# ------------------------------------------------------------------------------
# Units as placed
# ------------------------------------------------------------------------------

# Each top unit's centroid must lie in the window that its data flow gives
# it (flow/faial_rake/unit_windows.tcl). The centroid counts the unit's own
# logic. Buffers that repair and the clock tree add on a unit's long nets
# carry its name but stand along the wire, so they are counted apart.
source [file join [file dirname [info script]] .. flow faial_rake unit_windows.tcl]

set flow_buffers {wire* max_length* fanout* place* split* rebuffer* hold* load_slew* clkbuf* clkload*}

set units [dict keys $unit_windows]
foreach unit $units {
  set unit_x($unit) 0.0
  set unit_y($unit) 0.0
  set count($unit)  0
  set buffers($unit) 0
}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if {![info exists count($unit)]} continue
  set leaf [lindex [split [$inst getName] /] end]
  if {[llength [lmap pattern $flow_buffers {if {![string match $pattern $leaf]} continue; set pattern}]]} {
    incr buffers($unit)
    continue
  }
  set box [$inst getBBox]
  set unit_x($unit) [expr {$unit_x($unit) + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set unit_y($unit) [expr {$unit_y($unit) + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  incr count($unit)
}

set outside {}
foreach unit $units {
  lassign [dict get $unit_windows $unit] x0 y0 x1 y1
  if {!$count($unit)} {
    lappend outside "$unit has no cells"
    continue
  }
  set x [expr {$unit_x($unit) / $count($unit)}]
  set y [expr {$unit_y($unit) / $count($unit)}]
  puts [format "NOTE unit %-16s %6d cells and %4d buffers, centroid %7.1f %7.1f um, window %7.1f %7.1f to %7.1f %7.1f um" \
    $unit $count($unit) $buffers($unit) $x $y $x0 $y0 $x1 $y1]
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    lappend outside [format "%s at %.1f %.1f um" $unit $x $y]
  }
}
verdict unit_windows [expr {![llength $outside]}] \
  [expr {[llength $outside] ? "outside their windows: [join $outside {, }]" : "[llength $units] units inside their windows"}]

set pins_x 0.0
set pins_y 0.0
set sum_pins 0
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    if {![string match sum_slot* [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set pins_x [expr {$pins_x + [um $x]}]
    set pins_y [expr {$pins_y + [um $y]}]
    incr sum_pins
  }
}
if {$sum_pins} {
  puts [format "NOTE sums %20d partition pins, centroid %7.1f %7.1f um" $sum_pins \
    [expr {$pins_x / $sum_pins}] [expr {$pins_y / $sum_pins}]]
}

foreach prefix {mac fec} {
  set xs {}
  foreach bterm [$block getBTerms] {
    if {![string match ${prefix}_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $xs]} {
    set px [lmap {x y} $xs {set x}]
    set py [lmap {x y} $xs {set y}]
    puts [format "NOTE pins %-16s x %.1f to %.1f um, y %.1f to %.1f um" ${prefix}_* \
      [tcl::mathfunc::min {*}$px] [tcl::mathfunc::max {*}$px] [tcl::mathfunc::min {*}$py] [tcl::mathfunc::max {*}$py]]
  }
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "every check passed"
