.. ============================================================================
.. integration.rst
.. Integration datasheet of the Faial-RAKE block
.. ============================================================================

====================================
Faial-RAKE integration datasheet
====================================

.. sectnum::

Faial-RAKE is a hard block for the chip, the top level ``faial_rake`` with
four copies of the partition ``rake_cluster``, in IHP SG13G2. This document
gives what the chip needs to place, supply, clock, reset and test it. Port
functions, cycles and registers are given in the Faial-RAKE interface
specification, and the structure behind them in the Faial-RAKE
specification.

The figures come from the runs below, which the text names by their short
names.

=====================  ========================================================
Short name             Run
=====================  ========================================================
database of record     routed top after its second timing ECO round, built by
                       the release run of release 1.5 (runs record "Release
                       1.5 rebuild"),
                       build/faial_rake/results/ihp-sg13g2/faial_rake/eco
top sign-off           ``signoff run signoff/faial_rake.toml`` of ``make
                       signoff`` on the database of record, folder
                       build/signoff/faial_rake, SIGNOFF PASS, its IR check fed
                       at the points of ``make power-sources``
partition sign-off     ``signoff run signoff/rake_cluster.toml`` of the same
                       ``make signoff``, folder build/signoff/rake_cluster,
                       SIGNOFF PASS, its IR check fed at the same points
pin tables             scripts/pin_table.py on the database of record
floorplan report       2_floorplan_size.rpt of the top flow that built the
                       database of record
trunk report           the clock tree stage's log of the same flow, with
                       placement parasitics
trunk arrivals         ``make clock-trunk-arrivals`` of the same ``make
                       signoff``, flat with sign-off's parasitics
scan-shift run         ``make scan-shift`` of the same ``make signoff``, on
                       the routed netlists of both levels
density run            ``make density``, the drc check with the kit's density
                       deck on the routed GDS, folders
                       build/signoff/density_faial_rake and
                       build/signoff/density_rake_cluster, on a copy of the
                       release run's databases and partition sign-off
boundary check         ``make boundary-timing`` of the same ``make signoff``
summed drop            ``make ir-sum`` of the same ``make signoff``
=====================  ========================================================

Outline
=======

Die and partitions
------------------

The die measures 3,764.64 x 1,591.38 um, an area of 5,990,973 um2 against
the outline goal of 6,051,000 um2 in the top's sign-off limits. The core
measures 3,744.48 x 1,568.70 um and lies 10.08 um inside the west and east
die edges and 11.34 um inside the south and north edges (top sign-off). The
four partitions stand in a row on the south edge of the core, 30.24 um
apart, and the strip of 423.36 um above them holds the top's logic and its
five memories (floorplan report).

Macros and pins
---------------

The macros, the signal pins by edge and the supply pins follow, as the pin
tables give them. Each row of a pin table is one bus or one single pin.

.. Start of the tables that scripts/pin_table.py generates, run as
   openroad -python -no_splash -threads 1 -exit scripts/pin_table.py --odb build/faial_rake/results/ihp-sg13g2/faial_rake/eco/6_final.odb --update doc/integration.rst

The block holds 9 macros, with lower-left corners measured from the south-west
die corner.

==================================  ===============================  ======  ==================  =================
Instance                            Master                           Orient  Lower left (um)     Size (um)
==================================  ===============================  ======  ==================  =================
u_cluster0                          rake_cluster                     R0      10.08, 11.34        913.44 x 1,145.34
u_cluster1                          rake_cluster                     R0      953.76, 11.34       913.44 x 1,145.34
u_cluster2                          rake_cluster                     R0      1,897.44, 11.34     913.44 x 1,145.34
u_cluster3                          rake_cluster                     R0      2,841.12, 11.34     913.44 x 1,145.34
u_profile/u_profile_table/u_macro   RM_IHPSG13_1P_512x32_c2_bm_bist  R0      2,082.66, 1,388.70  416.64 x 191.34
u_capture/g_bank[0].u_sram/u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  R0      10.50, 1,461.26     416.64 x 118.78
u_capture/g_bank[1].u_sram/u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  R0      446.82, 1,461.26    416.64 x 118.78
u_capture/g_bank[2].u_sram/u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist  R0      883.62, 1,461.26    416.64 x 118.78
u_profile/u_tap_table/u_macro       RM_IHPSG13_1P_256x32_c2_bm_bist  R0      2,518.98, 1,461.26  416.64 x 118.78
==================================  ===============================  ======  ==================  =================

The north edge holds 140 pins, each 0.20 um wide and 0.72 um deep, 0.96 um
apart at the closest. Positions are in x from the west die edge, and a bus's
range runs from bit 0 to its highest bit.

==================  ===  ======  ====================
Pin                 Dir  Layer   Position (um)
==================  ===  ======  ====================
rst_bb_n            in   Metal4  1,738.08
rst_cfg_n           in   Metal4  1,739.04
scan_en             in   Metal4  1,740.00
scan_in[11:0]       in   Metal4  1,740.96 to 1,751.52
scan_out[11:0]      out  Metal4  1,752.48 to 1,763.04
test_mode           in   Metal4  1,764.00
clk_bb              in   Metal4  1,879.20
clk_cfg             in   Metal4  1,880.16
scan_clk            in   Metal4  1,881.12
cfg_irq             out  Metal4  1,958.88
s_axi_araddr[12:0]  in   Metal4  1,959.84 to 1,971.36
s_axi_arready       out  Metal4  1,972.32
s_axi_arvalid       in   Metal4  1,973.28
s_axi_awaddr[12:0]  in   Metal4  1,974.24 to 1,985.76
s_axi_awready       out  Metal4  1,986.72
s_axi_awvalid       in   Metal4  1,987.68
s_axi_bready        in   Metal4  1,988.64
s_axi_bresp[1:0]    out  Metal4  1,989.60 to 1,990.56
s_axi_bvalid        out  Metal4  1,991.52
s_axi_rdata[31:0]   out  Metal4  1,992.48 to 2,022.24
s_axi_rready        in   Metal4  2,023.20
s_axi_rresp[1:0]    out  Metal4  2,024.16 to 2,025.12
s_axi_rvalid        out  Metal4  2,026.08
s_axi_wdata[31:0]   in   Metal4  2,027.04 to 2,056.80
s_axi_wready        out  Metal4  2,057.76
s_axi_wstrb[3:0]    in   Metal4  2,058.72 to 2,061.60
s_axi_wvalid        in   Metal4  2,062.56
==================  ===  ======  ====================

The east edge holds 24 pins, each 0.20 um wide and 0.72 um deep, 0.84 um apart
at the closest. Positions are in y from the south die edge, and a bus's range
runs from bit 0 to its highest bit.

================  ===  ======  ====================
Pin               Dir  Layer   Position (um)
================  ===  ======  ====================
fec_bit[1:0]      out  Metal3  1,345.26 to 1,346.10
fec_soft[11:0]    out  Metal3  1,346.94 to 1,356.18
fec_valid[1:0]    out  Metal3  1,357.02 to 1,357.86
mac_link_id[4:0]  in   Metal3  1,358.70 to 1,362.06
mac_rate          in   Metal3  1,362.90
mac_start         in   Metal3  1,363.74
mac_stop          in   Metal3  1,364.58
================  ===  ======  ====================

The south edge holds no signal pin.

The west edge holds 102 pins, each 0.20 um wide and 0.72 um deep, 0.84 um
apart at the closest. Positions are in y from the south die edge, and a bus's
range runs from bit 0 to its highest bit.

================  ===  ======  ====================
Pin               Dir  Layer   Position (um)
================  ===  ======  ====================
adc_gain[5:0]     out  Metal3  1,283.10 to 1,287.30
adc_sample[95:0]  in   Metal3  1,288.14 to 1,367.94
================  ===  ======  ====================

The supply pins follow, with centres and extents measured from the south-west
die corner.

===  =========  ==========  ======  ==========  ==========  ===================  ===================
Net  Layer      Direction   Straps  Width (um)  Pitch (um)  Centres (um)         Extent (um)
===  =========  ==========  ======  ==========  ==========  ===================  ===================
VDD  TopMetal2  horizontal  26      10.00       60.00       y 61.34 to 1,561.34  x 10.08 to 3,754.56
VSS  TopMetal2  horizontal  26      10.00       60.00       y 31.34 to 1,531.34  x 10.08 to 3,754.56
===  =========  ==========  ======  ==========  ==========  ===================  ===================

.. End of the tables that scripts/pin_table.py generates

Supplies
--------

VDD and VSS enter the block only on TopMetal2. Their straps run east to west
across the whole core, alternating between the nets, and end at the core
edge on both sides. Below them the top's grid steps down through TopMetal1
straps over the strip to the Metal1 rails, and the partitions' own
TopMetal1 supply pins meet the TopMetal2 straps through vias alone.

TopMetal2 is the top layer of the SG13G2 stack, so no chip layer passes above
the block to reach the straps. The chip's grid joins each strap at its west
and east ends, by continuing it on TopMetal2 at the same centre and width
across the margin between the core edge and the die edge. A chip strap of
more than 5 um width keeps 5 um to any parallel TopMetal2 line (rule
TM2.bR), as the block's straps do.

Routing over the block
----------------------

The block uses every routing layer over its whole die. Signals run on Metal2
to Metal5 at both levels (wire lengths by layer, top and partition
sign-off). The supplies use the Metal1 rails, Metal5 and TopMetal1 in the
partitions' and memories' grids, TopMetal1 straps over the strip and the
TopMetal2 straps over everything. With TopMetal2 as the stack's top layer,
no layer is left free above the block, and the chip routes nothing over it.

Keep-outs
---------

The chip treats the whole die of the block as a placement and routing
blockage on every layer. The block's cells and memories lie inside its core,
and the block sets no halo of its own. The chip sets its halo from its access
to the pins.

Each signal pin is a small rectangle that touches the die edge, on Metal4 on
the north edge and on Metal3 on the west and east edges. Both run at right
angles to their edge, in the preferred direction of the layer, and stand on
every second track. The chip reaches each pin from outside the die on the
pin's own layer without a turn, and keeps the approach to each pin group
free of its own blockages on that layer.

Clock plan
==========

Clock pins and trunks
---------------------

The three clock pins sit together at the middle of the north edge. Each
tree's root is a ``rake_clock_mux``, a two-input mux that test_mode drives.
clk_bb enters the functional input of ``u_clock/u_bb_mux`` and clk_cfg that
of ``u_clock/u_cfg_mux``, while scan_clk enters the scan input of both. In
the shift mode and the capture cycle scan_clk therefore takes both trunks.

clk_bb runs as a planned trunk. Below its mux a sg13g2_buf_16 root buffer
drives the drop to the south boundary of the strip, where two centre buffers
drive the west and east halves of an H-tree. Each half passes a middle
repeater to two leaf buffers, one above each partition, and each leaf drives
its partition's regional gate, whose output is the partition's clk_bb pin.
The capture, tables and detect gates hang on leaves 1, 2 and 3, and the top's
ungated registers form one group a leaf, each behind a sg13g2_buf_8. The
trees below the leaves are padded with sg13g2_buf_4 stages to the
partitions' mean register arrival, which was 2.904 ns at the slow corner
(trunk report).

clk_cfg has its own tree below its mux, padded in the same way to the mean
arrival of the top's clk_bb registers.

Arrivals along the trunks
-------------------------

The tables give the arrival at each point of the trunk on the routed top, in
ns from the edge at the clock pin (trunk arrivals). The slow corner is given
late and the fast corner early, both with the 5% derates, and the typical
corner both ways. A range runs over the copies or groups. The functional
mode's arrivals of clk_bb follow.

==============================  ==============  ==============  ==============  ==============
Point                           Slow late       Typ late        Typ early       Fast early
==============================  ==============  ==============  ==============  ==============
clk_bb scan mux output          0.215           0.135           0.122           0.081
trunk root buffer               0.371           0.229           0.204           0.134
H-tree centre buffers           0.534 to 0.536  0.334 to 0.335  0.299 to 0.300  0.201
middle repeaters                0.734 to 0.739  0.467 to 0.474  0.419 to 0.425  0.286 to 0.291
leaf buffers                    0.925 to 0.958  0.598 to 0.626  0.538 to 0.563  0.372 to 0.392
partition clock pins            1.404 to 1.567  0.922 to 1.055  0.825 to 0.945  0.573 to 0.666
partition registers, mean       2.759 to 2.923  1.795 to 1.928  1.621 to 1.741  1.130 to 1.224
capture region registers, mean  2.767           1.764           1.593           1.091
detect region registers, mean   2.802           1.814           1.638           1.133
tables region registers, mean   2.756           1.810           1.634           1.143
ungated groups, mean            2.756 to 2.940  1.765 to 1.862  1.593 to 1.681  1.099 to 1.171
clk_cfg registers, mean         2.882           1.788           1.613           1.085
==============================  ==============  ==============  ==============  ==============

In the shift mode scan_clk enters both muxes and takes the same trunk. Its
arrivals follow.

==============================  ==============  ==============  ==============  ==============
Point                           Slow late       Typ late        Typ early       Fast early
==============================  ==============  ==============  ==============  ==============
clk_bb scan mux output          0.616           0.365           0.331           0.207
trunk root buffer               0.772           0.459           0.412           0.259
H-tree centre buffers           0.935 to 0.937  0.564 to 0.565  0.507 to 0.508  0.326 to 0.327
middle repeaters                1.134 to 1.140  0.697 to 0.704  0.627 to 0.633  0.412 to 0.416
leaf buffers                    1.326 to 1.359  0.828 to 0.856  0.746 to 0.771  0.498 to 0.517
partition clock pins            1.805 to 1.968  1.152 to 1.285  1.033 to 1.153  0.698 to 0.792
partition registers, mean       3.160 to 3.324  2.025 to 2.158  1.829 to 1.949  1.256 to 1.349
capture region registers, mean  3.168           1.994           1.801           1.217
detect region registers, mean   3.203           2.044           1.846           1.258
tables region registers, mean   3.157           2.039           1.842           1.269
ungated groups, mean            3.157 to 3.341  1.995 to 2.092  1.801 to 1.889  1.224 to 1.297
clk_cfg registers, mean         3.189           1.964           1.772           1.187
==============================  ==============  ==============  ==============  ==============

Insertion delay for the neighbours
----------------------------------

The port budgets of the interface specification (section Top-level ports)
are referred to the mean clock arrival at the block's registers. The chip's
tree therefore clocks each neighbouring flop at that mean, counted from the
same edge at the block's clock pin. The means follow, midway between early
and late arrival over the top's own registers (top sign-off, clock arrival
figures). The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C).

