# ==============================================================================
# check_spares.tcl
# Spare cell count and spread of a placed level
# ==============================================================================

# Sourced by the floorplan checks, whose block, verdict and um it uses. The
# grid spans the rows' extent, as in the flow's spare cell step, and every
# grid cell holds one cluster of the mix with its two ties.
lassign $::env(SPARE_GRID) spare_columns spare_rows

set rows_box [[lindex [$block getRows] 0] getBBox]
set spare_x0 [$rows_box xMin]
set spare_y0 [$rows_box yMin]
set spare_x1 [$rows_box xMax]
set spare_y1 [$rows_box yMax]
foreach row [$block getRows] {
  set box      [$row getBBox]
  set spare_x0 [expr {min($spare_x0, [$box xMin])}]
  set spare_y0 [expr {min($spare_y0, [$box yMin])}]
  set spare_x1 [expr {max($spare_x1, [$box xMax])}]
  set spare_y1 [expr {max($spare_y1, [$box yMax])}]
}
set spare_width  [expr {($spare_x1 - $spare_x0) / $spare_columns}]
set spare_height [expr {($spare_y1 - $spare_y0) / $spare_rows}]

set spare_masters [dict create tielo sg13g2_tielo tiehi sg13g2_tiehi {*}$::env(SPARE_CELLS)]

# A cluster has as many ties of each kind as its pins need at a fanout of 8
set spare_low_pins  0
set spare_high_pins 0
foreach {type name} $::env(SPARE_CELLS) {
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getName] in {RESET_B SET_B}} {
      incr spare_high_pins
    } else {
      incr spare_low_pins
    }
  }
}
set spare_per_cluster [dict create tielo [expr {($spare_low_pins + 7) / 8}] tiehi [expr {($spare_high_pins + 7) / 8}]]
set spare_counts  [dict create]
set spare_wrong   {}
set spare_outside {}
set spare_members [dict create]

foreach inst [$block getInsts] {
  if {![regexp {^spare_r([0-9]+)_c([0-9]+)_([a-z0-9]+)(_[0-9]+)?$} [$inst getName] -> grid_row column type]} continue
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $spare_masters $type] || [dict get $spare_masters $type] ne $master} {
    lappend spare_wrong "$name is $master"
    continue
  }
  dict incr spare_counts $type
  dict incr spare_members "r${grid_row}_c$column"

  set box [$inst getBBox]
  set x0  [expr {$spare_x0 + $column * $spare_width}]
  set y0  [expr {$spare_y0 + $grid_row * $spare_height}]
  if {$grid_row >= $spare_rows || $column >= $spare_columns
      || [$box xMin] < $x0 || [$box xMax] > $x0 + $spare_width
      || [$box yMin] < $y0 || [$box yMax] > $y0 + $spare_height} {
    lappend spare_outside [format "%s at (%.2f, %.2f) um" $name [um [$box xMin]] [um [$box yMin]]]
  }
}

# ------------------------------------------------------------------------------
# Count by type
# ------------------------------------------------------------------------------

set spare_clusters [expr {$spare_columns * $spare_rows}]
set spare_short    {}
dict for {type master} $spare_masters {
  set spare_count [expr {[dict exists $spare_counts $type] ? [dict get $spare_counts $type] : 0}]
  set spare_each  [expr {[dict exists $spare_per_cluster $type] ? [dict get $spare_per_cluster $type] : 1}]
  if {$spare_count != $spare_clusters * $spare_each} {
    lappend spare_short "$spare_count $type against [expr {$spare_clusters * $spare_each}]"
  }
}
set spare_found [tcl::mathop::+ 0 {*}[dict values $spare_counts]]
verdict spare_cells [expr {![llength $spare_short] && ![llength $spare_wrong]}] \
  [format "%d cells of %d types in %d of %d clusters (grid %d x %d)%s%s" \
    $spare_found [dict size $spare_masters] [dict size $spare_members] $spare_clusters $spare_columns $spare_rows \
    [expr {[llength $spare_short] ? ", short of the mix: [join $spare_short {, }]" : ""}] \
    [expr {[llength $spare_wrong] ? ", [join [lrange $spare_wrong 0 4] {, }]" : ""}]]

# ------------------------------------------------------------------------------
# Spread
# ------------------------------------------------------------------------------

verdict spare_spread [expr {$spare_found && ![llength $spare_outside]}] \
  [expr {!$spare_found ? "no spare cell found" :
         [llength $spare_outside] ? "[llength $spare_outside] outside their grid cells of [format %.2f [um $spare_width]] x [format %.2f [um $spare_height]] um: [join [lrange $spare_outside 0 4] {, }]" :
         "every cluster inside its grid cell of [format %.2f [um $spare_width]] x [format %.2f [um $spare_height]] um"}]
