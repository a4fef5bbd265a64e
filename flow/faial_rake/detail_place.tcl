# ==============================================================================
# detail_place.tcl
# Placed timing of the top, strip utilization and worst paths
# ==============================================================================

source [file dirname [info script]]/../common/detail_place.tcl

# The shared figure counts the partitions as used core. The strip above them
# holds the top's own cells and memories, which are measured against it.
set partition_top [$core yMin]
set cell_area     0.0
set memory_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] eq $::env(PARTITION_MASTER)} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  } elseif {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set strip_area [expr {double([$core dx]) * ([$core yMax] - $partition_top)}]

# Start, end and slack of the worst setup paths at the slow corner, and of
# the worst hold paths at the fast corner before any hold repair
utl::teeFileBegin $::env(REPORTS_DIR)/3_top_placement.rpt
utl::report [format "%-20s %12.2f um" strip_height [expr {double([$core yMax] - $partition_top) / $dbu}]]
utl::report [format "%-20s %12.1f um2" cell_area [expr {$cell_area / $dbu / $dbu}]]
utl::report [format "%-20s %12.1f um2" memory_area [expr {$memory_area / $dbu / $dbu}]]
utl::report [format "%-20s %12.2f %%" strip_utilization [expr {100.0 * ($cell_area + $memory_area) / $strip_area}]]
utl::report [format "%-20s %12.2f %%" strip_cell_density [expr {100.0 * $cell_area / ($strip_area - $memory_area)}]]
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format summary
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format summary
utl::teeFileEnd