=========  =====  ==============================  =========  =========  =========
Clock      Mode   Neighbours                      Slow (ns)  Typ (ns)   Fast (ns)
=========  =====  ==============================  =========  =========  =========
clk_bb     func   ADC retimer, MAC, FEC decoder   2.650      1.716      1.189
clk_cfg    func   AXI master                      2.740      1.701      1.144
scan_clk   shift  tester                          3.032      1.928      1.314
=========  =====  ==============================  =========  =========  =========

A neighbour clocked later than the mean spends the difference from the setup
budget of the block's inputs and from the hold margin at its own inputs. One
clocked earlier spends it from the setup budget of the block's outputs and
from the hold margin at the block's inputs, whose minimum budget is 0 ns. The
block's own port registers lie within 0.097 ns of the clk_bb mean, 0.017 ns of
the clk_cfg mean and 0.097 ns of the scan_clk mean at the slow corner, which
sign-off has already counted (top sign-off, clock check).

In the functional mode the scan ports stay timed against clk_bb with 2.5 ns
outside the block in each direction (functional-mode constraints). The chip
holds scan_in still in that mode or drives it within that budget.

Edge alignment of clk_bb and clk_cfg
------------------------------------

The functional-mode constraints create clk_bb with a period of 8.333 ns and
clk_cfg with 16.666 ns at their pins, both rising at time 0. They set no
clock groups, and the top sign-off declares the two clocks related. The block
thus assumes that both come from one source and that each rising edge of
clk_cfg coincides at its pin with every second rising edge of clk_bb.

