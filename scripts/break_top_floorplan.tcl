# ==============================================================================
# break_top_floorplan.tcl
# Damaged copy of the placed top for its floorplan check
# ==============================================================================

# The copy in CHECK_RESULTS widens the channel west of the third partition
# beyond its limit, mirrors the second capture memory so that its pins face
# north, moves mac_start to the north edge, deletes the spare cells but
# one, which moves into the next grid cell east, and moves the AGC 2 mm east
# of the ADC pins. check_top_floorplan must fail on all six.
read_db $::env(CHECK_SOURCE)/3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# The macro of the given index among those whose master or name matches
proc nth_macro {block pattern index} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]
        && ([string match $pattern [[$inst getMaster] getName]] || [string match $pattern [$inst getName]])} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lindex [lsort -dictionary -index 0 $found] $index 1]
}

set partition [nth_macro $block $::env(PARTITION_MASTER) 2]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + round(12.48 * $dbu)}] $y
$partition setPlacementStatus FIRM

set memory [nth_macro $block $::env(FLOORPLAN_WEST_MEMORIES) 1]
$memory setPlacementStatus PLACED
$memory setOrient MX
$memory setPlacementStatus FIRM

set bpin   [lindex [[$block findBTerm mac_start] getBPins] 0]
set box    [lindex [$bpin getBoxes] 0]
set layer  [[[ord::get_db] getTech] findLayer $::env(IO_PLACER_V)]
set width  [$box getDX]
set height [$box getDY]
set x      [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]

source [file join [file dirname [info script]] break_spares.tcl]

foreach inst [$block getInsts] {
  if {[string match u_agc/* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 2000 * $dbu}] $y
  }
}

file mkdir $::env(CHECK_RESULTS)
write_db $::env(CHECK_RESULTS)/3_place.odb
