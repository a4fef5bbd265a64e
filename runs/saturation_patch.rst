.. ============================================================================
.. saturation_patch.rst
.. Spare cell patch of the STATUS saturation flag
.. ============================================================================

===================================
STATUS saturation flag, spare patch
===================================

.. sectnum::

Change and resynthesis
======================

Release 1.3 adds STATUS[4] (saturation, W1C, clk_bb) and IRQ_ENABLE[4]
(clk_cfg), and lets cfg_irq follow STATUS[4:0] (interface specification,
sections Gain control and Registers). The RTL change is the patch
eco/saturation/rtl.patch over the release 1.2 RTL. It adds the output
saturation_event of rake_agc, one bit of status_events in
rake_packet_ctrl and one bit of irq_enable in rake_axi.

``make saturation-synth`` synthesised the patched RTL with the top's own
synthesis settings, as flow variant saturation_synth (commit d70b9d5). The
netlist that it wrote has two registers more than release 1.2's top,
``u_packet_ctrl.status_events[4]`` and ``u_axi.irq_enable[4]``. Its other
registers and every output are the release's own: sign-off's equivalence
check, run on release 1.2's routed top with the patch below applied and no
routing, proved 1,633 of 1,633 next states, 72 of 72 outputs and 1,300 of
1,300 macro inputs equal to the resynthesised netlist. Its RTL check proved
the same netlist against the patched RTL, with 28 of 6,288 compare points
resting on random cycles, against 29 of 6,282 in release 1.2.

The check was seen to fail once on a wrong patch, in which the IRQ_ENABLE[4]
flop took its own output in place of the write data. It then named the one
differing register, ``u_axi.irq_enable[4]``.

Tapped nets
===========

The patch taps the release 1.2 nets below. Each is found by its name in
the release 1.2 database, and the ECO stage stops if its driver is not the
one given here.

===========================  ===========================  ==============================================
Net                          Driver                       Function in release 1.2
===========================  ===========================  ==============================================
u_agc/_0168_                 u_agc/_1806_ (inv_1)         end of a window whose saturated count exceeds
                                                          AGC_THRESHOLD.saturated, inverted
u_packet_ctrl/_0290_         u_packet_ctrl/_0749_         register write of STATUS, inverted
u_packet_ctrl/_0289_         u_packet_ctrl/_0748_         STATUS hit of the clk_bb register read
net11650                     hold11653 (dlygate4sd3_1)    write data bit 4 behind its clk_bb hold delay
u_packet_ctrl/_0634_         u_packet_ctrl/_1156_         read word bit 4 of FINGER_FLAGS and AGC_GAIN
u_axi/_0786_                 u_axi/_1344_                 register write of IRQ_ENABLE
net11680                     hold11683 (dlygate4sd3_1)    byte strobe 0 behind its hold delay
bb_write_data[4]             u_axi/bb_write_data[4] flop  write data bit 4
u_axi/_0784_                 u_axi/_1342_                 local read of IRQ_ENABLE, inverted
u_axi/_0461_                 u_axi/_0953_                 local read word bit 4 of CODE12, CODE6 and
                                                          AGC_THRESHOLD
u_axi/_0000_                 u_axi/_0820_                 next state of cfg_irq from STATUS[3:0]
===========================  ===========================  ==============================================

Three existing pins leave their nets. u_packet_ctrl/_1160_ A1 moves from
_0634_ to the new read word bit of STATUS, u_axi/_0954_ A from _0461_ to the
new local read word bit, and the D pin of ``u_axi/cfg_irq`` from _0000_ to
the new next state. The clock, reset and scan enable pins of the two new
flops join existing nets, and two scan data pins move, as section Scan
gives.

Two first choices were dropped because a tapped net would have passed the
fanout of 8 that Liberty allows. The strobe after its fanout buffer
(net11098) already drives eight pins, so the patch taps the hold delay ahead
of that buffer. The IRQ_ENABLE read select was first built from its two
parts, one of which (u_axi/_0405_) drives eight pins, so the read now takes
a spare mux2 on the inverted select, which drives one.

Cells
=====

The patch uses 14 of the top's 168 spare cells: 2 flops and 12 gates, in
three clusters. The estimated wire of a cell is the sum, over its pins, of
the distance to the nearest other pin of the same net, on the placed
release 1.2 database.

