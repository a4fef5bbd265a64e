# ==============================================================================
# pdn.tcl
# Power grid of the partition up to TopMetal1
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

# The partition's supply pins are its TopMetal1 straps, which the top joins
# from TopMetal2. Over the cells the rails climb straight to TopMetal1, since
# Metal5 straps there would lie along the rails and block their vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# History banks
# ------------------------------------------------------------------------------

# The banks' supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 bars across
# the whole bank. Metal5 straps cross all of them and meet the core's
# TopMetal1 straps above.
set bank_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bank_masters [[$inst getMaster] getName]
  }
}

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name banks -macro -cells [lsort -unique $bank_masters] -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary

add_pdn_stripe -grid banks -layer Metal5 -width 2.20 -pitch 22.00 -offset 6.00

add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
