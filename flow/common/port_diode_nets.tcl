# ==============================================================================
# port_diode_nets.tcl
# Input pins' antenna cells returned to their pins' nets
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Buffers that repair and hold repair put in at an input take the diode
# behind them with the other loads, so each diode goes back to its pin's net
proc driving_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal]} {
        return [$input getNet]
      }
    }
  }
  return NULL
}

set returned 0
set farthest 0
foreach inst [$block getInsts] {
  if {![string match port_diode_* [$inst getName]]} continue
  set anode [$inst findITerm A]
  set net   [$anode getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set net [driving_input $net]
  }
  if {$net eq "NULL"} {
    utl::error FLW 745 "[$inst getName] leads to no input pin."
  }
  if {$net ne [$anode getNet]} {
    $anode disconnect
    $anode connect $net
    incr returned
  }

  # A diode that legalisation pushed far from its pin protects little
  set pin  [[lindex [$net getBTerms] 0] getBBox]
  set cell [$inst getBBox]
  set farthest [expr {max($farthest, abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2) \
                                   + abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2))}]
}
set farthest [expr {double($farthest) / $dbu}]
if {$farthest > $::env(PORT_DIODE_DISTANCE)} {
  utl::error FLW 743 [format "An input pin's antenna cell stands %.1f um from its pin, over %s um." $farthest $::env(PORT_DIODE_DISTANCE)]
}
utl::info FLW 744 [format "%d antenna cells returned to their input pins' nets, the farthest %.1f um from its pin." $returned $farthest]
