# ==============================================================================
# flow_checks.tcl
# Constraint, macro and supply faults of a stage's result
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set block    [ord::get_db_block]
set findings 0

proc finding {text} {
  global findings
  puts "FAIL $text"
  incr findings
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Any warning while the mode's SDC is read, such as a name that matches
# nothing, counts
set sdc_name [file tail $::env(CHECK_SDC)]
utl::redirectStringBegin
set stopped [catch {read_sdc $::env(CHECK_SDC)} reason]
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[string match {*WARNING STA-*} $line]} {
    finding "$sdc_name: $line"
  }
}
if {$stopped} {
  finding "$sdc_name stopped: $reason"
}

# A spare flop's clock pin is on a tie cell by design, so it leaves the
# list of unclocked pins, by its name and its tie alike
proc spare_clock {pin} {
  global block
  if {![regexp {^(spare_r[0-9]+_c[0-9]+_[^/]+)/CLK$} $pin -> name]
      || [set inst [$block findInst $name]] eq "NULL" || [set net [[$inst findITerm CLK] getNet]] eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      return 1
    }
  }
  return 0
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
set messages [string trim [utl::redirectStringEnd]]

set lines        {}
set spare_clocks 0
foreach line [split $messages "\n"] {
  if {[spare_clock [string trim $line]]} {
    incr spare_clocks
  } else {
    lappend lines $line
  }
}
set messages {}
foreach line $lines {
  if {[regexp {There are ([0-9]+) unclocked register/latch pins} $line -> count]} {
    if {$count == $spare_clocks} continue
    set line [regsub {[0-9]+ unclocked} $line "[expr {$count - $spare_clocks}] unclocked"]
  }
  lappend messages $line
}
if {[llength $messages]} {
  finding "$sdc_name: [join [lrange $messages 0 9] {; }]"
}
puts "NOTE $spare_clocks spare flop clock pins tied off by design"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name   [$inst getName]
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    finding "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    finding "$name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  if {($orient in {MX R180} && ![$master getSymmetryX]) || ($orient in {MY R180} && ![$master getSymmetryY])} {
    finding "$name is $orient, which its LEF symmetry forbids"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      finding "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$box xMin] < [$rbox xMax] && [$rbox xMin] < [$box xMax] && [$box yMin] < [$rbox yMax] && [$rbox yMin] < [$box yMax]} {
      finding "$name covers the row [$row getName]"
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr loose
    }
  }
}
if {$loose} {
  finding "$loose supply pins of instances are on no supply net"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    finding "the grid of [$net getName] falls apart: $message"
  }
}

# The grid check passes over macros, so each of their supply pins needs a
# via of its own net on it
foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [set net [$iterm getNet]] eq "NULL"} continue
    set vias 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox xMax] < [$box xMin] || [$sbox xMin] > [$box xMax]
            || [$sbox yMax] < [$box yMin] || [$sbox yMin] > [$box yMax]} continue
        foreach geometry [$iterm getGeometries] {
          set rect [lindex $geometry 1]
          if {[$sbox xMin] < [$rect xMax] && [$rect xMin] < [$sbox xMax] && [$sbox yMin] < [$rect yMax] && [$rect yMin] < [$sbox yMax]} {
            incr vias
            break
          }
        }
      }
    }
    if {!$vias} {
      finding "[$inst getName]/[[$iterm getMTerm] getName] has no via from the grid"
    }
  }
}

if {$findings} {
  puts "$findings findings in [file tail $::env(CHECK_ODB)] with $sdc_name"
  exit 1
}
puts "no findings in [file tail $::env(CHECK_ODB)] with $sdc_name"
