# ==============================================================================
# global_route.tcl
# Antenna cells at the partitions' edges
# ==============================================================================

# The partition's abstract carries no antenna values, so a long top net can
# break the antenna rule at a gate inside the partition, or at a top gate that
# a partition output drives, while check_antennas passes. Each partition
# input gets a diode beside its pin and each gate that a partition drives
# gets one beside its input, before the router sees the nets.

# Hooks run inside a procedure, so what add_diode reads is global
set block          [ord::get_db_block]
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
