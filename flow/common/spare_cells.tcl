# ==============================================================================
# spare_cells.tcl
# Spare cell clusters on a grid for metal-only ECOs
# ==============================================================================

# This file is sourced inside a proc of the flow, so the state that the procs
# below share is global.
set ::spare_block [ord::get_db_block]
set ::spare_dbu   [$::spare_block getDefUnits]

lassign $::env(SPARE_GRID) grid_columns grid_rows

# ------------------------------------------------------------------------------
# Rows and obstacles
# ------------------------------------------------------------------------------

# The grid spans the rows, so that it covers the area where cells may sit.
# At the top that is the strip above the partitions, since the rows in the
# channels between them are removed at the floorplan.
set rows      [$::spare_block getRows]
set first_box [[lindex $rows 0] getBBox]
set rows_x0   [$first_box xMin]
set rows_y0   [$first_box yMin]
set rows_x1   [$first_box xMax]
set rows_y1   [$first_box yMax]
foreach row $rows {
  set box     [$row getBBox]
  set rows_x0 [expr {min($rows_x0, [$box xMin])}]
  set rows_y0 [expr {min($rows_y0, [$box yMin])}]
  set rows_x1 [expr {max($rows_x1, [$box xMax])}]
  set rows_y1 [expr {max($rows_y1, [$box yMax])}]
}
set ::spare_row_height [[[lindex $rows 0] getSite] getHeight]
set ::spare_row_base   $rows_y0

# Each row slot holds the x spans taken in it by cells, macros and placement
# blockages
set ::spare_taken [dict create]

proc spare_take {x0 y0 x1 y1} {
  set first [expr {($y0 - $::spare_row_base) / $::spare_row_height}]
  set last  [expr {($y1 - $::spare_row_base - 1) / $::spare_row_height}]
  for {set slot [expr {max(0, $first)}]} {$slot <= $last} {incr slot} {
    dict lappend ::spare_taken $slot [list $x0 $x1]
  }
}

# The rows stop at the macros' halos, cut at the floorplan, so the macros'
# own boxes suffice here
foreach inst [$::spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$::spare_block getBlockages] {
  set box [$blockage getBBox]
  spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ------------------------------------------------------------------------------
# Free row area
# ------------------------------------------------------------------------------

# The site-aligned spot of a cell of the given width nearest to the centre,
# inside the box, on a row that the box holds whole
proc spare_spot {rows box width centre_x centre_y} {
  lassign $box box_x0 box_y0 box_x1 box_y1
  set best {}
  set best_distance 1e30
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $box_y0 || [$row_box yMax] > $box_y1} continue
    set x0 [expr {max($box_x0, [$row_box xMin])}]
    set x1 [expr {min($box_x1, [$row_box xMax])}]
    if {$x1 - $x0 < $width} continue

    set slot   [expr {([$row_box yMin] - $::spare_row_base) / $::spare_row_height}]
    set spans  [lsort -integer -index 0 [expr {[dict exists $::spare_taken $slot] ? [dict get $::spare_taken $slot] : {}}]]
    set origin [lindex [$row getOrigin] 0]
    set site   [[$row getSite] getWidth]
    set y      [$row_box yMin]
    set dy     [expr {abs($y + $::spare_row_height / 2 - $centre_y)}]

    # Gaps between the taken spans, each snapped inwards to the sites
    lappend spans [list $x1 $x1]
    set start $x0
    foreach span $spans {
      lassign $span taken_x0 taken_x1
      set gap_x0 [expr {$origin + (max($start, $x0) - $origin + $site - 1) / $site * $site}]
      set gap_x1 [expr {$origin + (min($taken_x0, $x1) - $origin) / $site * $site}]
      if {$gap_x1 - $gap_x0 >= $width} {
        set x [expr {$centre_x - $width / 2}]
        set x [expr {min(max($x, $gap_x0), $gap_x1 - $width)}]
        set x [expr {$origin + ($x - $origin) / $site * $site}]
        set x [expr {max($x, $gap_x0)}]
        set distance [expr {abs($x + $width / 2 - $centre_x) + $dy}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $x $y [$row getOrient]]
        }
      }
      set start [expr {max($start, $taken_x1)}]
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

set db       [ord::get_db]
set tie_low  [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]

set spare_masters {}
foreach {type name} $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1001 "Spare cell master $name of type $type is not in the libraries."
  }
  lappend spare_masters $type $master
}

