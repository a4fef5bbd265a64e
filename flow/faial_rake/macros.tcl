# ==============================================================================
# macros.tcl
# Partition row on the south edge, memories on the north
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set middle      [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]

# The partitions fill the core's width in name order from the west, so the
# channels between them are what is left over.
set partition_width [expr {double([[[$block findInst [lindex $partitions 0]] getMaster] getWidth]) / $dbu}]
set channel [expr {($core_right - $core_left - [llength $partitions] * $partition_width) / ([llength $partitions] - 1)}]

set x $core_left
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  utl::info FLW 951 "Partition $name at [format {%.3f %.3f} $x $core_bottom] R0."
  set x [expr {$x + $partition_width + $channel}]
}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# Each memory sits flush with the core's north edge with its pins facing
# south, toward the logic. A master with its pins on its lower edge keeps
# R0, and one with them on its upper edge is mirrored.
proc memory_orientation {master} {
  set pin_y  0.0
  set pins   0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr pins
  }
  return [expr {$pin_y / $pins < [$master getHeight] / 2.0 ? "R0" : "MX"}]
}

# The capture group starts at the west core edge, and the table group just
# east of the middle zone that the north pins keep clear.
set groups [list \
  $::env(FLOORPLAN_WEST_MEMORIES) $core_left \
  $::env(FLOORPLAN_EAST_MEMORIES) [expr {$middle + $::env(FLOORPLAN_MIDDLE_ZONE) / 2.0}]]

foreach {pattern start} $groups {
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend memories [$inst getName]
    }
  }
  if {![llength $memories]} {
    utl::error FLW 952 "No memory matches $pattern."
  }

  set x $start
  foreach name [lsort -dictionary $memories] {
    set master      [[$block findInst $name] getMaster]
    set width       [expr {double([$master getWidth]) / $dbu}]
    set height      [expr {double([$master getHeight]) / $dbu}]
    set orientation [memory_orientation $master]
    place_macro -macro_name $name -location [list $x [expr {$core_top - $height}]] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
    utl::info FLW 953 "Memory $name at [format {%.3f %.3f} $x [expr {$core_top - $height}]] $orientation."
    set x [expr {$x + $width + 2 * $halo_x}]
  }

  set end [expr {$x - 2 * $halo_x}]
  if {($start < $middle && $end > $middle - $::env(FLOORPLAN_MIDDLE_ZONE) / 2.0) || $end > $core_right} {
    utl::error FLW 954 "The memories of $pattern reach [format %.2f $end] um, into the middle zone or beyond the core."
  }
}
