# ==============================================================================
# macros.tcl
# History bank stack in the south-west corner
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]

set bank_height [expr {double([[[$block findInst [lindex $banks 0]] getMaster] getHeight]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Every bank has its pins on its lower edge in R0. Bank 0 (MX) on the core's
# south edge and bank 1 (R0) face each other across the shared channel, which
# holds their interface registers. Bank 2 (MX) sits just above bank 1 and
# faces the fingers.
set bank_rows [list \
  [list MX $core_bottom] \
  [list R0 [expr {$core_bottom + $bank_height + $::env(FLOORPLAN_BANK_CHANNEL)}]] \
  [list MX [expr {$core_bottom + 2 * $bank_height + $::env(FLOORPLAN_BANK_CHANNEL) + $::env(FLOORPLAN_BANK_GAP)}]]]

# place_macro shifts a bank by less than a track pitch, to put as many of its
# pins on tracks as their own pitch allows.
foreach bank $banks place $bank_rows {
  lassign $place orientation bottom
  place_macro -macro_name $bank -location [list $core_left $bottom] -orientation $orientation
  [$block findInst $bank] setPlacementStatus FIRM
  utl::info FLW 911 "Bank $bank at [format {%.3f %.3f} $core_left $bottom] $orientation."
}
