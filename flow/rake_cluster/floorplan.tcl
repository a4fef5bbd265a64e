# ==============================================================================
# floorplan.tcl
# Scan flops and core size of the partition
# ==============================================================================

# Scan flops go in before the core is sized, so that the size covers them.
# scan_replace also has to precede the power grid, which it cannot run after.
scan_replace
eliminate_dead_logic

# ------------------------------------------------------------------------------
# Measured area
# ------------------------------------------------------------------------------

set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set cell_area  0.0
set macro_area 0.0
set macro_size {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    lappend macro_size [list $width $height]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# The floorplan then gives every load of a tie cell a tie of its own
set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $tie_masters} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    set area  [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + max(0, $loads - 1) * $area}]
  }
}

if {[llength $macro_size] != 3} {
  utl::error FLW 901 "The partition holds [llength $macro_size] macros, and its floorplan stacks three history banks."
}

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

lassign [lindex $macro_size 0] bank_width bank_height
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set total_area  [expr {$cell_area + $macro_area}]

set core_width  [expr {ceil(($bank_width + $::env(FLOORPLAN_EAST_CHANNEL)) / $site_width) * $site_width}]
set core_height [expr {ceil($total_area / $utilization / $core_width / $row_height) * $row_height}]

# Banks 0 and 1 face each other across the channel, bank 2 sits just above
# bank 1, and the logic needs rows above the stack.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set stack_height [expr {3 * $bank_height + $::env(FLOORPLAN_BANK_CHANNEL) + $::env(FLOORPLAN_BANK_GAP) + $halo_y}]
if {$core_height < $stack_height + 10 * $row_height} {
  utl::error FLW 902 "A core of [format %.2f $core_height] um leaves no rows above the bank stack of [format %.2f $stack_height] um."
}

# The core snaps to whole sites and rows, so the margin is rounded up to them
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA)  [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/2_floorplan_size.rpt w]
puts $report [format "%-22s %12.1f um2" cell_area $cell_area]
puts $report [format "%-22s %12.1f um2" macro_area $macro_area]
puts $report [format "%-22s %12.2f um" core_width $core_width]
puts $report [format "%-22s %12.2f um" core_height $core_height]
puts $report [format "%-22s %12.2f %%" start_utilization [expr {100.0 * $total_area / ($core_width * $core_height)}]]
close $report

utl::info FLW 903 "Core [format %.2f $core_width] x [format %.2f $core_height] um for [format %.0f $cell_area] um2 of cells and [format %.0f $macro_area] um2 of macros."
