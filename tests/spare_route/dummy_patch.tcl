# ==============================================================================
# dummy_patch.tcl
# Spare reconnection that exercises the ECO router
# ==============================================================================

# The function is of no account here. Three spare gates take loads on nearby
# nets, one spare output drives another spare, and a spare buffer takes over
# one load of an ordinary net. net9572 runs on Metal4 and Metal5, so that
# its tap shows whether the upper masks stay.

# ------------------------------------------------------------------------------
# Spare loads on existing nets
# ------------------------------------------------------------------------------

disconnect_pin spare_r0_c3_low_0 spare_r0_c3_nand2/A
disconnect_pin spare_r0_c3_low_0 spare_r0_c3_nand2/B
connect_pin    u_packet_ctrl/loading spare_r0_c3_nand2/A
connect_pin    {lmax[5]}             spare_r0_c3_nand2/B

disconnect_pin spare_r0_c3_low_0 spare_r0_c3_nor2/A
disconnect_pin spare_r0_c3_low_0 spare_r0_c3_nor2/B
connect_pin    net9572 spare_r0_c3_nor2/A
connect_pin    net8152 spare_r0_c3_nor2/B

disconnect_pin spare_r1_c3_low_1 spare_r1_c3_xor2/A
disconnect_pin spare_r1_c3_low_1 spare_r1_c3_xor2/B
connect_pin    {bb_read_data[20]}     spare_r1_c3_xor2/A
connect_pin    u_packet_ctrl/net11878 spare_r1_c3_xor2/B

# ------------------------------------------------------------------------------
# Spare to spare
# ------------------------------------------------------------------------------

make_net       eco_dummy_nand
connect_pin    eco_dummy_nand spare_r0_c3_nand2/Y
disconnect_pin spare_r0_c3_low_2 spare_r0_c3_buf2/A
connect_pin    eco_dummy_nand spare_r0_c3_buf2/A

# ------------------------------------------------------------------------------
# Load moved to a spare buffer
# ------------------------------------------------------------------------------

make_net       eco_dummy_load
connect_pin    eco_dummy_load spare_r0_c3_buf2/X
disconnect_pin u_packet_ctrl/_0255_ u_packet_ctrl/_0715_/C
connect_pin    eco_dummy_load u_packet_ctrl/_0715_/C
