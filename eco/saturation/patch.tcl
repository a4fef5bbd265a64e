# ==============================================================================
# patch.tcl
# Spare cell connections of the STATUS saturation flag
# ==============================================================================

# Each reconnect moves a pin, most of them spare cell pins, off its net and
# onto the net named. Existing nets carry their names from the release 1.2
# database, and each tapped net's driver is checked before any pin moves.

# ------------------------------------------------------------------------------
# New nets
# ------------------------------------------------------------------------------

make_net u_agc/saturation_event_n
make_net {u_packet_ctrl/status_write_n[4]}
make_net {u_packet_ctrl/status_keep_n[4]}
make_net {u_packet_ctrl/status_next[4]}
make_net {status_events[4]}
make_net {u_packet_ctrl/status_read[4]}
make_net {u_packet_ctrl/register_word[4]}
make_net u_axi/irq_enable_write
make_net {u_axi/irq_enable_next[4]}
make_net {u_axi/irq_enable[4]}
make_net {u_axi/irq_enable_read[4]}
make_net {u_axi/register_word[4]}
make_net {u_axi/irq_pending_n[4]}
make_net u_axi/irq_next

# ------------------------------------------------------------------------------
# Tapped nets and their drivers in release 1.2
# ------------------------------------------------------------------------------

# window_end and the saturated comparison, inverted
check_driver u_agc/_0168_ u_agc/_1806_/Y
# register write of STATUS, inverted
check_driver u_packet_ctrl/_0290_ u_packet_ctrl/_0749_/Y
# STATUS hit of the register read
check_driver u_packet_ctrl/_0289_ u_packet_ctrl/_0748_/Y
# write data bit 4 after its clk_bb hold delay
check_driver net11650 hold11653/X
# register read word bit 4 of FINGER_FLAGS and AGC_GAIN
check_driver u_packet_ctrl/_0634_ u_packet_ctrl/_1156_/Y
# register write of IRQ_ENABLE
check_driver u_axi/_0786_ u_axi/_1344_/Y
# byte strobe 0 after its hold delay, ahead of its fanout buffer, which
# already drives the eight loads that Liberty allows
check_driver net11680 hold11683/X
# write data bit 4
check_driver {bb_write_data[4]} {u_axi/bb_write_data[4]$_DFFE_PN0P_/Q}
# IRQ_ENABLE word of the local read, inverted
check_driver u_axi/_0784_ u_axi/_1342_/Y
# local read word bit 4 of CODE12, CODE6 and AGC_THRESHOLD
check_driver u_axi/_0461_ u_axi/_0953_/Y
# next state of cfg_irq from STATUS[3:0]
check_driver u_axi/_0000_ u_axi/_0820_/Y

# ------------------------------------------------------------------------------
# STATUS[4]
# ------------------------------------------------------------------------------

# The set term crosses from the AGC at the west end of the strip to the
# packet controller, so a spare buf_8 beside the AGC drives the long wire.
reconnect spare_r1_c0_buf8/A     u_agc/_0168_
reconnect spare_r1_c0_buf8/X     u_agc/saturation_event_n

reconnect spare_r0_c3_inv/A      net11650
reconnect spare_r0_c3_inv/Y      {u_packet_ctrl/status_write_n[4]}

reconnect spare_r0_c3_o21ai/A1   u_packet_ctrl/_0290_
reconnect spare_r0_c3_o21ai/A2   {u_packet_ctrl/status_write_n[4]}
reconnect spare_r0_c3_o21ai/B1   {status_events[4]}
reconnect spare_r0_c3_o21ai/Y    {u_packet_ctrl/status_keep_n[4]}

reconnect spare_r0_c3_nand2/A    u_agc/saturation_event_n
reconnect spare_r0_c3_nand2/B    {u_packet_ctrl/status_keep_n[4]}
reconnect spare_r0_c3_nand2/Y    {u_packet_ctrl/status_next[4]}

reconnect spare_r0_c3_flop/D       {u_packet_ctrl/status_next[4]}
reconnect spare_r0_c3_flop/Q       {status_events[4]}
reconnect spare_r0_c3_flop/CLK     clknet_4_2__leaf_clk_bb_free1
reconnect spare_r0_c3_flop/RESET_B u_packet_ctrl/net8150
reconnect spare_r0_c3_flop/SCE     net11235

