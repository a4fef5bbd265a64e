# ==============================================================================
# tapcell.tcl
# Rows cut around the history banks
# ==============================================================================

# IHP needs no tap cells. The halo keeps the rows, and so every cell, clear of
# the banks' pin edges.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
