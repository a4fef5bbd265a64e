# ==============================================================================
# timing_session.tcl
# Libraries, netlists and parasitics of a timing session
# ==============================================================================

proc setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {![llength $args]} {
    error "$name is not set"
  }
  return [lindex $args 0]
}

set failures 0

proc verdict {name passed detail} {
  global failures
  puts [format "%s %-40s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e3}
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The memories' fast view is characterised at -55 C, the cells' at -40 C
set corners {
  slow {cells slow_1p08V_125C memories slow_1p08V_125C}
  typ  {cells typ_1p20V_25C   memories typ_1p20V_25C}
  fast {cells fast_1p32V_m40C memories fast_1p32V_m55C}
}

proc corner_names {corner} {
  global corners
  if {![dict exists $corners $corner]} {
    error "corner $corner is not one of [dict keys $corners]"
  }
  dict get $corners $corner
}

# Cells of the corner and every memory that the netlists instantiate
proc read_libraries {corner netlists} {
  set memories {}
  foreach netlist $netlists {
    set channel [open $netlist]
    foreach name [regexp -all -inline {\mRM_IHPSG13_\w+} [read $channel]] {
      dict set memories $name 1
    }
    close $channel
  }

  set cell_library   [file join [setting FLOW_HOME] platforms ihp-sg13g2 lib]
  set memory_library [file join [setting PDK_ROOT] ihp-sg13g2 libs.ref sg13g2_sram lib]
  set names          [corner_names $corner]

  read_liberty [file join $cell_library sg13g2_stdcell_[dict get $names cells].lib]
  foreach name [dict keys $memories] {
    read_liberty [file join $memory_library ${name}_[dict get $names memories].lib]
  }
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The partition's netlist comes last, so that its module replaces any empty
# definition that the top's netlist may carry
proc read_netlists {netlists design} {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $design
}

proc partition_copies {partition} {
  set copies {}
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq $partition} {
      lappend copies [get_full_name $instance]
    }
  }
  return $copies
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off reads these files into OpenROAD's database under the divider
# that they name. Against a Verilog netlist, whose flat names keep their
# '/' escaped, they match only under the default divider. The annotation
# check fails if a loaded net is left out.
proc read_parasitics {top_spef partition_spef copies} {
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  foreach copy $copies {
    read_spef -path $copy $partition_spef
  }
}

proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin eq ""} {
    error "$name is no pin or port"
  }
  return $pin
}

# Drivers with no load, such as tie cells, the tree's dummy loads and unused
# memory outputs, are left out
proc loaded {pin} {
  set connected [$pin connected_pin_iterator]
  set found 0
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
      break
    }
  }
  $connected finish
  return $found
}

proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]

  set drivers {}
  foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      set pin [find_pin $name]
      if {[loaded $pin]} {
        lappend drivers $pin
      }
    }
  }
  return $drivers
}
