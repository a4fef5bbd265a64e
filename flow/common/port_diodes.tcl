# ==============================================================================
# port_diodes.tcl
# Antenna cells at a level's input pins
# ==============================================================================

# A top net reaches an input pin on Metal4 and joins the partition's own wire
# to the first gate, which may stand 370 um inside. The top's driver and diode
# can join that wire through Metal5 only, so the stricter antenna reading of
# the top counts the gate alone on both levels' Metal4. Each input pin but the
# clock gets a diode at the pin, which the partition's wire then joins there.
# The clock pin drives the tree's root buffers and takes no extra cell. The
# top does the same for the chip's wires into its own inputs.
#
# The diodes go in after global placement, so that legalisation makes room
# for them among the input logic. Added before global routing, they landed
# up to 59 um from their pins.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set diode [[ord::get_db] findMaster $::env(PORT_DIODE)]
set count 0

foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue

  set box  [$port getBBox]
  set x    [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y    [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  set inst [odb::dbInst_create $block $diode port_diode_$count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}
utl::info FLW 742 "$count antenna cells at input pins."
