# ==============================================================================
# global_place.tcl
# Scan chains and supplies after global placement
# ==============================================================================

# Both chains stay on clk_bb. Chain k runs from scan_in[k] to scan_out[k],
# and the stitcher reuses these ports and scan_en.
set_dft_config -max_chains 2 -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}

report_dft_config

utl::teeFileBegin $::env(REPORTS_DIR)/3_scan_plan.rpt
report_dft_plan -verbose
utl::teeFileEnd

# The RTL holds scan_out low with ties, which the stitcher leaves unloaded
set block     [ord::get_db_block]
set scan_ties {}
foreach port [get_ports {scan_out[*]}] {
  foreach iterm [[[$block findBTerm [get_name $port]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend scan_ties [$iterm getInst]
    }
  }
}

execute_dft_plan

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

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

# A chain that ends on a synchronizer's first stage would hand the scan
# output a signal that may be metastable
foreach port [get_ports {scan_out[*]}] {
  set net [[$block findBTerm [get_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {sync_stage\\?\[0\\?\]} [[$iterm getInst] getName]]} {
      utl::error FLW 921 "[get_name $port] ends on the synchronizer stage [[$iterm getInst] getName]."
    }
  }
}

# Each scan output leaves through a buffer of its own, as every other output
# does, since the flow buffered the ports before the chains existed. The
# cells are made in the database, because insert_buffer stops here on the
# placer's parasitics state (EST-0104).
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach port [get_ports {scan_out[*]}] {
  set name        [get_name $port]
  set bterm       [$block findBTerm $name]
  set index       [regsub -all {[^0-9]} $name ""]
  set port_net    [$bterm getNet]
  set driver_net  [odb::dbNet_create $block scan_out_driver_$index]
  set buffer      [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  # The last flop of a chain may also feed logic, which stays on its side
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $driver_net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $port_net

  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 10 * [$block getDefUnits]}]
  $buffer setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Antenna cells at the input pins
# ------------------------------------------------------------------------------

source [file dirname [info script]]/../common/port_diodes.tcl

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
