# ==============================================================================
# global_route.tcl
# Repeaters at the east mouth of the bank channel
# ==============================================================================

# The banks leave no upright capacity on Metal2 and Metal4, so a wire between
# the bank channel and the logic north of the stack must leave the channel at
# its east end and climb the east channel. The router looks for a detour only
# within half the grid's width around a net's box, which misses that path for
# nets in the west part of the die. Each such net gets a repeater at the
# channel's mouth, so that both of its halves run inside their own boxes.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
lassign [lsort -dictionary $banks] bank0 bank1 bank2

set bank0_box [[$block findInst $bank0] getBBox]
set bank1_box [[$block findInst $bank1] getBBox]
set bank2_box [[$block findInst $bank2] getBBox]

# Hooks run inside a procedure, so the bounds that pin_side reads are global
set ::channel_right  [$bank1_box xMax]
set ::channel_bottom [$bank0_box yMax]
set ::channel_top    [$bank1_box yMin]
set ::stack_top      [$bank2_box yMax]

# The repeaters stand just clear of the banks' 10 um halo. The flow has
# dropped MACRO_PLACE_HALO by this stage.
set mouth_x [expr {double($::channel_right) / $dbu + 15.0}]
set mouth_y [expr {double($::channel_bottom + $::channel_top) / 2 / $dbu}]

# ------------------------------------------------------------------------------
# Nets that leave the channel
# ------------------------------------------------------------------------------

proc pin_side {x y} {
  if {$x < $::channel_right && $y > $::channel_bottom && $y < $::channel_top} {
    return channel
  }
  if {$y > $::stack_top} {
    return north
  }
  return other
}

set leaving {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue

  set driver_side  ""
  set channel_pins {}
  set outside_pins {}
  set north        0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set side [pin_side $x $y]

    # A bank pin lies just inside its bank's edge, where pin_side finds no
    # channel, so the bank's own face decides
    set instance [[$iterm getInst] getName]
    if {$instance in [list $bank0 $bank1]} {
      set side channel
    } elseif {$instance eq $bank2} {
      set side north
    }

    if {[$iterm isOutputSignal]} {
      set driver_side $side
    } elseif {$side eq "channel"} {
      lappend channel_pins [$iterm getName /]
    } else {
      lappend outside_pins [$iterm getName /]
    }
    incr north [expr {$side eq "north"}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set side [pin_side [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_side $side
    }
    incr north [expr {$side eq "north"}]
  }

  if {!$north || $driver_side eq ""} continue
  if {$driver_side eq "channel" && [llength $outside_pins]} {
    lappend leaving [list $net $outside_pins]
  } elseif {$driver_side ne "channel" && [llength $channel_pins]} {
    lappend leaving [list $net $channel_pins]
  }
}

# ------------------------------------------------------------------------------
# Repeaters
# ------------------------------------------------------------------------------

# A clock net takes the tree's own buffer, so that its slew matches the
# rest of the tree. A data repeater drives up to 700 um of channel back to
# the bank pins, which a buf_4 left at 1.1 ns of slew at the slow corner.
set signal_buffer sg13g2_buf_8
set clock_buffer  sg13g2_buf_16

set repeaters 0
foreach entry $leaving {
  lassign $entry net names
  set pins {}
  foreach name $names {
    lappend pins [sta::find_pin $name]
  }
  set cell [expr {[$net getSigType] eq "CLOCK" ? $clock_buffer : $signal_buffer}]
  set net_option [expr {[llength $pins] > 1 ? [list -net [$net getName]] : {}}]
  insert_buffer -buffer_cell $cell {*}$net_option -load_pins $pins \
    -location [list $mouth_x $mouth_y] -buffer_name channel_repeater_$repeaters -net_name channel_net_$repeaters
  incr repeaters
}
utl::info FLW 931 "$repeaters nets between the bank channel and the north logic repeated at [format {%.2f %.2f} $mouth_x $mouth_y]."

global_connect
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Antenna cells at the input pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common port_diode_nets.tcl]

source [file join [file dirname [info script]] .. common memory_diodes.tcl]
