# ==============================================================================
# saturation_eco.tcl
# Metal-only ECO of the STATUS saturation flag
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(SATURATION_BASE)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Base
# ------------------------------------------------------------------------------

# Places and masters of every cell, fillers included, and the pins of every
# net, to prove the base layers unchanged and to find the changed nets
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# Database names escape the brackets of bus bits
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

# The patch's own lines are collected first, so that every new net exists
# and every tapped net is checked before a pin moves
set ::moves {}
proc reconnect {pin net} {
  lappend ::moves [list $pin $net]
}
source $::env(SATURATION_PATCH)

foreach name $saturation_nets {
  if {[$block findNet [database_name $name]] ne "NULL"} {
    utl::error FLW 2001 "Net $name of the patch exists in the base database."
  }
  odb::dbNet_create $block [database_name $name]
}

foreach {name driver} [array get tapped] {
  set net [$block findNet [database_name $name]]
  if {$net eq "NULL"} {
    utl::error FLW 2002 "Tapped net $name is not in the base database."
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getName]
    }
  }
  if {$found ne [list [database_name $driver]]} {
    utl::error FLW 2003 "Tapped net $name is driven by $found, not by $driver."
  }
}

global_route -start_incremental

# A spare cell and its tie nets are dont-touch, which blocks a pin move, so
# the marks are lifted around each move and set again
foreach move $::moves {
  lassign $move pin_name net_name
  set iterm [$block findITerm [database_name $pin_name]]
  set net   [$block findNet [database_name $net_name]]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    utl::error FLW 2004 "The patch moves $pin_name onto $net_name, and one of them is missing."
  }
  set inst      [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_held
}
utl::info FLW 2005 "[llength $::moves] pins moved by the patch."

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
    lappend changed $net
  }
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 2006 "[llength $changed] nets changed by the patch and routed again."

global_route -end_incremental

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/6_saturation_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_saturation_antennas.log

# ------------------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $now} {
    lappend moved $name
  }
}
if {[llength $moved] || [dict size $places_before] != [llength [$block getInsts]]} {
  utl::error FLW 2007 "The ECO changed the base layers: [llength $moved] cells moved or new, [llength [$block getInsts]] cells against [dict size $places_before]."
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
