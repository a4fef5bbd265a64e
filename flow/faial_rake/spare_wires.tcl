# ==============================================================================
# spare_wires.tcl
# Net wiring written out and rebuilt by opcode
# ==============================================================================

# Offsets of a patch rectangle from the point before it. The decoder's
# getRect takes integer references, which Tcl cannot pass, so the offsets
# are read from the wire's data, where they follow the opcode.
proc spare_wire_rect {wire id} {
  return [lmap index [list $id [expr {$id + 1}] [expr {$id + 2}] [expr {$id + 3}]] {$wire getData $index}]
}

# A wire as a list of opcodes, with the decoder's junction numbers, so that
# another database can rebuild it exactly
proc spare_wire_ops {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch $opcode \
      $::odb::dbWireDecoder_PATH {
        lappend ops [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend ops [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType]]
      } $::odb::dbWireDecoder_SHORT {
        lappend ops [list SHORT [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_VWIRE {
        lappend ops [list VWIRE [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        lappend ops [list POINT $id {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend ops [list POINT_EXT $id {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_VIA {
        lappend ops [list VIA $id [[$decoder getVia] getName]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend ops [list TECH_VIA $id [[$decoder getTechVia] getName]]
      } $::odb::dbWireDecoder_RECT {
        lappend ops [list RECT {*}[spare_wire_rect $wire $id]]
      } $::odb::dbWireDecoder_ITERM {
        lappend ops [list ITERM [[$decoder getITerm] getName]]
      } $::odb::dbWireDecoder_BTERM {
        lappend ops [list BTERM [[$decoder getBTerm] getName]]
      } $::odb::dbWireDecoder_RULE {
        lappend ops [list RULE [[$decoder getRule] getName]]
      } default {
        utl::error FLW 1111 "Net [$net getName] has wire opcode $opcode, which the ECO cannot copy."
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $ops
}

# A new wire on the net from such a list, or paths added to its wire.
# Junction numbers are mapped to the encoder's own as the points and vias
# are added.
proc spare_wire_build {block net ops {mode new}} {
  set tech    [[$block getDb] getTech]
  set encoder [odb::new_dbWireEncoder]
  if {$mode eq "append" && [$net getWire] ne "NULL"} {
    $encoder append [$net getWire]
  } else {
    $encoder begin [odb::dbWire_create $net]
  }
  set ids [dict create]
  foreach op $ops {
    set args [lassign $op kind]
    switch $kind {
      PATH {
        lassign $args layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      JUNCTION {
        lassign $args junction type
        $encoder newPath [dict get $ids $junction] $type
      }
      SHORT {
        lassign $args junction layer type
        $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer] $type
      }
      VWIRE {
        lassign $args junction layer type
        $encoder newPathVirtualWire [dict get $ids $junction] [$tech findLayer $layer] $type
      }
      POINT {
        lassign $args id x y
        dict set ids $id [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $args id x y extension
        dict set ids $id [$encoder addPoint $x $y $extension]
      }
      VIA {
        lassign $args id name
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          utl::error FLW 1112 "Via $name of net [$net getName] is not in the block."
        }
        dict set ids $id [$encoder addVia $via]
      }
      TECH_VIA {
        lassign $args id name
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      RECT {
        $encoder addRect {*}$args
      }
      ITERM {
        $encoder addITerm [$block findITerm [lindex $args 0]]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
      default {
        utl::error FLW 1113 "Net [$net getName] has wire opcode $kind, which the ECO cannot rebuild."
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}
