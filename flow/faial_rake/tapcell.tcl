# ==============================================================================
# tapcell.tcl
# Rows cut around the macros, clock gates on the trunk
# ==============================================================================

# IHP needs no tap cells. The halo keeps the rows, and so every cell, clear of
# the memories' pin edges and the partitions' pins.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# What is left beside the partitions and in their halo lies in the channels
# between them, which carry no logic. Row pieces there would also leave rails
# that no strap reaches, so the strip above holds every row.
set block [ord::get_db_block]
set partition_top [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
set strip_bottom [expr {$partition_top + round($halo_y * [$block getDefUnits])}]

set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $strip_bottom} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 961 "$removed row pieces in the channels between partitions removed."

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# The gates are fixed here, on the cut rows, since the macro placer allows no
# fixed cell beside its macros
source [file dirname [info script]]/clock_gates.tcl
