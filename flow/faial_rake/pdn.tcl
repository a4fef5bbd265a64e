# ==============================================================================
# pdn.tcl
# Power grid of the top up to TopMetal2
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The rails climb straight to TopMetal1 straps, which the partitions'
# obstructions confine to the strip. TopMetal2 crosses the whole die and
# carries the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60

# TopMetal2 lines wider than 5 um need 5 um to a parallel neighbour (TM2.bR).
# Straps of 10 um with 20 um on either side of each meet it four times over,
# and the grid has no ring.
add_pdn_stripe -grid core -layer TopMetal2 -width 10.00 -spacing 20.00 -pitch 60.00 -offset 20.00

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Each partition's supply pins are its TopMetal1 straps. The core's
# TopMetal2 straps cross them and join them by vias alone.
define_pdn_grid -name partitions -macro -cells $::env(PARTITION_MASTER) -voltage_domains CORE

add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The memories' supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 bars.
# Metal5 straps cross all of them and meet the core's TopMetal1 straps above.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne $::env(PARTITION_MASTER)} {
    lappend memory_masters [$master getName]
  }
}

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name memories -macro -cells [lsort -unique $memory_masters] -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary

add_pdn_stripe -grid memories -layer Metal5 -width 2.20 -pitch 22.00 -offset 6.00

add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
