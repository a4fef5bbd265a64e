# ==============================================================================
# clock_gates.tcl
# Clock gate cells on the clk_bb trunk
# ==============================================================================

# Sourced once the rows are cut and again after global placement. Every
# rake_clock_gate is fixed through global placement, since the flow's buffer
# removal passes over fixed cells only and would otherwise take its strong
# buffer.
#
# A regional gate sits on the trunk along the strip's south boundary, with
# its enable flop west of it and its buffer east. A partition's gate stands on
# the lowest row of the strip above the partition's clock pin. The capture,
# detect and tables gates stand one row higher, under the mean position of
# their placed loads, or at the middle of the trunk while none is placed. A
# leaf gate waits there too, and after global placement moves to its loads
# and is left to the legalizer.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Trunk rows
# ------------------------------------------------------------------------------

# The rows are cut by now, so the strip's rows are those above the
# partitions. Pieces of them also lie in the channels, so a group takes the
# lowest rows that hold it whole.
set partition_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}

set ::strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $partition_top} {
    lappend ::strip_rows $row
  }
}

# A group of cells side by side on the trunk's first or second row (level 0
# or 1), its west edge near x. A group that meets one placed before it moves
# east past it.
set ::trunk_taken {}

proc place_group {cells level x} {
  # Two spare sites after each cell let repair resize a fixed cell, which
  # the detailed placer could not then move off its neighbour
  set gap   [expr {2 * [[[lindex $::strip_rows 0] getSite] getWidth]}]
  set width 0
  foreach cell $cells {
    incr width [expr {[[$cell getMaster] getWidth] + $gap}]
  }

  # Rows that hold the group whole
  set levels {}
  foreach row $::strip_rows {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x + $width <= [$box xMax]} {
      dict set levels [$box yMin] $row
    }
  }
  set y   [lindex [lsort -integer [dict keys $levels]] $level]
  set row [dict get $levels $y]
  set box [$row getBBox]

  # Free place on the chosen row
  foreach span [lsort -integer -index 1 $::trunk_taken] {
    lassign $span taken_y taken_left taken_right
    if {$taken_y == $y && $x < $taken_right && $x + $width > $taken_left} {
      set x $taken_right
    }
  }
  set site [[$row getSite] getWidth]
  set x [expr {max([$box xMin], min([$box xMax] - $width, $x))}]
  set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
  lappend ::trunk_taken [list $y $x [expr {$x + $width}]]

  foreach cell $cells {
    $cell setPlacementStatus PLACED
    $cell setOrient [$row getOrient]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    incr x [expr {[[$cell getMaster] getWidth] + $gap}]
  }
}

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

set middle [expr {([$die xMin] + [$die xMax]) / 2}]

foreach latch [$block getInsts] {
  if {[[$latch getMaster] getName] ne "sg13g2_slgcp_1"} continue

  # Buffer and enable flop
  foreach iterm [[[$latch findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [[[$latch findITerm GATE] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set flop [$iterm getInst]
    }
  }

  # Loads and their mean position
  set clock_pin ""
  set sum_x     0.0
  set sum_y     0.0
  set placed    0
  set moved     0
  set loads     0
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    incr loads
    if {[[$load getMaster] getName] eq $::env(PARTITION_MASTER)} {
      set clock_pin [$iterm getBBox]
    }
    set status [$load getPlacementStatus]
    if {$status ni {NONE UNPLACED}} {
      set sum_x [expr {$sum_x + [[$load getBBox] xMin] + [[$load getBBox] getDX] / 2.0}]
      set sum_y [expr {$sum_y + [[$load getBBox] yMin] + [[$load getBBox] getDY] / 2.0}]
      incr placed
    }
    incr moved [expr {$status eq "PLACED"}]
  }
  set centre_x [expr {$placed ? round($sum_x / $placed) : $middle}]
  set centre_y [expr {$placed ? round($sum_y / $placed) : 0}]
  set offset   [expr {[[$latch getMaster] getWidth] / 2}]

  if {![string match $::env(REGIONAL_GATES) [$latch getName]]} {
    # Leaf gate
    if {$moved} {
      foreach cell [list $latch $driver] {
        $cell setPlacementStatus PLACED
        $cell setLocation [expr {$centre_x - $offset}] $centre_y
      }
    } else {
      place_group [list $latch $driver] 1 [expr {$centre_x - $offset}]
    }
  } elseif {$clock_pin ne ""} {
    # Partition gate
    set x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2 - [[$flop getMaster] getWidth] - $offset}]
    place_group [list $flop $latch $driver] 0 $x
  } else {
    # Capture, detect or tables gate
    set x [expr {$centre_x - [[$flop getMaster] getWidth] - $offset}]
    place_group [list $flop $latch $driver] 1 $x
  }

  utl::info FLW 991 [format "Gate %s %s at %.2f %.2f for %d loads, %d of them placed." [$latch getName] \
    [$latch getPlacementStatus] [expr {double([lindex [$latch getLocation] 0]) / $dbu}] \
    [expr {double([lindex [$latch getLocation] 1]) / $dbu}] $loads $placed]
}
