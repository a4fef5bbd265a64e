# ==============================================================================
# global_place.tcl
# Regions, scan chains, clock gates and supplies after global placement
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# The ADC units' region has done its work once they are placed. The detailed
# placer treats a region as a fence, which would push the repair, clock and
# hold buffers of later stages out of it, so it is removed here.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The top's four chains run from scan_in[k] to scan_out[k] for k from 0 to 3.
# The partitions' chains already pass through the ports above those, wired in
# the RTL, and the stitcher only reuses the ports it numbers.
set_dft_config -max_chains 4 -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}

report_dft_config

# Chain plan
utl::teeFileBegin $::env(REPORTS_DIR)/3_scan_plan.rpt
report_dft_plan -verbose
utl::teeFileEnd

# The RTL holds the top's scan outputs low with ties, which the stitcher
# leaves unloaded
set scan_ties {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]] || [set net [$bterm getNet]] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      lappend scan_ties [$iterm getInst]
    }
  }
}

execute_dft_plan

# Ties left without a load
foreach inst $scan_ties {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"
        && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# A chain that ends on a synchronizer's first stage would hand the scan
# output a signal that may be metastable. The stitcher can end a chain so,
# and such a stage then trades places with the flop before it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc first_stage {inst} {
  expr {$inst ne "" && [regexp {sync_stage\\?\[0\\?\]} [$inst getName]]}
}

foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set end_net [$bterm getNet]
  set last    [net_driver $end_net]
  if {![first_stage $last]} continue

  set before_net [[$last findITerm SCD] getNet]
  set before     [net_driver $before_net]
  if {$before eq "" || [first_stage $before] || [$before findITerm SCD] eq "NULL"} {
    utl::error FLW 981 "[$bterm getName] ends on the synchronizer stage [$last getName], which has no flop before it to trade with."
  }
  set start_net [[$before findITerm SCD] getNet]

  # Swap of the last two flops
  [$last findITerm SCD] disconnect
  [$last findITerm SCD] connect $start_net
  [$before findITerm SCD] disconnect
  [$before findITerm SCD] connect $end_net
  $bterm disconnect
  $bterm connect $before_net
  utl::info FLW 982 "[$bterm getName] now ends on [$before getName], after [$last getName]."
}

# ------------------------------------------------------------------------------
# Scan port buffers
# ------------------------------------------------------------------------------

# The flow buffered the ports before the chains existed, so a stitched scan
# port can meet a flop directly. Each such port gets a buffer of its own
# beside its pin. The cells are made in the database, because insert_buffer
# stops here on the placer's parasitics state (EST-0104).
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set dbu           [$block getDefUnits]

proc is_buffer {inst} {
  string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction index]} continue
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} continue

  set direct 0
  foreach iterm [$port_net getITerms] {
    set direct [expr {$direct || ![is_buffer [$iterm getInst]]}]
  }
  if {!$direct} continue

  set inner_net [odb::dbNet_create $block scan_${direction}_inner_$index]
  set buffer    [odb::dbInst_create $block $buffer_master scan_${direction}_buffer_$index]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {$direction eq "in"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm X] connect $port_net
  }

  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 10 * $dbu}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 983 "$name now passes a buffer of its own."
}

# ------------------------------------------------------------------------------
# Antenna cells at the input pins
# ------------------------------------------------------------------------------

# A chip wire reaches each input pin before any diffusion of the block, so
# every input but the clocks gets a diode at its pin, as in the partition
source [file dirname [info script]]/../common/port_diodes.tcl

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Regional gates take their final places on the trunk, and leaf gates move
# to their loads
source [file dirname [info script]]/clock_gates.tcl

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Buffers added since the grid was built have no supply nets yet
global_connect

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Spares go in after the chains are stitched, so that they stay off them
source [file dirname [info script]]/../common/spare_cells.tcl
