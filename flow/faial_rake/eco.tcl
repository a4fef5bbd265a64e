# ==============================================================================
# eco.tcl
# Routed-database repair of the top against sign-off parasitics
# ==============================================================================

# The routed wires of the strip are longer than the global route's estimate,
# and sign-off reads them with the slow corner's maximum RC. The last setup
# and capacitance misses are therefore repaired on the routed database with
# the parasitics that sign-off extracted from it. Only the nets whose pins
# change lose their wires and are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_SOURCE)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------

utl::teeFileBegin $::env(REPORTS_DIR)/6_eco_before.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers

# Placement and connections before repair, to find the nets that change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

global_route -start_incremental

# Repair buffers are placed by estimate and then routed longer, so the
# weakest buffers are left out. Without them the repair took delay cells as
# the weakest buffers left and strung two on a sample word net at 1.1 and
# 1.3 ns, so those stay out of design and setup repair. Hold repair gets
# them back.
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(ECO_DONT_USE) $::env(ECO_DELAY_CELLS)]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) \
  -max_wire_length $::env(REPAIR_MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap

unset_dont_use $::env(ECO_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

detailed_placement
check_placement -verbose
global_connect

# Nets whose pins were added, removed, moved or resized lose their wires
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
    dict set changed [$net getName] 1
  }
}
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 731 "$rerouted nets changed by repair and routed again."

global_route -end_incremental

# ------------------------------------------------------------------------------
# Route and fill
# ------------------------------------------------------------------------------

# Rerouted long nets can break the antenna rule again, so repair with the
# global route's ratio margin and routing alternate until repair adds nothing
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)]} {incr round} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
