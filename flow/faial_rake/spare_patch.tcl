# ==============================================================================
# spare_patch.tcl
# Spare reconnection patch and the nets it changes
# ==============================================================================

# Pins of every signal net by name, ports as PIN/name
proc spare_pin_sets {block} {
  set sets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap iterm [$net getITerms] {$iterm getName}]
    foreach bterm [$net getBTerms] {
      lappend pins PIN/[$bterm getName]
    }
    dict set sets [$net getName] [lsort $pins]
  }
  return $sets
}

# Master, place and orientation of every cell
proc spare_placement {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}

# ------------------------------------------------------------------------------
# Network edits of the patch
# ------------------------------------------------------------------------------

# The patch runs in this namespace, so that its commands come here first. OpenROAD's make_net appends a serial number to the name that it is
# given (eco_probe became eco_probe12535), and connect_pin and disconnect_pin
# pass over an unknown name with a warning (STA-0143). These stop on any
# such name and create a new net under the exact name.
namespace eval spare_patch {
  # A flat net whose name holds the divider is found with the divider
  # escaped as well, as the netlist writes it
  proc find_net {name} {
    foreach candidate [list $name [string map [list / \\/] $name]] {
      set nets [::get_nets -quiet $candidate]
      if {[llength $nets] == 1} {
        return $nets
      }
    }
    utl::error FLW 1104 "The patch names net $name, which is not in the design."
  }

  proc find_pin {name} {
    set pins [::get_pins -quiet $name]
    if {[llength $pins] != 1} {
      utl::error FLW 1105 "The patch names pin $name, which is not in the design."
    }
    return $pins
  }

  # The database escapes a bus bit's brackets, as in the nets of its buses
  proc make_net {name} {
    set block   [ord::get_db_block]
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[llength [::get_nets -quiet $name]] || [$block findNet $escaped] ne "NULL"} {
      utl::error FLW 1106 "The patch makes net $name, which exists already."
    }
    odb::dbNet_create $block $escaped
    find_net $name
  }

  # A tapped net is found by its name in the release's database, so its
  # driver is checked before any pin moves
  proc check_driver {net pin} {
    set drivers [::get_pins -quiet -of_objects [find_net $net] -filter "direction == output"]
    set names   [lmap driver $drivers {::get_full_name $driver}]
    if {$names ne [list $pin]} {
      utl::error FLW 1108 "The patch taps net $net as driven by $pin, but $names drives it."
    }
  }

  # A held net whose Metal2 wiring covers an output pin of a spare that the
  # patch uses is routed again with the changed nets, since the router
  # cannot reach the pin past a held wire
  proc release {net} {
    set block   [ord::get_db_block]
    set escaped [string map {[ \\[ ] \\]} $net]
    if {[$block findNet $escaped] eq "NULL"} {
      utl::error FLW 1109 "The patch releases net $net, which is not in the design."
    }
    lappend ::spare_patch::released $escaped
  }

  # The pin leaves whatever net it is on and joins the net named
  proc reconnect {pin net} {
    set pin     [find_pin $pin]
    set target  [find_net $net]
    set current [::get_nets -quiet -of_objects $pin]
    if {$current ne "" && $current ne "NULL"} {
      ::disconnect_pin $current $pin
    }
    ::connect_pin $target $pin
  }

  proc connect_pin {net pin} {
    ::connect_pin [find_net $net] [find_pin $pin]
  }

  proc disconnect_pin {net pin} {
    set net [find_net $net]
    set pin [find_pin $pin]
    if {[::get_full_name [::get_nets -quiet -of_objects $pin]] ne [::get_full_name $net]} {
      utl::error FLW 1107 "The patch disconnects [::get_full_name $pin] from [::get_full_name $net], which it is not on."
    }
    ::disconnect_pin $net $pin
  }
}

# ------------------------------------------------------------------------------
# Patch and changed nets
# ------------------------------------------------------------------------------

# The spare cells and their tie nets are dont-touch from global placement
# on, and odb refuses any edit of them (ODB-0370). The marks are lifted for the
# patch and set again on every object that still exists.
proc spare_patch_apply {block patch} {
  set before [spare_pin_sets $block]
  set placed [spare_placement $block]

  set held_insts {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held_insts [$inst getName]
      $inst setDoNotTouch 0
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend held_nets [$net getName]
      $net setDoNotTouch 0
    }
  }

  set ::spare_patch::released {}
  namespace eval ::spare_patch [list source $patch]

  foreach name $held_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }

  set after   [spare_pin_sets $block]
  set ::spare_patch::before $before
  set ::spare_patch::after  $after
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      utl::error FLW 1101 "The patch removes net $name, which a metal-only ECO keeps."
    }
  }
  if {[spare_placement $block] ne $placed} {
    utl::error FLW 1103 "The patch adds, removes, moves or resizes a cell, which a metal-only ECO keeps."
  }
  if {[llength $changed] == 0} {
    utl::error FLW 1102 "The patch $patch changes no net."
  }
  foreach name $::spare_patch::released {
    if {$name ni $changed} {
      lappend changed $name
    }
  }
  return [lsort $changed]
}

# Pins that a net gained, where it lost none. Such a net keeps its wiring
# and gains a branch; every other changed net is routed afresh.
proc spare_added_pins {name} {
  if {![dict exists $::spare_patch::before $name]} {
    return {}
  }
  set old [dict get $::spare_patch::before $name]
  set new [dict get $::spare_patch::after $name]
  foreach pin $old {
    if {$pin ni $new} {
      return {}
    }
  }
  set added [lmap pin $new {expr {$pin in $old ? [continue] : $pin}}]
  if {[lsearch -glob $added PIN/*] >= 0} {
    return {}
  }
  return $added
}
