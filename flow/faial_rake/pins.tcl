# ==============================================================================
# pins.tcl
# Edge pin plan of the top, by interface
# ==============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set left   [expr {double([$die xMin]) / $dbu}]
set right  [expr {double([$die xMax]) / $dbu}]
set middle [expr {($left + $right) / 2.0}]
set zone   [expr {$::env(FLOORPLAN_MIDDLE_ZONE) / 2.0}]

# The side pins use the strip's height between the partitions and the
# memories on the north edge
set strip_bottom [$block getCoreArea]
set strip_bottom [$strip_bottom yMin]
set strip_top    [$die yMax]
set east_memory  [$die xMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq $::env(PARTITION_MASTER)} {
    set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
  } else {
    set strip_top [expr {min($strip_top, [$box yMin])}]
    if {[$box xMin] > $middle * $dbu} {
      set east_memory [expr {min($east_memory, [$box xMin])}]
    }
  }
}
set strip_bottom [expr {double($strip_bottom) / $dbu + 20}]
set strip_top    [expr {double($strip_top) / $dbu - 20}]

# The register pins end clear of the keep-out of the first table memory.
# Their port buffers and antenna cells cannot stand under it, and
# legalisation put the last ones 55 um from their pins.
set register_end [expr {min($middle + $zone, double($east_memory) / $dbu - $::env(FLOORPLAN_PIN_CLEARANCE))}]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

# Each port joins the first interface whose name pattern it matches. The ADC
# enters on the west edge, the MAC and FEC leave on the east edge, and the
# clocks sit at the middle of the north edge, with the reset, test and scan
# pins west of them and the register port east.
set interfaces [list \
  adc      {adc_*}                   left:$strip_bottom-$strip_top \
  mac_fec  {mac_* fec_*}             right:$strip_bottom-$strip_top \
  clocks   {clk_* scan_clk}          top:[expr {$middle - 5}]-[expr {$middle + 5}] \
  control  {rst_* test_* scan_*}     top:[expr {$middle - $zone}]-[expr {$middle - 10}] \
  register {s_axi_* cfg_*}           top:[expr {$middle + 10}]-$register_end]

set members [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set found ""
  foreach {interface patterns region} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $interface
        break
      }
    }
    if {$found ne ""} break
  }
  if {$found eq ""} {
    utl::error FLW 971 "Port $name belongs to no interface of the pin plan."
  }
  dict lappend members $found $name
}

foreach {interface patterns region} $interfaces {
  set ports [get_ports [lsort -dictionary [dict get $members $interface]]]
  set_io_pin_constraint -region $region -pin_names $ports -group -order
  utl::info FLW 972 "[llength $ports] $interface pins on $region."
}
