# ==============================================================================
# spare_route_held.tcl
# Changed nets routed with every other net held
# ==============================================================================

# The detailed router moves neighbours and clock trunks in an ECO, whatever
# their wire type or dont-touch mark. This session therefore turns every net
# that the patch leaves alone into a special net whose shapes are special
# wires, which the router cannot move, routes the changed nets alone and
# writes their wiring out. The session starts from the DEF. On the routed
# database the router stops at the guides stored there (DRT-0155, a guide
# above the layers allowed), and with those cleared at its stored access
# points (DRT-0300).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SPARE_ROUTE_HOOKS)/spare_patch.tcl
source $::env(SPARE_ROUTE_HOOKS)/spare_wires.tcl

set work $::env(SPARE_ROUTE_WORK)
file mkdir $work

set start [clock milliseconds]
proc step_time {name} {
  global start
  set now [clock milliseconds]
  utl::info FLW 1120 [format "%-8s %7.1f s" $name [expr {($now - $start) / 1000.0}]]
  set start $now
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_ROUTE_SOURCE)/6_final.def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
step_time read

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

set changed [spare_patch_apply $block $::env(SPARE_ROUTE_PATCH)]
utl::info FLW 1121 "[llength $changed] nets changed by the patch: [join $changed {, }]"
step_time patch

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# Shapes keep their exact rectangles. The path iterator passes over the
# patch rectangles that the router adds for minimum area, so those are taken
# from the decoder in a second pass. A box of odd width in both directions
# has no centre line that the router can read (DRT-0102), so it is held as
# two overlapping boxes of even width. Shape type IOWIRE keeps the router
# from extending each end by half a width, which it does to type NONE.
proc spare_hold_box {swire layer x0 y0 x1 y1} {
  if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
    odb::dbSBox_create $swire $layer $x0 $y0 [expr {$x1 - 1}] $y1 IOWIRE
    odb::dbSBox_create $swire $layer [expr {$x0 + 1}] $y0 $x1 $y1 IOWIRE
  } else {
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 IOWIRE
  }
}

set held    0
set shapes  0
set patches 0
set decoder [odb::new_dbWireDecoder]
set paths   [odb::new_dbWirePathItr]
set path    [odb::new_dbWirePath]
set piece   [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[$net getName] in $changed} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        set point [$piece cget -point]
        set x     [$point getX]
        set y     [$point getY]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y IOWIRE
        } else {
          spare_hold_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
        incr shapes
      }
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
        lassign [spare_wire_rect $wire [$decoder getJunctionId]] x0 y0 x1 y1
        spare_hold_box $swire [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        incr shapes
        incr patches
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info FLW 1122 "$held nets held with $shapes shapes, $patches of them patches."
step_time hold

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set bottom [lindex $::env(SPARE_ROUTE_LAYERS) 0]
set top    [lindex $::env(SPARE_ROUTE_LAYERS) end]
set_routing_layers -signal $bottom-$top
global_route -verbose
step_time global

detailed_route -output_drc $work/drc.rpt -verbose 1
step_time detail

# Only the changed nets are regular nets here, so the check covers them alone.
# A violation is mended by jumpers to the next layer up, never by a diode,
# which would change the base layers.
for {set round 0} {$round < 3 && [check_antennas -report_file $work/antennas.log]} {incr round} {
  repair_antennas -jumper_only
  detailed_route -output_drc $work/drc.rpt -verbose 1
}
step_time antenna

# ------------------------------------------------------------------------------
# Wiring of the changed nets
# ------------------------------------------------------------------------------

set out [open $work/wires.tcl w]
puts $out [list set spare_route_changed $changed]
puts $out "set spare_route_wires \{"
foreach name $changed {
  set net [$block findNet $name]
  puts $out "  [list $name [spare_wire_ops $net]]"
}
puts $out "\}"
close $out
utl::info FLW 1123 "Wiring of [llength $changed] nets written to $work/wires.tcl."
