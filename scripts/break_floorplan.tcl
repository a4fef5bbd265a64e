# ==============================================================================
# break_floorplan.tcl
# Deliberately damaged placement for the floorplan check
# ==============================================================================

# The copy in CHECK_RESULTS turns bank 2 to R0, so that it faces away from
# the fingers, and sets it edge to edge on bank 1. It moves sum_slot0[0] to
# the south edge and deletes the spare cells but one, which moves into the
# next grid cell east. The floorplan check must fail on all five.
read_db $::env(CHECK_SOURCE)/3_place.odb

set block [ord::get_db_block]
set die   [$block getDieArea]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [$inst getName] $inst]
  }
}
lassign [lmap bank [lsort -dictionary -index 0 $banks] {lindex $bank 1}] bank0 bank1 bank2
$bank2 setPlacementStatus PLACED
$bank2 setOrient R0
$bank2 setLocation [[$bank2 getBBox] xMin] [[$bank1 getBBox] yMax]
$bank2 setPlacementStatus FIRM

set bpin [lindex [[$block findBTerm {sum_slot0[0]}] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer  [$box getTechLayer]
set width  [$box getDX]
set height [$box getDY]
set x      [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]

source [file join [file dirname [info script]] break_spares.tcl]

file mkdir $::env(CHECK_RESULTS)
write_db $::env(CHECK_RESULTS)/3_place.odb
file copy -force $::env(CHECK_SOURCE)/2_floorplan.odb $::env(CHECK_RESULTS)/2_floorplan.odb
