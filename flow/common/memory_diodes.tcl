# ==============================================================================
# memory_diodes.tcl
# Antenna cells at memory inputs on long nets
# ==============================================================================

# A memory input pin is a lone gate at the end of its net, and the kit's
# antenna deck credits it with its driver even where only a higher metal
# joins the two. Each memory input on a net that spans more than the set
# distance gets a diode beside its pin before global routing, so that the
# diode joins the gate on the lowest metal.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set diode  [[ord::get_db] findMaster $::env(MEMORY_DIODE)]
set span   [expr {$::env(MEMORY_DIODE_SPAN) * $dbu}]
set diodes 0

foreach memory [$block getInsts] {
  set master [$memory getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue

  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue

    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach box [concat [lmap pin [$net getITerms] {$pin getBBox}] [lmap port [$net getBTerms] {$port getBBox}]] {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$x1 - $x0 + $y1 - $y0 <= $span} continue

    set pin  [$iterm getBBox]
    set inst [odb::dbInst_create $block $diode memory_diode_$diodes]
    $inst setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
  }
}
utl::info FLW 741 "$diodes antenna cells at memory inputs on nets over $::env(MEMORY_DIODE_SPAN) um."

detailed_placement
check_placement -verbose
global_connect
