# ==============================================================================
# unit_windows.tcl
# Placement window of each top unit by data flow
# ==============================================================================

# Sets unit_windows, a dict of unit name to {x0 y0 x1 y1} in um, from the
# placed partitions and memories and the die. Read by the floorplan, which
# holds the ADC units in theirs, and by the floorplan check.
set window_block [ord::get_db_block]
set window_dbu   [$window_block getDefUnits]
set window_core  [$window_block getCoreArea]
set window_die   [$window_block getDieArea]

set core_left  [expr {double([$window_core xMin]) / $window_dbu}]
set core_right [expr {double([$window_core xMax]) / $window_dbu}]
set core_top   [expr {double([$window_core yMax]) / $window_dbu}]
set die_middle [expr {double([$window_die xMin] + [$window_die xMax]) / 2 / $window_dbu}]

# ------------------------------------------------------------------------------
# Landmarks
# ------------------------------------------------------------------------------

# Strip above the partitions, memory groups, and the partitions' sum pins
set strip_bottom   [expr {double([$window_core yMin]) / $window_dbu}]
set sum_x          0.0
set sum_pins       0
set memory_extents [dict create west {} east {}]
foreach inst [$window_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq $::env(PARTITION_MASTER)} {
    set strip_bottom [expr {max($strip_bottom, double([$box yMax]) / $window_dbu)}]
    foreach iterm [$inst getITerms] {
      if {![string match sum_slot* [[$iterm getMTerm] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      set sum_x [expr {$sum_x + double($x) / $window_dbu}]
      incr sum_pins
    }
    continue
  }
  foreach {group pattern} [list west $::env(FLOORPLAN_WEST_MEMORIES) east $::env(FLOORPLAN_EAST_MEMORIES)] {
    if {[string match $pattern [$inst getName]]} {
      dict lappend memory_extents $group [expr {double([$box xMin]) / $window_dbu}] \
        [expr {double([$box xMax]) / $window_dbu}] [expr {double([$box yMin]) / $window_dbu}]
    }
  }
}

if {!$sum_pins} {
  utl::error FLW 965 "No partition sum pin is placed, so the combiner has no window."
}
set sum_x [expr {$sum_x / $sum_pins}]

foreach group {west east} {
  set values [dict get $memory_extents $group]
  if {![llength $values]} {
    utl::error FLW 966 "No memory of the $group group is placed."
  }
  set memory_left($group)   [tcl::mathfunc::min {*}[lmap {x0 x1 y0} $values {set x0}]]
  set memory_right($group)  [tcl::mathfunc::max {*}[lmap {x0 x1 y0} $values {set x1}]]
  set memory_bottom($group) [tcl::mathfunc::min {*}[lmap {x0 x1 y0} $values {set y0}]]
}

# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------

# Every window spans the strip's height. Sample input and AGC stand at the
# ADC pins, capture under its memories, profile logic by its tables, AXI,
# packet controller and clock root below the north pins at the middle, the
# combiner over the partitions' sum pins, and the DFE between the combiner
# and the FEC pins on the east edge.
set adc_depth $::env(FLOORPLAN_ADC_DEPTH)
set reach     $::env(FLOORPLAN_UNIT_REACH)

set unit_windows [dict create \
  u_sample_in   [list $core_left $strip_bottom [expr {$core_left + $adc_depth}] $core_top] \
  u_agc         [list $core_left $strip_bottom [expr {$core_left + $adc_depth}] $core_top] \
  u_capture     [list $memory_left(west) $strip_bottom $memory_right(west) $core_top] \
  u_profile     [list [expr {$memory_left(east) - $reach}] $strip_bottom [expr {$memory_right(east) + $reach}] $core_top] \
  u_axi         [list [expr {$die_middle - $reach}] $strip_bottom [expr {$die_middle + $reach}] $core_top] \
  u_packet_ctrl [list [expr {$die_middle - $reach}] $strip_bottom [expr {$die_middle + $reach}] $core_top] \
  u_clock       [list [expr {$die_middle - $reach}] $strip_bottom [expr {$die_middle + $reach}] $core_top] \
  u_combiner    [list [expr {$sum_x - $reach}] $strip_bottom [expr {$sum_x + $reach}] $core_top] \
  u_dfe         [list $sum_x $strip_bottom $core_right $core_top]]

# The ADC units are held below the west memories, clear of the band at the
# pins that the port buffers take
set adc_region [list [expr {$core_left + $::env(FLOORPLAN_PIN_BAND)}] $strip_bottom \
  [expr {$core_left + $adc_depth}] [expr {$memory_bottom(west) - [lindex $::env(MACRO_PLACE_HALO) 1]}]]