# A tie cell drives at most eight pins, the Liberty fanout limit, so a
# cluster takes as many ties of each kind as its pins need
set tie_fanout 8
set low_pins   0
set high_pins  0
foreach {type master} $spare_masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getName] in {RESET_B SET_B}} {
      incr high_pins
    } else {
      incr low_pins
    }
  }
}
set tie_masters {}
for {set index 0} {$index < ($low_pins + $tie_fanout - 1) / $tie_fanout} {incr index} {
  lappend tie_masters tielo_$index $tie_low
}
for {set index 0} {$index < ($high_pins + $tie_fanout - 1) / $tie_fanout} {incr index} {
  lappend tie_masters tiehi_$index $tie_high
}

set cell_width  [expr {($rows_x1 - $rows_x0) / $grid_columns}]
set cell_height [expr {($rows_y1 - $rows_y0) / $grid_rows}]
set placed      [dict create]
set skipped     {}
set protected   {}
set tie_nets    {}

for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set prefix spare_r${grid_row}_c${column}
    set box [list [expr {$rows_x0 + $column * $cell_width}] [expr {$rows_y0 + $grid_row * $cell_height}] \
                  [expr {$rows_x0 + ($column + 1) * $cell_width}] [expr {$rows_y0 + ($grid_row + 1) * $cell_height}]]
    set centre_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]

    # Ties first, so that they sit in the middle of their loads. A cluster
    # goes in whole or not at all.
    set spots    {}
    set saved    $::spare_taken
    set complete 1
    foreach {type master} [list {*}$tie_masters {*}$spare_masters] {
      set width [$master getWidth]
      set spot  [spare_spot $rows $box $width $centre_x $centre_y]
      if {$spot eq ""} {
        set complete 0
        break
      }
      lassign $spot x y
      spare_take $x $y [expr {$x + $width}] [expr {$y + $::spare_row_height}]
      lappend spots $type $master $spot
    }
    if {!$complete} {
      set ::spare_taken $saved
      lappend skipped $prefix
      continue
    }

    set low_nets  {}
    set high_nets {}
    foreach {type master} $tie_masters {
      set net [odb::dbNet_create $::spare_block ${prefix}_[string map {tielo low tiehi high} $type]]
      lappend tie_nets $net
      if {[string match tielo* $type]} {
        lappend low_nets $net
      } else {
        lappend high_nets $net
      }
    }
    set low_count  0
    set high_count 0
    foreach {type master spot} $spots {
      lassign $spot x y orient
      set inst [odb::dbInst_create $::spare_block $master ${prefix}_$type]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict incr placed [regsub {_[0-9]+$} $type ""]
      if {[$master findMTerm CLK] eq "NULL"} {
        lappend protected $inst
      }

      # Active-low reset and set pins are held inactive and every other input
      # low. A flop thus has its clock, data, scan data and scan enable low and
      # its reset high, which keeps it off every clock tree, off the scan
      # chains and out of the gated share of clk_bb.
      foreach iterm [$inst getITerms] {
        if {[string match tie* $type] && [$iterm isOutputSignal]} {
          $iterm connect [$::spare_block findNet ${prefix}_[string map {tielo low tiehi high} $type]]
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
          $iterm connect [lindex $high_nets [expr {$high_count / $tie_fanout}]]
          incr high_count
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [lindex $low_nets [expr {$low_count / $tie_fanout}]]
          incr low_count
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Supplies and protection
# ------------------------------------------------------------------------------

# The supplies go first, since global_connect skips dont-touch cells
global_connect

# Repair must never use, resize or buffer a spare gate or tie. Flops go
# without the mark, since the tree builder stops on a dont-touch flop
# (ODB-0370).
foreach inst $protected {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $tie_nets {
  set_dont_touch [get_nets [$net getName]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set total 0
foreach {type count} $placed {
  utl::info FLW 1002 [format "spare %-8s %4d" $type $count]
  incr total $count
}
utl::info FLW 1003 "[expr {$grid_columns * $grid_rows - [llength $skipped]}] spare clusters of $grid_columns x $grid_rows placed, $total cells with ties."
foreach prefix $skipped {
  utl::warn FLW 1004 "$prefix has no free row area for a whole cluster and is skipped."
}
