# ==============================================================================
# global_route.tcl
# Buffers and antenna cells at the partitions' edges
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Output buffers
# ------------------------------------------------------------------------------

# A partition output leaves through the partition's own small port buffer,
# whose delay grows by about 6 ns/pF, and the cluster sums then cross up to
# 2 mm of the strip to the combiner. Detailed routing took 0.42 ns more from
# that path than the global route's estimate. Each output gets a strong
# buffer beside its pin, which then drives the long wire.
set output_buffers 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $::env(PARTITION_MASTER)} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    insert_buffer -buffer_cell $::env(PARTITION_OUTPUT_BUFFER) -net [sta::find_net [$net getName]] \
      -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMax]) / $dbu}]] \
      -buffer_name [$partition getName]_output_buffer
    incr output_buffers
  }
}
utl::info FLW 722 "$output_buffers partition outputs buffered at their pins."

# ------------------------------------------------------------------------------
# Antenna cells
# ------------------------------------------------------------------------------

# The partition's abstract carries no antenna values, so a long top net can
# break the antenna rule at a gate inside the partition, or at a top gate that
# a partition output drives, while check_antennas passes. Each partition
# input gets a diode beside its pin and each gate that a partition drives
# gets one beside its input, before the router sees the nets. Hooks run
# inside a procedure, so what add_diode reads is global.

set ::diode        [[ord::get_db] findMaster $::env(PARTITION_DIODE)]
set ::diode_count  0

proc add_diode {net box} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode partition_diode_$::diode_count]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diode_count
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $::env(PARTITION_MASTER)} continue
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] eq $::env(PARTITION_CLOCK_PIN)} continue

    if {[$iterm isInputSignal]} {
      add_diode $net [$iterm getBBox]
      continue
    }

    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        add_diode $net [$load getBBox]
      }
    }
  }
}
utl::info FLW 721 "$::diode_count antenna cells at the partitions' edges."

detailed_placement
check_placement -verbose
global_connect

source [file join [file dirname [info script]] .. common port_diode_nets.tcl]

source [file join [file dirname [info script]] .. common memory_diodes.tcl]