Paths between the domains are timed as synchronous paths of one clk_bb
period, with the constraints' clock uncertainty of 0.25 ns for setup and
0.05 ns for hold. An offset between the edges at the two pins adds to every
such path and was not allowed for. The chip delivers the two edges aligned
at the pins, and counts any offset against that uncertainty.

scan_clk is unrelated to both. In the shift mode clk_bb and clk_cfg reach
only the unselected inputs of the root muxes.

Resets
======

Each domain has its own active-low, asynchronous reset pin, rst_bb_n for
clk_bb and rst_cfg_n for clk_cfg, and the block synchronizes each one on its
domain's clock. The sequence and the minimum lengths are given in the
interface specification, section Resets. In short, the domain's clock runs
while its pin is low, the domain quiesces at the third rising edge with the
pin sampled low and resets its registers at the fifth, and its reset ends at
the fifth rising edge with the pin sampled high. The minimum is 4 cycles of
the domain's own clock, 33.3 ns for rst_bb_n and 66.7 ns for rst_cfg_n.

At power-up both pins must be asserted, and rst_cfg_n must be low for at
least its minimum length before rst_bb_n rises. After that the chip may
assert and release either pin at any time, in any order, and needs no
timing relation between a pin and its clock. rst_cfg_n is the register
port's ARESETn, so the AXI master must be reset with it. Inside the block each pin is
bounded to its synchronizer by one period of its clock in the functional mode
and by one scan_clk period in the shift mode, with no hold check
(functional-mode and shift-mode constraints).

