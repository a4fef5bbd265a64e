# ==============================================================================
# long_patch.tcl
# Spare taps on distant nets, for the antenna repair
# ==============================================================================

# Both nets lie about 700 um east of the spare, on Metal2 and Metal3, so
# that each branch runs long on the ECO's layers before it meets a driver
disconnect_pin spare_r0_c3_low_0 spare_r0_c3_and2/A
disconnect_pin spare_r0_c3_low_0 spare_r0_c3_and2/B
connect_pin    u_combiner/_0004_ spare_r0_c3_and2/A
connect_pin    u_combiner/_0002_ spare_r0_c3_and2/B
