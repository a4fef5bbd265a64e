# ==============================================================================
# detail_place.tcl
# Supplies, timing and utilization after placement
# ==============================================================================

# Buffers added since the grid was built have no supply nets yet. Once
# every cell sits on its rails, each supply must hold together.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Input pins' antenna cells stay where placement put them. The tree's and
# the repairs' legalisation pushed them up to 82 um from their pins.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match port_diode_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set cells     0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  incr cells [expr {![$master isBlock]}]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]

set scene [sta::find_scene slow]

utl::teeFileBegin $::env(REPORTS_DIR)/3_placed_timing.rpt

utl::report [format "%-20s %12d"      placed_cells $cells]
utl::report [format "%-20s %12.2f %%" utilization [expr {100.0 * $used_area / $core_area}]]
utl::report [format "%-20s %12.2f um" core_width [expr {double([$core dx]) / $dbu}]]
utl::report [format "%-20s %12.2f um" core_height [expr {double([$core dy]) / $dbu}]]
utl::report [format "%-20s %12.3f ns" slow_setup_wns [expr {min(0.0, [sta::worst_slack_scene $scene max] * 1e9)}]]
utl::report [format "%-20s %12.3f ns" slow_setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
utl::report [format "%-20s %12.3f ns" slow_worst_slack [expr {[sta::worst_slack_scene $scene max] * 1e9}]]

report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3

utl::teeFileEnd