The table gives what each reset alone does at the ports.

=========  =================================================================
Reset      Effect at the ports
=========  =================================================================
rst_bb_n   A packet in progress ends with no further decision, and fec_valid
           is 0 from the fifth edge with the pin sampled low. adc_gain
           returns to its reset value. mac_* inputs are ignored until the
           reset ends. An AXI access to a table, the capture buffer or a
           clk_bb register is answered with SLVERR and has no effect. The
           tables, the capture buffer and the clk_cfg registers keep their
           contents.
rst_cfg_n  The AXI port returns to idle with no response to an access in
           progress, and awready, wready and arready are 0 from the third
           edge with the pin sampled low until the reset ends. cfg_irq
           falls. A packet in progress continues with the settings that it
           read at its start.
=========  =================================================================

After power-up, an AXI master that starts before the clk_bb reset has ended
sees SLVERR on every clk_bb resource until it does.

Test
====

Modes
-----

Two pins set the mode. The table gives the settings and what they do.

=========  =========  =======  ==========================  =====================  ========================
Mode       test_mode  scan_en  Clock at every register     Clock gates            Reset synchronizers
=========  =========  =======  ==========================  =====================  ========================
func       0          0        clk_bb or clk_cfg           follow their enables   in use
shift      1          1        scan_clk                    open                   bypassed by the pins
capture    1          0        scan_clk                    open                   bypassed by the pins
=========  =========  =======  ==========================  =====================  ========================

Each root mux is a plain two-input mux, so test_mode changes only while the
clocks at both of its inputs are low or stopped.

The shift clock is scan_clk with a period of 40 ns. In the shift mode every
input other than the clocks and resets, and every output, has a budget of
16 ns on scan_clk (shift-mode constraints). The tester holds rst_bb_n and rst_cfg_n high throughout the shift.

Scan chains
-----------

The block has twelve chains, which shift in parallel. The table gives each
chain's ports, its number of flops, and the units that it passes in order
from scan_in, each with its count (scan-shift run). A unit is listed where
the chain first enters it. Chains 4 to 11 pass
only through their partition, and the two chains of each partition are alike.

=====  ===========  ============  =====  ==========  ========================================
Chain  Scan in      Scan out      Flops  Level       Units from scan_in, with flops
=====  ===========  ============  =====  ==========  ========================================
0      scan_in[0]   scan_out[0]   407    top         u_sample_in 96, u_profile 133,
                                                     u_axi 166, u_reset_cfg 6, u_reset_bb 6
1      scan_in[1]   scan_out[1]   407    top         u_profile 245, u_packet_ctrl 154,
                                                     u_dfe 8
2      scan_in[2]   scan_out[2]   407    top         u_dfe 407
3      scan_in[3]   scan_out[3]   406    top         u_clock 7, u_agc 54, u_capture 112,
                                                     u_combiner 78, u_dfe 155
4      scan_in[4]   scan_out[4]   700    u_cluster0  u_delay 392, u_window 184, u_cfg 88,
                                                     u_sum 36
5      scan_in[5]   scan_out[5]   699    u_cluster0  g_finger[1] 216, g_finger[2] 216,
                                                     u_cfg 51, g_finger[0] 216
6      scan_in[6]   scan_out[6]   700    u_cluster1  as chain 4
7      scan_in[7]   scan_out[7]   699    u_cluster1  as chain 5
8      scan_in[8]   scan_out[8]   700    u_cluster2  as chain 4
9      scan_in[9]   scan_out[9]   699    u_cluster2  as chain 5
10     scan_in[10]  scan_out[10]  700    u_cluster3  as chain 4
11     scan_in[11]  scan_out[11]  699    u_cluster3  as chain 5
=====  ===========  ============  =====  ==========  ========================================

The chains hold all 7,223 scan flops of the block and no flop without scan.
The units of a chain interleave, since the chains follow placement, and the
chain report of the scan-shift run (chains.rpt) lists every flop by its
position, 0 being the flop behind scan_in. A random stream passed each chain
with a delay of exactly its length.

Capture cycle
-------------

In the capture cycle test_mode stays 1 and scan_en is 0, so every register
of both domains takes its functional input on the scan_clk edge. The
regional and leaf clock gates stay open through their test enables whatever
their enables hold. The reset synchronizers stay bypassed, so a reset pin
taken low resets its domain's registers at once, without the synchronizer's
delay. The interface specification gives the capture cycle in full.

Power
=====

Workload power
--------------

Sign-off measured the power of the workload run ``test=workload`` in the
functional mode at the typical corner. The top's figure counts each
partition as a macro of 48.96 mW, the total of the partition's own run. The
table gives each level's power by part (top and partition sign-off).

=====================  ==============  ================
Part                   faial_rake      rake_cluster
                       (mW)            (mW)
=====================  ==============  ================
clock network          5.94            10.51
sequential             4.58            10.12
combinational          5.85            6.75
macros                 196.16          21.58
total                  212.53          48.96
=====================  ==============  ================

The top's macros are the four partitions and its five memories, which take
0.33 mW together (top sign-off, power instance table). Leakage is below
0.005 mW at each level.

Feed points
-----------

No layer of the stack lies above TopMetal2, so the chip reaches the block's
supply only at its edge. Each level's IR run therefore holds its supply at
fixed feed points and nowhere else. The top is fed at both ends of each
TopMetal2 strap, where the chip's straps join it at the die edge (section
Supplies). Each partition is fed where the top's TopMetal2 straps cross its
TopMetal1 straps and join them through vias.

``make power-sources`` writes the feed points from the databases of record,
and each level's sign-off configuration includes them. The table gives
their number and place at each level.

