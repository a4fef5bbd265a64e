# ==============================================================================
# break_spares.tcl
# Spare cells removed from a damaged placement copy
# ==============================================================================

# Sourced by the floorplan break scripts on their open block. Every spare
# cell and tie net goes, except spare_r0_c0_nand2, which moves one grid cell
# east, its inputs now open.
set keep [$block findInst spare_r0_c0_nand2]
if {$keep eq "NULL"} {
  error "spare_r0_c0_nand2 is not in [$block getName]"
}

# Their dont-touch marks go first, since they forbid the deletion
set spare_nets  {}
set spare_insts {}
foreach net [$block getNets] {
  if {[regexp {^spare_r[0-9]+_c[0-9]+_} [$net getName]]} {
    $net setDoNotTouch 0
    lappend spare_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_r[0-9]+_c[0-9]+_} [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend spare_insts $inst
  }
}

set removed 0
foreach inst $spare_insts {
  if {$inst ne $keep} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $spare_nets {
  odb::dbNet_destroy $net
}

lassign $::env(SPARE_GRID) columns rows
set extent_x0 [[[lindex [$block getRows] 0] getBBox] xMin]
set extent_x1 [[[lindex [$block getRows] 0] getBBox] xMax]
foreach row [$block getRows] {
  set extent_x0 [expr {min($extent_x0, [[$row getBBox] xMin])}]
  set extent_x1 [expr {max($extent_x1, [[$row getBBox] xMax])}]
}
lassign [$keep getLocation] x y
$keep setLocation [expr {$x + ($extent_x1 - $extent_x0) / $columns}] $y
puts "break_spares: $removed spare cells deleted, [$keep getName] moved one grid cell east"