================================  =====================  ==================  ==============  ============
Function                          Spare                  Master              Place (um)      Wire (um)
================================  =====================  ==================  ==============  ============
set term across the strip         spare_r1_c0_buf8       sg13g2_buf_8        282.7, 1432.6   1,930
write data bit 4, inverted        spare_r0_c3_inv        sg13g2_inv_1        1879.2, 1262.5  248
STATUS[4] kept, inverted          spare_r0_c3_o21ai      sg13g2_o21ai_1      1888.8, 1270.1  162
STATUS[4] next state              spare_r0_c3_nand2      sg13g2_nand2_1      1881.1, 1270.1  1,792
STATUS[4] register                spare_r0_c3_flop       sg13g2_sdfrbpq_1    1873.4, 1255.0  124
STATUS[4] read term               spare_r0_c3_and2       sg13g2_and2_1       1883.0, 1262.5  150
STATUS read word bit 4            spare_r0_c3_or2        sg13g2_or2_1        1885.0, 1270.1  293
IRQ_ENABLE write with strobe 0    spare_r1_c3_and2       sg13g2_and2_1       1873.9, 1478.0  438
IRQ_ENABLE[4] next state          spare_r1_c3_mux2       sg13g2_mux2_1       1880.6, 1485.5  171
IRQ_ENABLE[4] register            spare_r1_c3_flop       sg13g2_sdfrbpq_1    1873.4, 1493.1  271
IRQ_ENABLE word bit 4             spare_r1_c3_or2        sg13g2_or2_1        1874.9, 1470.4  359
local read word bit 4             spare_r0_c3_mux2       sg13g2_mux2_1       1873.4, 1262.5  823
STATUS[4] and IRQ_ENABLE[4]       spare_r1_c3_a21oi      sg13g2_a21oi_1      1877.8, 1470.4  379
cfg_irq next state                spare_r1_c3_xor2       sg13g2_xor2_1       1873.4, 1481.8  115
================================  =====================  ==================  ==============  ============

The AGC sits at the west end of the strip and the STATUS register at the
middle, beside the packet controller, so the set term runs about 1.76 mm.
A spare buf_8 beside the AGC drives it, since the inverter that the patch
taps is an sg13g2_inv_1. The next state of cfg_irq is inverted by a spare
xor2 with one input on the cluster's tie-high net, since the cluster's own
inverter lies under the Metal2 of the clock trunk (section Routing).

The patch changes the pins of 44 nets: 14 new nets, 19 existing nets that
gain or lose a pin, and the 11 tie nets of the three clusters, which lose
the inputs that the patch takes. The spares left are 154, by type and
cluster below.

==========  ========================================================================
Clusters    Spares left
==========  ========================================================================
r0_c3       a21oi, buf2, buf8, nor2, xor2
r1_c3       buf2, buf8, inv, nand2, nor2, o21ai
r1_c0       every type but buf8
the other   every type, one each of nand2, nor2, and2, or2, xor2, a21oi, o21ai,
eleven      mux2, inv, buf2, buf8 and flop
==========  ========================================================================

Clocks, resets and scan
=======================

Each flop's clock pin joins a leaf of its own clock beside it. The leaves
below drove five clock pins each, so the sixth stays within the fanout of 8.

=================  =================================  =========================  ========================
Flop               Clock leaf                         Reset net                  Scan enable net
=================  =================================  =========================  ========================
STATUS[4]          clknet_4_2__leaf_clk_bb_free1      u_packet_ctrl/net8150      net11235
IRQ_ENABLE[4]      clknet_5_17__leaf_clk_cfg_root     u_axi/net8111              net11282
=================  =================================  =========================  ========================

STATUS[4] sits on the ungated branch of clk_bb with STATUS[3:0], so it
catches an event between packets with every region closed. clk_cfg has no
gate. The reset nets are branches of the synchronized resets of their
domains (reset_bb_n and reset_cfg_n).

Each flop joins the chain that passes nearest, between two flops of its
own clock tree, so that no chain changes clock domain at the new flop.
STATUS[4] goes between ``u_packet_ctrl/drain_count[4]`` and
``drain_count[5]``, and IRQ_ENABLE[4] between ``u_axi/s_axi_rdata[23]`` and
``s_axi_rdata[19]``. No flop is left off the chains.

Routing
=======

The changed nets are routed on Metal2 and Metal3 in a session in which
every other net is held as special wiring (runs record "Spare reconnection
routed on the release 1.2 top"). Six outputs of the chosen spares lie
under the Metal2 of nets that the patch leaves alone. The first held route
ended with 10 shorts at five of them, which the router could not mend, and
the next with one at the sixth.

.. code-block:: text

   violation type: Short
     srcs: net:u_profile/_0442_ net:status_events\[4\]
     bbox = (1889.6600, 1256.4950) - (1889.8600, 1256.7850) on Layer Metal2
   violation type: Short
     srcs: net:clk_bb_trunk_root net:u_axi/irq_next
   [ERROR FLW-1126] 10 routing violations remain on Metal2 to Metal3.

A scan of every spare output against the release's Metal2 found the
covering nets. The clock trunk covers the inverter of cluster r1_c3, so the
patch takes that cluster's xor2 with one input tied high instead. The three
profile nets over the outputs of the flop, o21ai, mux2 and or2 of cluster
r0_c3, and the tie net of a capture memory over the output of the buf_8 of
cluster r1_c0, are released: the patch names them, and they are routed
again on Metal2 and Metal3 with its own nets. They use no other layer in
release 1.2, so no further mask changes. The route then converged to no
violation.
