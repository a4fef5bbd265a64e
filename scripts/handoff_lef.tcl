# ==============================================================================
# handoff_lef.tcl
# Abstract LEF of one level from its database
# ==============================================================================

read_db $::env(HANDOFF_ODB)

# Each layer that the block uses becomes one obstruction over the extent of
# its shapes, as in the partition's view that the top flow reads
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)

puts "Abstract of [[ord::get_db_block] getName] written."
