# ==============================================================================
# spare_route.tcl
# Spare reconnection written onto the routed top
# ==============================================================================

# The routed database takes the same patch, and each changed net gets the
# wiring that the held session routed for it. Every other net keeps its wire
# as the database holds it, so the unchanged nets' wiring is the release's
# own, bit for bit.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SPARE_ROUTE_HOOKS)/spare_patch.tcl
source $::env(SPARE_ROUTE_HOOKS)/spare_wires.tcl

read_db  $::env(SPARE_ROUTE_SOURCE)/6_final.odb
read_sdc $::env(SPARE_ROUTE_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

set changed [spare_patch_apply $block $::env(SPARE_ROUTE_PATCH)]

source $::env(SPARE_ROUTE_WORK)/wires.tcl
if {$changed ne $spare_route_changed} {
  utl::error FLW 1131 "The patch changes nets {$changed} here and {$spare_route_changed} in the held session."
}

# ------------------------------------------------------------------------------
# Wiring of the changed nets
# ------------------------------------------------------------------------------

set branches 0
foreach {name kind ops} $spare_route_wires {
  set net [$block findNet $name]
  if {$kind eq "branch"} {
    if {![llength [spare_added_pins $name]]} {
      utl::error FLW 1134 "Net $name has a branch from the held session but loses pins here."
    }
    spare_wire_build $block $net $ops append
    incr branches
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $ops]} {
    spare_wire_build $block $net $ops
  }
}
utl::info FLW 1132 "[llength $changed] changed nets take the held session's wiring, $branches of them as a branch added to their own."

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Antennas are met in metal alone, since a diode would change the base
# layers. A violation therefore stops the ECO.
set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_spare_antennas.log]
if {$violations} {
  utl::error FLW 1133 "$violations antenna violations after the spare ECO."
}

orfs_write_db  $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