=============  ====  ======  ==================================================
Level          Net   Points  Place
=============  ====  ======  ==================================================
faial_rake     VDD   52      both ends of the 26 TopMetal2 straps
faial_rake     VSS   52      both ends of the 26 TopMetal2 straps
rake_cluster   VDD   228     the 12 TopMetal1 straps under 19 TopMetal2 straps
rake_cluster   VSS   228     the 12 TopMetal1 straps under 19 TopMetal2 straps
=============  ====  ======  ==================================================

The four partitions stand in one row at the same height, and the top's vias
fall on the same points of each. ``make power-sources-check`` fails when the
committed feed points no longer match the databases.

IR drop
-------

The static IR drop limit of 3% is shared as 1.5% for each level, since the
drops add. The table gives the worst drop of each level and net, with the
feed points held at the ideal supply (top and partition sign-off).

=============  ====  ================  ====================================
Level          Net   Drop              Worst at
=============  ====  ================  ====================================
rake_cluster   VDD   0.140%, 1.68 mV   clkbuf_6_7_0_clk_bb_regs
rake_cluster   VSS   0.216%, 2.59 mV   clkbuf_6_17_0_clk_bb_regs
faial_rake     VDD   0.560%, 6.72 mV   u_cluster1, its supply pins
faial_rake     VSS   0.558%, 6.70 mV   u_cluster2, its supply pins
=============  ====  ================  ====================================

The top's solver joins the supply pins of each partition copy at one node
and draws the copy's current there, so the top's worst drop lies at a copy.

The two levels' drops add at the partition's feed points. ``make ir-sum``
takes the top's worst drop over the feed points of all four copies, along the
TopMetal2 strap and through the via, and adds the partition's own worst
drop. The table gives the sum of each rail against 3% of 1.2 V, 36 mV
(summed drop).

=====  =======================  =============  ===============
Rail   Top at the feed points   Partition      Sum
=====  =======================  =============  ===============
VDD    6.58 mV, u_cluster1      1.68 mV        8.26 mV, 0.69%
VSS    6.53 mV, u_cluster2      2.59 mV        9.12 mV, 0.76%
=====  =======================  =============  ===============

The worst feed points lie in the two middle copies, farthest from the strap
ends.

Supply from the chip
--------------------

The chip's grid delivers VDD at 1.2 V, within the range of the sign-off
corners, to the 26 VDD straps and takes VSS from the 26 VSS straps, joined at
their west and east ends. At the workload the block draws 177 mA, its total
power divided by 1.2 V. A strap end carries at most 14.7 mA, 0.09 of the
DC current density limit of TopMetal2 (top sign-off, ``make
current-density``). The IR runs hold the strap ends at the ideal supply, so
the drop in the chip's grid up to them comes on top of the figures above.

Partition timing views
======================

The top is timed with a Liberty view of the partition at each corner,
written from the routed partition with sign-off's parasitics of that corner.
Three settings keep a view from reading a path across the partition's edge
better than flat timing does.

- Every data input carries its setup value as a table over the pin's own
  transition, from an ideal edge to 0.35 ns in steps of 25 ps, and its hold
  value at an ideal edge. The model is written at each point, and each point
  holds the largest value of itself and its two neighbours, so the top's
  interpolation between points never reads below the partition's own value.
- The setup and hold values include the 5% derates on the partition's own
  cells and wires, which the top does not apply to a check arc. The setup
  share leaves out the derate on the clock arrival of the register that the
  partition's input delays refer to, which moves the port's arrival and not
  the path.
- The views' delay arcs, clock to output, take an early derate of 0.90 at
  the top. A view holds one delay for both checks, and hold from a
  partition output read up to 68 ps better than flat at 0.95.

Each view carries the 0.35 ns as the max_transition of its 132 data input
pins, since the timer takes a transition limit from an SDC on ports and
clocks only. The top's constraints name the value, and the flow writes the
views from it. The chip that reuses the views must hold every partition
input to that limit.

Release 1.1 read every setup value at 0.35 ns. The first cell behind most
partition inputs is a hold delay cell (sg13g2_dlygate4sd3_1), whose delay at
the slow corner grows by about 0.15 ns from the 0.06 ns edge that the top's
nets deliver to 0.35 ns, so its views read up to 0.244 ns pessimistic (runs
record "Partition views: setup at the pin's own edge"). Sign-off's
electrical check holds every partition pin of the routed top to 0.35 ns.

The table gives the pessimism, flat slack less the view's slack, over the
pins of all four copies (boundary check). ``make boundary-timing`` fails
where a view reads more than 10 ps better than flat at any pin group, copy,
corner and check. Its flat sessions refer the port budgets to the register
that the top-only session chose, so that paths from the top's ports compare
alike.

======  =====  ========  ====  =======  =======  =======
Corner  Check  Group     Pins  Most     Typical  Least
======  =====  ========  ====  =======  =======  =======
slow    setup  sample    384   +0.055   +0.035   +0.032
slow    setup  load      112   +0.037   +0.034   +0.032
slow    setup  sum       144   +0.091   +0.049   +0.040
slow    setup  scan_in   8     +0.040   +0.038   +0.037
slow    setup  scan_out  8     +0.015   +0.014   +0.014
slow    hold   sample    384   +0.131   +0.096   +0.062
slow    hold   load      112   +0.142   +0.111   +0.065
slow    hold   sum       144   +0.083   +0.057   +0.025
slow    hold   scan_in   8     +0.101   +0.092   +0.079
slow    hold   scan_out  8     +0.103   +0.098   +0.093
typ     setup  sample    384   +0.037   +0.024   +0.021
typ     setup  load      112   +0.026   +0.022   +0.021
typ     setup  sum       144   +0.060   +0.035   +0.027
typ     setup  scan_in   8     +0.029   +0.027   +0.024
typ     setup  scan_out  8     +0.013   +0.013   +0.012
typ     hold   sample    384   +0.081   +0.062   +0.043
typ     hold   load      112   +0.088   +0.071   +0.045
typ     hold   sum       144   +0.051   +0.035   +0.018
typ     hold   scan_in   8     +0.064   +0.058   +0.050
typ     hold   scan_out  8     +0.062   +0.060   +0.057
fast    setup  sample    384   +0.026   +0.016   +0.016
fast    setup  load      112   +0.018   +0.016   +0.016
fast    setup  sum       144   +0.037   +0.024   +0.020
fast    setup  scan_in   8     +0.021   +0.019   +0.018
fast    setup  scan_out  8     +0.010   +0.010   +0.010
fast    hold   sample    384   +0.053   +0.041   +0.028
fast    hold   load      112   +0.053   +0.045   +0.032
fast    hold   sum       144   +0.033   +0.023   +0.013
fast    hold   scan_in   8     +0.041   +0.038   +0.032
fast    hold   scan_out  8     +0.041   +0.039   +0.038
======  =====  ========  ====  =======  =======  =======

