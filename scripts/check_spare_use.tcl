# ==============================================================================
# check_spare_use.tcl
# Spare cells used by a metal-only patch and the rest
# ==============================================================================

read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Spares that the patch names
# ------------------------------------------------------------------------------

set channel [open $::env(SPARE_PATCH)]
set named {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^reconnect\s+(spare_r[0-9]+_c[0-9]+_[a-z0-9]+)/} $line -> name] && $name ni $named} {
    lappend named $name
  }
}
close $channel

# ------------------------------------------------------------------------------
# Every spare of the database
# ------------------------------------------------------------------------------

# An unused spare has every input on a tie net of the spare grid and drives
# nothing. A used one drives at least one pin.
set unused   0
set used     {}
set faults   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_r[0-9]+_c[0-9]+_([a-z0-9]+)$} $name -> type] || [string match tie* $type]} continue
  set tied   1
  set driven 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![regexp {^spare_r[0-9]+_c[0-9]+_(low|high)_[0-9]+$} [$net getName]]} {
        set tied 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          set driven 1
        }
      }
    }
  }
  if {$name in $named} {
    lappend used $name
    if {!$driven} {
      lappend faults "$name is named by the patch but drives nothing"
    }
  } elseif {$tied && !$driven} {
    incr unused
  } else {
    lappend faults "$name is connected but not named by the patch"
  }
}
foreach name $named {
  if {$name ni $used} {
    lappend faults "$name is named by the patch but not in the database"
  }
}

if {[llength $faults]} {
  puts "FAIL spare_use [llength $faults] faults: [join [lrange $faults 0 4] {; }]"
  exit 1
}
puts "PASS spare_use $unused spares tied and open, [llength $used] used as the patch names them: [join [lsort $used] {, }]"
