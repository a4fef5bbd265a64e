# ==============================================================================
# spare_route_held.tcl
# Changed nets routed with every other net held
# ==============================================================================

# The detailed router reroutes neighbours and clock trunks in an ECO, 27
# nets outside a patch of twelve, 23 of them clock nets. This session
# therefore turns every net that the patch leaves alone into a special net
# whose shapes are special wires, which the router cannot move, routes the
# changed nets alone and writes their wiring out. The session starts from the DEF. On the routed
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
# Branches
# ------------------------------------------------------------------------------

# A net that only gains loads keeps its wiring, which is held like any
# other. Its new pins go on a branch net of this session alone, whose other
# pin is the segment of the net's wiring nearest to them, on a routing
# layer of the ECO and no shorter than the length below. The branch's
# wiring is later added to the net's own. The pin stops short of the
# segment's ends by the trim below, clear of the net's held vias there,
# which here belong to another net.
#
# A net with no such segment, as one that runs on the upper layers alone
# near its new loads, takes its pin on a segment of the layer just above
# the ECO's. The branch then ends in a via up to that segment, which
# changes the via's mask and leaves the upper metal as it is. Routed afresh
# instead, such a net would lose its upper wiring, and those masks with it.
set anchor_length 4000
set anchor_trim   1000
set bottom_level  [[$tech findLayer [lindex $::env(SPARE_ROUTE_LAYERS) 0]] getRoutingLevel]
set top_level     [[$tech findLayer [lindex $::env(SPARE_ROUTE_LAYERS) end]] getRoutingLevel]

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set paths [odb::new_dbWirePathItr]
set path  [odb::new_dbWirePath]
set piece [odb::new_dbWirePathShape]

# The net's segment nearest to a point, on the routing levels given
proc spare_anchor {net centre_x centre_y bottom_level top_level} {
  global paths path piece anchor_length
  set anchor   {}
  set distance 1e30
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} continue
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < $bottom_level || $level > $top_level} continue
      if {max([$shape getDX], [$shape getDY]) < $anchor_length} continue
      set here [expr {max(0, [$shape xMin] - $centre_x, $centre_x - [$shape xMax])
                    + max(0, [$shape yMin] - $centre_y, $centre_y - [$shape yMax])}]
      if {$here < $distance} {
        set distance $here
        set anchor   [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $anchor
}

set branches [dict create]
set anchors  [dict create]
foreach name $changed {
  set added [spare_added_pins $name]
  if {![llength $added]} continue
  set net      [$block findNet $name]
  set loads    [lmap pin $added {$block findITerm $pin}]
  set centre_x 0
  set centre_y 0
  foreach iterm $loads {
    set box [$iterm getBBox]
    set centre_x [expr {$centre_x + ([$box xMin] + [$box xMax]) / 2 / [llength $loads]}]
    set centre_y [expr {$centre_y + ([$box yMin] + [$box yMax]) / 2 / [llength $loads]}]
  }

  set anchor [spare_anchor $net $centre_x $centre_y $bottom_level $top_level]
  if {![llength $anchor]} {
    set anchor [spare_anchor $net $centre_x $centre_y [expr {$top_level + 1}] [expr {$top_level + 1}]]
  }
  if {![llength $anchor]} {
    utl::warn FLW 1125 "$name has no segment to branch from on the ECO's layers and is routed afresh."
    continue
  }

  set branch [odb::dbNet_create $block spare_branch_[dict size $branches]]
  $branch setSigType [$net getSigType]
  set bterm [odb::dbBTerm_create $branch [$branch getName]]
  $bterm setIoType INOUT
  lassign $anchor layer x0 y0 x1 y1
  if {$x1 - $x0 > $y1 - $y0} {
    set pin [list [expr {$x0 + $anchor_trim}] $y0 [expr {$x1 - $anchor_trim}] $y1]
  } else {
    set pin [list $x0 [expr {$y0 + $anchor_trim}] $x1 [expr {$y1 - $anchor_trim}]]
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$pin
  $bpin setPlacementStatus FIRM
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  dict set branches $name $branch
  dict set anchors  $name [list [[lindex $anchor 0] getName] {*}[lrange $anchor 1 end]]
  utl::info FLW 1124 "$name gains a branch to [join $added {, }] from its segment [dict get $anchors $name]."
}

set routed {}
foreach name $changed {
  lappend routed [expr {[dict exists $branches $name] ? [[dict get $branches $name] getName] : $name}]
}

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
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[$net getName] in $routed} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  set anchor [expr {[dict exists $anchors [$net getName]] ? [dict get $anchors [$net getName]] : {}}]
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
          set box [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {$box ne $anchor} {
            spare_hold_box $swire [$shape getTechLayer] {*}[lrange $box 1 end]
          }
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

# Only nets routed whole carry their driver here. A branch ends on a pin of
# this session rather than at its net's driver, so the check read 779
# against a limit of 200 on a branch of 700 um on Metal3 that its whole net
# met. Branches are therefore judged on the release database, where the
# whole net is checked. A violation is mended by jumpers to the next layer
# up, never by a diode, which would change the base layers.
proc spare_antennas {names} {
  set violations 0
  foreach name $names {
    incr violations [check_antennas -net $name]
  }
  return $violations
}

set whole [lmap name $changed {expr {[dict exists $branches $name] ? [continue] : $name}}]
for {set round 0} {$round < 3 && [spare_antennas $whole]} {incr round} {
  repair_antennas -jumper_only
  detailed_route -output_drc $work/drc.rpt -verbose 1
}
step_time antenna

# A violation left by the router stops the ECO, which is then run with a
# layer more rather than written
set report     [open $work/drc.rpt]
set violations [regexp -all -line {^violation type: } [read $report]]
close $report
if {$violations} {
  utl::error FLW 1126 "$violations routing violations remain on $bottom to $top."
}

# ------------------------------------------------------------------------------
# Wiring of the changed nets
# ------------------------------------------------------------------------------

set out [open $work/wires.tcl w]
puts $out [list set spare_route_changed $changed]
puts $out "set spare_route_wires \{"
foreach name $changed {
  if {[dict exists $branches $name]} {
    set ops [lsearch -all -inline -not -glob [spare_wire_ops [dict get $branches $name]] {BTERM *}]
    puts $out "  [list $name branch $ops]"
  } else {
    puts $out "  [list $name whole [spare_wire_ops [$block findNet $name]]]"
  }
}
puts $out "\}"
close $out
utl::info FLW 1123 "Wiring of [llength $changed] nets written to $work/wires.tcl."