Every group reads pessimistic, by 0.010 to 0.142 ns, within the aim of
0.15 ns. The most, hold on the load pins at the slow corner, is 0.142 ns,
and the most at setup is 0.091 ns on the sums at the slow corner. The tables' steps
of 25 ps add up to 16 ps of their own.

Spare cells
===========

Both levels carry spare cells for a metal-only ECO. They stand in small
clusters, one in each cell of a grid over the level's rows, so that at the
top they lie in the strip and never beside the partitions. The rows
themselves keep them out of the macros' halos. A cluster holds one cell of
each type below with the tie cells that hold its inputs, and its outputs
are open. A tie cell drives at most eight pins, the cells' fanout limit, so a
cluster takes four tie-low cells and one tie-high cell.

The table gives the types, their cells and their counts at each level, with
the grid of clusters (placed databases of both levels).

=================================  ================  ================  ================
Type                               Cell              rake_cluster      faial_rake
=================================  ================  ================  ================
two-input NAND                     sg13g2_nand2_1    16                14
two-input NOR                      sg13g2_nor2_1     16                14
two-input AND                      sg13g2_and2_1     16                14
two-input OR                       sg13g2_or2_1      16                14
two-input XOR                      sg13g2_xor2_1     16                14
AND-OR-invert, 2-1                 sg13g2_a21oi_1    16                14
OR-AND-invert, 2-1                 sg13g2_o21ai_1    16                14
two-input mux                      sg13g2_mux2_1     16                14
inverter                           sg13g2_inv_1      16                14
buffer                             sg13g2_buf_2      16                14
strong buffer                      sg13g2_buf_8      16                14
scan flop                          sg13g2_sdfrbpq_1  16                14
spare cells                                          192               168
tie-low cells                      sg13g2_tielo      64                56
tie-high cells                     sg13g2_tiehi      16                14
grid, columns by rows                                4 by 4            7 by 2
grid cell (um)                                       223.32 x 280.67   534.92 x 206.01
=================================  ================  ================  ================

With four partitions the block holds 936 spare cells. Each cell is named
spare_r<row>_c<column>_<type>, row 0 being the south row of the grid and
column 0 the west column. A cluster's ties are
spare_r<row>_c<column>_tielo_<n> and spare_r<row>_c<column>_tiehi_0, and
their nets spare_r<row>_c<column>_low_<n> and spare_r<row>_c<column>_high_0.

The gates' inputs are tied low. A spare flop has its clock, data, scan data
and scan enable low and its reset high, so it is on no clock tree and on no
scan chain, and the chain figures of section Scan chains leave it out. The
gates, the ties and the tie nets are marked dont-touch, so that repair
leaves them as placed. The flops carry no such mark, since the clock tree
builder stops on one.

Layout density
==============

The kit's density deck measures each layer over the whole die and in every
window of 800 x 800 um on a grid of 400 um, and each metal plate wider than
35 um for its slits (density run). The block holds no metal fill, so it
breaks the minimum rules, and the chip's fill must raise each layer to them.
Fill cannot lower a density, so the block itself must keep every layer below
each maximum.

.. Start of the tables that scripts/density_table.py generates, run as
   python3 scripts/density_table.py build/signoff/density_rake_cluster build/signoff/density_faial_rake

The table gives the density rules of rake_cluster over its die of 1,046,199
um2 (run build/signoff/density_rake_cluster). 12 of 37 rules are broken, none
over a maximum.

