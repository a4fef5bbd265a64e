# ==============================================================================
# floorplan.tcl
# Scan flops and die size of the top
# ==============================================================================

# Scan flops go in before the die is sized, so that the size covers them.
# scan_replace also has to precede the power grid, which it cannot run after.
scan_replace
eliminate_dead_logic

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Measured area
# ------------------------------------------------------------------------------

set cell_area       0.0
set memory_area     0.0
set memory_height   0.0
set partition_count 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master getName] eq $::env(PARTITION_MASTER)} {
    incr partition_count
    set partition_width  $width
    set partition_height $height
  } elseif {[$master isBlock]} {
    set memory_area   [expr {$memory_area + $width * $height}]
    set memory_height [expr {max($memory_height, $height)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

if {$partition_count < 2} {
  utl::error FLW 941 "The top holds $partition_count instances of $::env(PARTITION_MASTER), and its floorplan sets a row of them."
}

# ------------------------------------------------------------------------------
# Die size
# ------------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# A channel of whole sites keeps every partition on the sites, and so its
# north-edge pins on the tracks.
set channel    [expr {ceil($::env(FLOORPLAN_PARTITION_CHANNEL) / $site_width) * $site_width}]
set core_width [expr {$partition_count * $partition_width + ($partition_count - 1) * $channel}]

# The strip above the partitions holds the top's cells and memories at the
# planned utilization, which leaves room for the buses along it.
set utilization  [expr {$::env(FLOORPLAN_STRIP_UTILIZATION) / 100.0}]
set strip_height [expr {ceil(($cell_area + $memory_area) / $utilization / $core_width / $row_height) * $row_height}]

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set memory_band [expr {$memory_height + $halo_y}]
if {$strip_height < $memory_band + 20 * $row_height} {
  utl::error FLW 942 "A strip of [format %.2f $strip_height] um leaves too few rows below the memories of [format %.2f $memory_band] um."
}

set core_height [expr {ceil($partition_height / $row_height) * $row_height + $strip_height}]

# The core snaps to whole sites and rows, so the margin is rounded up to them
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA)  [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/2_floorplan_size.rpt w]
puts $report [format "%-22s %12.1f um2" cell_area $cell_area]
puts $report [format "%-22s %12.1f um2" memory_area $memory_area]
puts $report [format "%-22s %12d" partitions $partition_count]
puts $report [format "%-22s %12.2f um" partition_channel $channel]
puts $report [format "%-22s %12.2f um" strip_height $strip_height]
puts $report [format "%-22s %12.2f %%" strip_utilization [expr {100.0 * ($cell_area + $memory_area) / ($core_width * $strip_height)}]]
puts $report [format "%-22s %12.2f um" core_width $core_width]
puts $report [format "%-22s %12.2f um" core_height $core_height]
puts $report [format "%-22s %12.2f um" die_width [expr {2 * $margin_x + $core_width}]]
puts $report [format "%-22s %12.2f um" die_height [expr {2 * $margin_y + $core_height}]]
close $report

utl::info FLW 943 "Core [format %.2f $core_width] x [format %.2f $core_height] um, with a strip of [format %.2f $strip_height] um for [format %.0f $cell_area] um2 of cells and [format %.0f $memory_area] um2 of memories."