# Read word at 0x008
reconnect spare_r0_c3_and2/A     u_packet_ctrl/_0289_
reconnect spare_r0_c3_and2/B     {status_events[4]}
reconnect spare_r0_c3_and2/X     {u_packet_ctrl/status_read[4]}

reconnect spare_r0_c3_or2/A      u_packet_ctrl/_0634_
reconnect spare_r0_c3_or2/B      {u_packet_ctrl/status_read[4]}
reconnect spare_r0_c3_or2/X      {u_packet_ctrl/register_word[4]}
reconnect u_packet_ctrl/_1160_/A1 {u_packet_ctrl/register_word[4]}

# ------------------------------------------------------------------------------
# IRQ_ENABLE[4]
# ------------------------------------------------------------------------------

reconnect spare_r1_c3_and2/A     u_axi/_0786_
reconnect spare_r1_c3_and2/B     net11680
reconnect spare_r1_c3_and2/X     u_axi/irq_enable_write

reconnect spare_r1_c3_mux2/A0    {u_axi/irq_enable[4]}
reconnect spare_r1_c3_mux2/A1    {bb_write_data[4]}
reconnect spare_r1_c3_mux2/S     u_axi/irq_enable_write
reconnect spare_r1_c3_mux2/X     {u_axi/irq_enable_next[4]}

reconnect spare_r1_c3_flop/D       {u_axi/irq_enable_next[4]}
reconnect spare_r1_c3_flop/Q       {u_axi/irq_enable[4]}
reconnect spare_r1_c3_flop/CLK     clknet_5_17__leaf_clk_cfg_root
reconnect spare_r1_c3_flop/RESET_B u_axi/net8111
reconnect spare_r1_c3_flop/SCE     net11282

# Read word at 0x00C
reconnect spare_r1_c3_or2/A      u_axi/_0461_
reconnect spare_r1_c3_or2/B      {u_axi/irq_enable[4]}
reconnect spare_r1_c3_or2/X      {u_axi/irq_enable_read[4]}

reconnect spare_r0_c3_mux2/A0    {u_axi/irq_enable_read[4]}
reconnect spare_r0_c3_mux2/A1    u_axi/_0461_
reconnect spare_r0_c3_mux2/S     u_axi/_0784_
reconnect spare_r0_c3_mux2/X     {u_axi/register_word[4]}
reconnect u_axi/_0954_/A         {u_axi/register_word[4]}

# ------------------------------------------------------------------------------
# cfg_irq
# ------------------------------------------------------------------------------

reconnect spare_r1_c3_a21oi/A1   {status_events[4]}
reconnect spare_r1_c3_a21oi/A2   {u_axi/irq_enable[4]}
reconnect spare_r1_c3_a21oi/B1   u_axi/_0000_
reconnect spare_r1_c3_a21oi/Y    {u_axi/irq_pending_n[4]}

# The cluster's inverter lies under the clock trunk's Metal2, so a spare
# xor2 with one input tied high serves in its place
reconnect spare_r1_c3_xor2/A     {u_axi/irq_pending_n[4]}
reconnect spare_r1_c3_xor2/B     spare_r1_c3_high_0
reconnect spare_r1_c3_xor2/X     u_axi/irq_next
reconnect {u_axi/cfg_irq$_DFF_PN0_/D} u_axi/irq_next

# ------------------------------------------------------------------------------
# Released nets
# ------------------------------------------------------------------------------

# Three nets of the profile unit pass on Metal2 over the outputs of
# spare_r0_c3_flop, o21ai, mux2 and or2, and the tie net of a capture
# memory over that of spare_r1_c0_buf8. They are routed again on Metal2 and
# Metal3 with the patch's own nets.
release u_profile/_0442_
release u_profile/_0473_
release u_profile/_0474_
release net442

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Each new flop joins the chain between two neighbours of its own clock
# tree, so that the shift order of the clock domains stays as it was
reconnect spare_r0_c3_flop/SCD   {u_packet_ctrl/drain_count[4]}
reconnect {u_packet_ctrl/drain_count[5]$_DFFE_PN0P_/SCD} {status_events[4]}

reconnect spare_r1_c3_flop/SCD   net1907
reconnect {u_axi/s_axi_rdata[19]$_DFFE_PN0P_/SCD} {u_axi/irq_enable[4]}