=========  =========  ===================  ==========  ==============  ========  =======
Rule       Layer      Window (um)          Limit       Global density  Breaking  Worst
=========  =========  ===================  ==========  ==============  ========  =======
AFil.g     Activ      die                  min 35.00%  31.27%          1         31.271%
AFil.g1    Activ      die                  max 55.00%  31.27%          0
AFil.g2    Activ      800 x 800            min 25.00%  31.27%          0
AFil.g3    Activ      800 x 800            max 65.00%  31.27%          0
GFil.g     GatPoly    die                  min 15.00%  18.70%          0
M1.j       Metal1     die                  min 35.00%  25.67%          1         25.671%
M1.k       Metal1     die                  max 60.00%  25.67%          0
M2.j       Metal2     die                  min 35.00%  18.09%          1         18.091%
M2.k       Metal2     die                  max 60.00%  18.09%          0
M3.j       Metal3     die                  min 35.00%  18.99%          1         18.985%
M3.k       Metal3     die                  max 60.00%  18.99%          0
M4.j       Metal4     die                  min 35.00%  14.90%          1         14.903%
M4.k       Metal4     die                  max 60.00%  14.90%          0
M5.j       Metal5     die                  min 35.00%  6.95%           1         6.949%
M5.k       Metal5     die                  max 60.00%  6.95%           0
M1Fil.h    Metal1     800 x 800            min 25.00%  25.67%          0
M1Fil.k    Metal1     800 x 800            max 75.00%  25.67%          0
M2Fil.h    Metal2     800 x 800            min 25.00%  18.09%          3         15.902%
M2Fil.k    Metal2     800 x 800            max 75.00%  18.09%          0
M3Fil.h    Metal3     800 x 800            min 25.00%  18.99%          3         15.450%
M3Fil.k    Metal3     800 x 800            max 75.00%  18.99%          0
M4Fil.h    Metal4     800 x 800            min 25.00%  14.90%          3         9.486%
M4Fil.k    Metal4     800 x 800            max 75.00%  14.90%          0
M5Fil.h    Metal5     800 x 800            min 25.00%  6.95%           3         4.343%
M5Fil.k    Metal5     800 x 800            max 75.00%  6.95%           0
TM1.c      TopMetal1  die                  min 25.00%  5.67%           1         5.669%
TM1.d      TopMetal1  die                  max 70.00%  5.67%           0
TM2.c      TopMetal2  die                  min 25.00%  0.00%           1         0.000%
TM2.d      TopMetal2  die                  max 70.00%  0.00%           0
LBE.i      LBE        die                  max 20.00%  0.00%           0
Slt.i_M1   Metal1     plates over 35 x 35  min 6.00%   25.67%          0
Slt.i_M2   Metal2     plates over 35 x 35  min 6.00%   18.09%          0
Slt.i_M3   Metal3     plates over 35 x 35  min 6.00%   18.99%          0
Slt.i_M4   Metal4     plates over 35 x 35  min 6.00%   14.90%          0
Slt.i_M5   Metal5     plates over 35 x 35  min 6.00%   6.95%           0
Slt.i_TM1  TopMetal1  plates over 35 x 35  min 6.00%   5.67%           0
Slt.i_TM2  TopMetal2  plates over 35 x 35  min 6.00%   0.00%           0
=========  =========  ===================  ==========  ==============  ========  =======

The table gives the density rules of faial_rake over its die of 5,990,973 um2
(run build/signoff/density_faial_rake). 12 of 37 rules are broken, none over a
maximum.

=========  =========  ===================  ==========  ==============  ========  =======
Rule       Layer      Window (um)          Limit       Global density  Breaking  Worst
=========  =========  ===================  ==========  ==============  ========  =======
AFil.g     Activ      die                  min 35.00%  29.09%          1         29.094%
AFil.g1    Activ      die                  max 55.00%  29.09%          0
AFil.g2    Activ      800 x 800            min 25.00%  29.09%          0
AFil.g3    Activ      800 x 800            max 65.00%  29.09%          0
GFil.g     GatPoly    die                  min 15.00%  18.38%          0
M1.j       Metal1     die                  min 35.00%  23.63%          1         23.627%
M1.k       Metal1     die                  max 60.00%  23.63%          0
M2.j       Metal2     die                  min 35.00%  15.54%          1         15.543%
M2.k       Metal2     die                  max 60.00%  15.54%          0
M3.j       Metal3     die                  min 35.00%  18.00%          1         17.999%
M3.k       Metal3     die                  max 60.00%  18.00%          0
M4.j       Metal4     die                  min 35.00%  12.87%          1         12.867%
M4.k       Metal4     die                  max 60.00%  12.87%          0
M5.j       Metal5     die                  min 35.00%  6.84%           1         6.836%
M5.k       Metal5     die                  max 60.00%  6.84%           0
M1Fil.h    Metal1     800 x 800            min 25.00%  23.63%          18        18.889%
M1Fil.k    Metal1     800 x 800            max 75.00%  23.63%          0
M2Fil.h    Metal2     800 x 800            min 25.00%  15.54%          27        7.624%
M2Fil.k    Metal2     800 x 800            max 75.00%  15.54%          0
M3Fil.h    Metal3     800 x 800            min 25.00%  18.00%          25        8.697%
M3Fil.k    Metal3     800 x 800            max 75.00%  18.00%          0
M4Fil.h    Metal4     800 x 800            min 25.00%  12.87%          27        1.458%
M4Fil.k    Metal4     800 x 800            max 75.00%  12.87%          0
M5Fil.h    Metal5     800 x 800            min 25.00%  6.84%           27        1.369%
M5Fil.k    Metal5     800 x 800            max 75.00%  6.84%           0
TM1.c      TopMetal1  die                  min 25.00%  5.56%           1         5.560%
TM1.d      TopMetal1  die                  max 70.00%  5.56%           0
TM2.c      TopMetal2  die                  min 25.00%  32.50%          0
TM2.d      TopMetal2  die                  max 70.00%  32.50%          0
LBE.i      LBE        die                  max 20.00%  0.00%           0
Slt.i_M1   Metal1     plates over 35 x 35  min 6.00%   23.63%          0
Slt.i_M2   Metal2     plates over 35 x 35  min 6.00%   15.54%          0
Slt.i_M3   Metal3     plates over 35 x 35  min 6.00%   18.00%          0
Slt.i_M4   Metal4     plates over 35 x 35  min 6.00%   12.87%          0
Slt.i_M5   Metal5     plates over 35 x 35  min 6.00%   6.84%           0
Slt.i_TM1  TopMetal1  plates over 35 x 35  min 6.00%   5.56%           0
Slt.i_TM2  TopMetal2  plates over 35 x 35  min 6.00%   32.50%          0
=========  =========  ===================  ==========  ==============  ========  =======

.. End of the tables that scripts/density_table.py generates

No rule of either level is broken over a maximum, and no wide plate lacks
its slits. The densest layers against their maxima are Activ at 31.27% of
55% and Metal1 at 25.67% of 60% in the partition. GatPoly meets its minimum
without fill. The density run of the top needs a passing sign-off run of
the partition, which it treats as a black box.

Hand-off views
==============

