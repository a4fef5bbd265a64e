# ==============================================================================
# unit_regions.tcl
# Region that holds the ADC units at the west pins
# ==============================================================================

source [file dirname [info script]]/unit_windows.tcl

# The AGC reads all 96 sample bits each cycle and drives adc_gain back to the
# west pins. Left free, the placer pulls it 2.2 mm east toward its settings
# registers, so it and the sample register are held in one region here.
# Global placement releases the region again (global_place.tcl).
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set region [odb::dbRegion_create $block adc_units]
lassign $adc_region x0 y0 x1 y1
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]

set group [odb::dbGroup_create $block adc_units]
$group setType PHYSICAL_CLUSTER
$region addGroup $group

set held 0
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit in $::env(FLOORPLAN_ADC_UNITS)} {
    $group addInst $inst
    incr held
  }
}
if {!$held} {
  utl::error FLW 967 "No instance of $::env(FLOORPLAN_ADC_UNITS) to hold at the ADC pins."
}
utl::info FLW 968 [format "%d instances of %s held in %.1f %.1f %.1f %.1f um." $held $::env(FLOORPLAN_ADC_UNITS) $x0 $y0 $x1 $y1]
