# ==============================================================================
# clock_trunk.tcl
# Planned clk_bb trunk and H-tree of the top
# ==============================================================================

# The trunk runs from the scan mux below the clk_bb pin down to the strip's
# south boundary, and from there as an H-tree to one leaf above each
# partition's clock pin. Each leaf drives its partition's gate directly. The
# other regional gates and the ungated registers hang on the nearest leaf,
# and the tree builder grows their trees from there. Their padding to the
# partitions' insertion follows the built tree (clock_padding.tcl).

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set trunk_cell [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set free_cell  [[ord::get_db] findMaster $::env(TRUNK_TAP_BUFFER)]

# ------------------------------------------------------------------------------
# Roots and gates
# ------------------------------------------------------------------------------

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set bb_mux  [$block findInst $::env(CLOCK_MUX_BB)]
set cfg_mux [$block findInst $::env(CLOCK_MUX_CFG)]
set root    [output_net $bb_mux]
utl::info FLW 701 "clk_bb root net [$root getName] with [llength [$root getITerms]] pins."

# Partition gates by their partition's position, west to east
set partition_gates {}
set region_gates    {}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {![string match $::env(REGIONAL_GATES) [$gate getName]]} continue

  set partition ""
  set driver    ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [[output_net $driver] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(PARTITION_MASTER)} {
      set partition [$iterm getInst]
    }
  }

  if {$partition ne ""} {
    lappend partition_gates [list [lindex [pin_centre [$gate findITerm CLK]] 0] $gate]
  } else {
    lappend region_gates $gate
  }
}
set partition_gates [lsort -integer -index 0 $partition_gates]
if {[llength $partition_gates] != 4} {
  utl::error FLW 702 "Found [llength $partition_gates] partition gates on the trunk, expected 4."
}

# ------------------------------------------------------------------------------
# H-tree geometry
# ------------------------------------------------------------------------------

# The trunk row lies a few rows above the gates, which stand on the strip's
# lowest rows
set gate_y [lindex [pin_centre [[lindex $partition_gates 0 1] findITerm CLK]] 1]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set trunk_y [expr {$gate_y + $::env(TRUNK_ROW_OFFSET) * $row_height}]

set leaf_x {}
foreach entry $partition_gates {
  lappend leaf_x [lindex $entry 0]
}
lassign $leaf_x x0 x1 x2 x3
set west_x   [expr {($x0 + $x1) / 2}]
set east_x   [expr {($x2 + $x3) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]

# ------------------------------------------------------------------------------
# Trunk cells and nets
# ------------------------------------------------------------------------------

set ::trunk_cells {}
set ::trunk_nets  {}

# A buffer takes its output net's name with a suffix, since a netlist may
# not give a cell and a net one name
proc trunk_buffer {name master x y input_net} {
  set inst [odb::dbInst_create [ord::get_db_block] $master ${name}_buffer]
  set width [$master getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend ::trunk_cells $inst
  lappend ::trunk_nets  $net
  return $net
}

# Root buffer under the mux, which then drives it alone
set root_loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads $iterm
    $iterm disconnect
  }
}
lassign [pin_centre [$bb_mux findITerm X]] mux_x mux_y
set trunk [trunk_buffer clk_bb_trunk_root $trunk_cell $mux_x [expr {$mux_y - 2 * $row_height}] $root]

# Centre, middle repeaters and branch points
set centre_west [trunk_buffer clk_bb_trunk_centre_west $trunk_cell $centre_x $trunk_y $trunk]
set centre_east [trunk_buffer clk_bb_trunk_centre_east $trunk_cell $centre_x $trunk_y $trunk]
set middle_west [trunk_buffer clk_bb_trunk_middle_west $trunk_cell [expr {($centre_x + $west_x) / 2}] $trunk_y $centre_west]
set middle_east [trunk_buffer clk_bb_trunk_middle_east $trunk_cell [expr {($centre_x + $east_x) / 2}] $trunk_y $centre_east]

set leaves {}
foreach leaf {0 1 2 3} parent [list $middle_west $middle_west $middle_east $middle_east] \
        branch_x [list $west_x $west_x $east_x $east_x] {
  lappend leaves [trunk_buffer clk_bb_trunk_leaf$leaf $trunk_cell $branch_x $trunk_y $parent]
}

# ------------------------------------------------------------------------------
# Leaf loads
# ------------------------------------------------------------------------------

proc nearest_leaf {x leaf_x} {
  set best 0
  for {set leaf 1} {$leaf < 4} {incr leaf} {
    if {abs($x - [lindex $leaf_x $leaf]) < abs($x - [lindex $leaf_x $best])} {
      set best $leaf
    }
  }
  return $best
}

foreach entry $partition_gates leaf_net $leaves {
  [[lindex $entry 1] findITerm CLK] connect $leaf_net
}

# The other regional gates join their nearest leaf, and ungated registers
# form one group a leaf
set groups [dict create 0 {} 1 {} 2 {} 3 {}]
foreach iterm $root_loads {
  set inst [$iterm getInst]
  lassign [pin_centre $iterm] x y
  set leaf [nearest_leaf $x $leaf_x]
  if {[lsearch -exact $region_gates $inst] >= 0} {
    $iterm connect [lindex $leaves $leaf]
    utl::info FLW 703 "Gate [$inst getName] joins leaf $leaf."
  } elseif {[lsearch -exact [lmap entry $partition_gates {lindex $entry 1}] $inst] < 0} {
    dict lappend groups $leaf $iterm
  }
}

set ::tree_roots {}
dict for {leaf iterms} $groups {
  if {![llength $iterms]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $iterms])}]
  set y [expr {round($sum_y / [llength $iterms])}]
  set net [trunk_buffer clk_bb_free$leaf $free_cell $x $y [lindex $leaves $leaf]]
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend ::tree_roots [$net getName]
  utl::info FLW 704 [format "Ungated group %d: %d registers around %.1f %.1f." $leaf [llength $iterms] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Trees below the trunk
# ------------------------------------------------------------------------------

# Trees are built only on the nets listed: the ungated groups, the regional
# gates other than the partitions', the leaf gates behind them and clk_cfg.
# The trunk itself and the partition gates' nets stay as placed.
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[lsearch -exact [lmap entry $partition_gates {lindex $entry 1}] $gate] >= 0} continue
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend ::tree_roots [[output_net [$iterm getInst]] getName]
    }
  }
}
lappend ::tree_roots [[output_net $cfg_mux] getName]

# Repair keeps off the trunk buffers. A cell marked so is passed over by
# global_connect, so the supplies are joined first.
global_connect
set_dont_touch [get_cells clk_bb_trunk_*]

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $::tree_roots " "]]
utl::info FLW 705 "Trees to build: [join $::tree_roots {, }]."