``make handoff`` writes the views of both levels to build/handoff, from the
routed databases of both levels and from their sign-off runs' exports and
parasitics. The table gives the files of one level, where LEVEL is
faial_rake or rake_cluster, MODE is func or shift, and CORNER is slow, typ
or fast.

=========================  ====================================================
File                       Content
=========================  ====================================================
gds/LEVEL.gds              layout, each cell defined once and each standard
                           cell as the kit's cell library defines it
lef/LEVEL.lef              abstract with the pins, their antenna areas and
                           one obstruction a layer
verilog/LEVEL.v            netlist of the sign-off run, with antenna diodes
lib/LEVEL_CORNER.lib       timing view
spef/LEVEL_CORNER.spef     parasitics of the sign-off run
sdc/LEVEL_MODE_CORNER.sdc  stand-alone constraints, whose _reference clocks
                           carry the corner's mean register arrival as latency
=========================  ====================================================

A session at one corner reads that corner's Liberty, SPEF and SDC files
together.

Each signal pin of both LEF files carries the antenna areas of its net
inside the level, on the layer of its port, in the statements of the kit's
cell LEF. ``make handoff`` sums them over the cells on the net in the
level's database of record, from the cells' own antenna data. The table
gives the statements by kind of pin.

===================  ===============  =========================================
Pin                  Statement        Area
===================  ===============  =========================================
input                ANTENNAGATEAREA  gates of all cell inputs on the net
input with a diode   ANTENNADIFFAREA  diffusion of the diodes and drivers on
                                      the net, besides the gate area
output               ANTENNADIFFAREA  diffusion of the driver
VDD, VSS             none
===================  ===============  =========================================

On the database of record the top's LEF gives 186 inputs their gate area,
184 of them with diffusion, and 76 outputs their diffusion area. The two
without diffusion are clk_bb and clk_cfg, which take no diode. The top's
inputs s_axi_araddr[1:0] and s_axi_awaddr[1:0] reach no gate, since the
address bits [1:0] are ignored, and carry no gate area. A
diffusion area counts every diode on the net, also one that antenna repair
placed away from the pin.

``make handoff-check`` fails on a missing or empty file, on an SDC whose
latency differs from the mean arrival measured at its corner, on a GDS that
defines a structure name twice or a standard cell otherwise than the kit,
and on a LEF signal pin without its antenna area or with areas that differ
from the database's sums by more than rounding.

Assumptions and open points
===========================

The block was signed off alone. The points below were not run or not
checked, and the chip's own checks cover those at its boundary.

- The top's sign-off DRC leaves out the kit's extra rules, as a release of
  over 10,000 cells does. They ran on their own on the database of record
  and passed with no marker in 2 h 40 min (runs record "Release 1.5
  rebuild"). The partition's DRC runs them.
- The antenna figures of both levels come from the router's check, the
  kit's deck and a stricter reading of the deck, which gives no credit to a
  driver that only a higher metal joins (``make antenna-strict``). The
  hand-off LEF gives the chip the gate and diffusion on each pin's net
  (section Hand-off views), but not the level's own wire up to the pin.
  Each partition input but clk_bb therefore has an antenna diode inside the
  partition, at most 50 um from its pin, which any wire into the pin joins
  near the pin. Each of the top's own inputs but clk_bb and clk_cfg, 188 in
  all, carries such a diode at its pin too, the farthest 41.9 um from its
  pin. The diode's area is part of the pin's ANTENNADIFFAREA, so the chip's
  antenna check needs no netlist for the block's pins.
- Sign-off's DRC takes the kit's memories as black boxes. The kit's main
  and maximal decks ran on a band of 3 um about every memory edge of both
  levels (``make macro-edge-drc``) and found no marker there but 40 that
  the top's capture and table memories draw alone, Metal1 pin shapes off
  the 5 nm grid in the kit's layout. The partitions' edges at the top were
  not cut and checked in this way.
- DRC across the block's edge with the chip's cells, wires and straps was not
  run. The TopMetal2 spacing check ran on the block's GDS alone.
- The IR runs hold the ends of each TopMetal2 strap at the ideal supply.
  The top's solver draws each partition copy's current at one node joined
  to the middle of each TopMetal1 pin, which crowds it into the straps
  nearest that node and the pins nearest the strap ends. The top's drops
  near the partitions and the via term of the summed drop therefore read
  higher than a spread load would give.
- The power activity comes from a run without cell delays, so glitch power is
  left out. Only the workload at the typical corner was measured.
- The offset between clk_bb and clk_cfg that the domain crossings tolerate
  was not measured.
- The capture cycle has no constraints of its own and was not timed as a
  mode. No test patterns were generated and no fault coverage measured.
- The equivalence checks of both levels held scan_en at 0 and left out the
  scan outputs, scan_out[3:0] at the top and both of the partition's. The
  scan-shift run covers the chains instead. At the top, 29 of 6,288 compare
  points of the RTL check rest on 20,000 random cycles, not on a proof.
- The block holds no metal fill, and the chip's fill must bring every layer
  to the minima of section Layout density.
- On a die that holds one density window along each side, as the
  partition's does, the kit's deck checks the windows at three corners and
  leaves out the one at the south-west corner.
- Sign-off ran DRC and LVS on the top's flow GDS, which holds the shapes of
  the partition's 44 standard cells twice, once from the kit's cell library
  and once from the partition's GDS. The hand-off GDS holds them once, with
  the same drawn geometry, and was not run through DRC and LVS itself.
- The flow merges the memories' cells in the same way. In the top's GDS, 74
  cells that two or three of the memories' GDS files define under one name
  hold all those definitions at once. Flattened, the definitions draw the
  same geometry, apart from shapes on prBoundary (189/4) and layer 235/4 in
  three cells. The hand-off GDS keeps these cells as the flow wrote them.
- Some mutants survive at both levels. None changes a port in a case that the
  interface specification defines (Faial-RAKE specification, section Mutants
  and coverage).
