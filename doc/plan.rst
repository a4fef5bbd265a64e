.. ============================================================================
.. plan.rst
.. Specification, floorplan and clocking of Faial-RAKE
.. ============================================================================

==========================
Faial-RAKE specification
==========================

.. sectnum::

Design
======

Faial-RAKE is the baseband receiver of a short-range DS-UWB chip with a
1.44 Gchip/s link. Each clk_bb cycle it takes one 96-bit word of 12 complex
chip samples, despreads it in up to 16 rake fingers, combines the fingers and
equalizes the result in an eight-tap decision-feedback equalizer. In the
6-chip mode it delivers two BPSK decisions per cycle with 6-bit soft values,
and in the 12-chip mode one. The process is IHP SG13G2 and the flow is
OpenROAD-flow-scripts with the project's own Tcl hooks.

The design has two levels. The top level ``faial_rake`` holds the sample
input, the AGC, the preamble capture buffer, the link profile tables, the
packet controller, the cluster combiner, the DFE and the AXI4-Lite register
port. The partition ``rake_cluster`` is hardened once and placed four times
as ``u_cluster0`` to ``u_cluster3``. Each partition holds a coarse delay line
of three two-port macros, a fine chip-offset select and
``FINGERS_PER_CLUSTER`` fingers.

What is seen at the ports and registers, with every number that verification
needs, is given in the Faial-RAKE interface specification. This document
gives the structure behind it.

Clocks and modes
================

The block has three clocks, all entering on the north edge.

=========  =========  ============================  ============================
Clock      Period     Source                        Use
=========  =========  ============================  ============================
clk_bb     8.333 ns   chip clock unit, 1.44 GHz/12  all datapath
clk_cfg    16.666 ns  same unit, 1.44 GHz/24        register port
scan_clk   40 ns      test controller               scan shift only
=========  =========  ============================  ============================

clk_cfg rises with every second rising edge of clk_bb. Paths between the two
are timed as synchronous paths of one clk_bb period, and no clock groups are
set. Every transfer between them uses levels held until acknowledged, so that
a clk_bb signal read by clk_cfg logic is stable for at least two clk_bb
cycles.

In the mode ``func`` test_mode and scan_en are 0. In the mode ``shift`` both
are 1, a ``rake_clock_mux`` at the root of each tree selects scan_clk, every
clock gate is opened by its test enable, and each reset synchronizer is
bypassed by its pin. Each level has one constraint file per mode.

Resets
======

Each domain has an active-low reset pin, rst_bb_n for clk_bb and rst_cfg_n
for clk_cfg, handled by one ``rake_reset_sync`` on the domain's root clock.
The pin is sampled by two synchronizer stages and delayed by three more. At
the third edge with the pin low, a registered quiesce output blocks the
domain's requests to the other domain, its memory enables and its gate
enables. At the fifth edge the delayed copy resets the domain's registers
through their asynchronous reset. Release follows the same path, and quiesce
and reset end together at the fifth edge with the pin high. Because both
assertion and release leave flops at a clock edge, recovery and removal are
timed paths, and no request, address and data can be caught half reset by
the other domain.

The synchronized clk_bb reset goes to each partition's rst_n port directly,
with no register at the boundary, since a register behind a closed regional
gate would never pass it. scan_en and test_mode also pass unregistered.

The minimum reset is 4 cycles of the domain's own clock, so that the reset
holds the registers for 4 cycles. The datapath registers without a reset are
flushed by the valid pipeline, which is reset. A clk_bb reset alone aborts a
packet, closes every region and answers AXI accesses to clk_bb resources with
SLVERR until it ends. A clk_cfg reset alone returns the register port to idle
and its registers to their reset values, while a packet in progress continues
with the settings that it read at its start. The interface specification
gives both in full.

Units
=====

The units are listed below. Every unit is at full size.

================  =========  ====================================================
Unit              Level      Function
================  =========  ====================================================
rake_sample_in    top        96-bit input register bank at the west pins
rake_agc          top        saturated and low counts over 256 cycles, gain code
rake_capture      top        256-word preamble capture in three 256x32 macros
rake_profile      top        512x32 profile and 256x32 tap tables, packet load
rake_packet_ctrl  top        MAC port, packet state, valid timing, region enables
rake_combiner     top        masked sum of the four clusters, scaling
rake_dfe          top        eight-tap DFE, two decisions a cycle, look-ahead
rake_axi          top        AXI4-Lite slave, register file, clk_bb handshake
rake_clock        top        scan muxes, seven regional gates and enable flops
cluster_delay     partition  write and read pointers over three 256x32 two-port
                             macros, lag-0 register
cluster_window    partition  36-chip span and per-finger fine select
rake_finger       partition  ternary despread and weight product
cluster_sum       partition  sum over fingers per slot, registered at the pins
cluster_cfg       partition  finger registers written from the load bus
================  =========  ====================================================

Pipeline and latency
====================

The decision latency is counted from the cycle in which a word is at
adc_sample to the cycle in which its decision is at the fec outputs, less the
longest programmed coarse delay Lmax. Word W(n) of reference n passes the
registers below, each at the edge that ends the cycle given.

======  ==========  =========  ===============================================
Cycle   Edge        Level      Register
======  ==========  =========  ===============================================
n       n + 1       top        input register bank at the west pins
n + 1   n + 2       partition  sample register at the north pins
n + 2   n + 3       partition  history write (port A), lag-0 register
n + 3   n + 4       partition  history read (port B), captured at the macro pins
n + 4   n + 5       partition  fine select, 12 chips per finger
n + 5   n + 6       partition  despread half sums, I and Q
n + 6   n + 7       partition  weight products
n + 7   n + 8       partition  finger real part per half
n + 8   n + 9       partition  cluster sum at the north pins
n + 9   n + 10      top        combiner sum over the active clusters
n + 10  n + 11      top        shift and saturation to 16 bits
n + 11  n + 12      top        DFE partial sum of taps decided two or more
                               cycles earlier
n + 12  n + 13      top        DFE candidates with the previous cycle's taps
n + 13  n + 14      top        DFE decisions (selection and sign only)
n + 14  n + 15      top        output register at the east pins
======  ==========  =========  ===============================================

Each finger reads the history at its own lag, so the decision of reference
word n is at the fec outputs in cycle n + 15, and the latency beyond Lmax is
15 cycles against the limit of 17.

In the 6-chip mode the pair of symbols 2m and 2m+1 leaves the decision
register only one cycle before the next pair needs it. The partial-sum stage
adds taps 5 to 8 of symbol 2m and 6 to 8 of symbol 2m+1, whose decisions are
two or more cycles old. The candidate stage adds taps 3 and 4 of 2m and 4
and 5 of 2m+1 from the decisions of the previous cycle, and forms four
candidates for 2m and eight for 2m+1. The decision stage selects with the
newest decisions and with the first decision of the cycle, so no adder is in
the one-cycle loop. The 12-chip mode uses the same stages for one symbol.

Memories
========

The design holds 17 kit macros, each behind a wrapper that ties A_DLY and
B_DLY to 1, turns BIST off and exposes only the pins used.

=================  ================================  =====  ==================  ==========
Use                Macro                             Count  Size (um)           Read, slow
=================  ================================  =====  ==================  ==========
sample history     RM_IHPSG13_2P_256x32_c2_bm_bist   12     702.83 x 136.97     5.4 ns
preamble capture   RM_IHPSG13_1P_256x32_c2_bm_bist   3      416.64 x 118.78     5.2 ns
link profiles      RM_IHPSG13_1P_512x32_c2_bm_bist   1      416.64 x 191.34     6.4 ns
DFE taps           RM_IHPSG13_1P_256x32_c2_bm_bist   1      416.64 x 118.78     5.2 ns
=================  ================================  =====  ==================  ==========

Every read port is captured by a register at the macro's pins with no logic
between. The history ring has 256 rows and serves lags 1 to 255, and lag 0
comes from a register beside the write port, so the two ports never address
one row in a cycle. On the single-port tables the packet-start load wins over
an AXI access, which waits. A capture in progress answers an AXI read of the
capture buffer with SLVERR.

Clock structure
===============

Trunk and regional gates
------------------------

clk_bb runs as a planned trunk from its pin at the middle of the north edge,
through its scan mux, to seven regional gates: one above each partition's
clock pin and one each for the capture region, the combiner and DFE region
(detect) and the tables region. The trunk is an H-tree along the south
boundary of the top strip, so that the four partition gates see the same wire
length. The sample input, the AGC, the packet controller and the gate enable
flops stay on the ungated branch.

Each regional gate is a ``rake_clock_gate`` (sg13g2_slgcp_1 with SCE from
test_mode, and a strong buffer). Its enable is launched by a flop beside the
gate, with no logic between them, clocked at the top's mean arrival like every
other top register. The packet controller computes the enable one cycle
ahead. The gate's clock arrives about 2.3 ns before the flop's, which leaves
about 5.5 ns for one flop and a short wire.

Regions open at an accepted mac_start and close when the controller is idle
again. A cluster without an enabled finger closes once the load has ended.
A pending AXI access opens the tables or capture region until its handshake is
back at idle, and the capture region stays open until the last row is
written.

Leaf gates
----------

Leaf gates are explicit ``rake_clock_gate`` instances on register groups that
hold their value for a packet: the finger configuration in each partition and
the DFE taps. There is no Yosys clockgate pass, because sg13g2_lgcp_1 has no
test enable and its registers would stop in shift mode.

Trunk as built
--------------

The trunk is built by ``flow/faial_rake/clock_trunk.tcl`` ahead of the tree
builder. A sg13g2_buf_16 below the clk_bb scan mux drives the 400 um drop to
the middle of the strip's south boundary. There two buffers drive the west
and east halves of the H-tree, each through a middle repeater to a branch
point between two partitions, where one buffer a leaf drives the last 472 um
to the partition's gate. Every partition gate thus sees four sg13g2_buf_16
stages and the same wire length. The capture, detect and tables gates join
the leaf nearest to them. The ungated registers are split by nearest leaf into
four groups, each behind a sg13g2_buf_8 at the group's centre.

The tree builder then grows trees only below the leaves, on the nets of the
four ungated groups, the three top regional gates, the DFE tap gate and
clk_cfg. The trunk and the partition gates' nets stay as placed. After the
trees are built, sg13g2_buf_4 stages are put in front of each top tree, one at
a time, until its registers' mean arrival lies within half a stage of the
partitions' mean register arrival (the partition pin's arrival plus the
partition's own mean insertion, read from its timing view). The clk_cfg tree
is padded the same way to the mean of the top's clk_bb registers. Buffers are
used for the padding, since delay cells would scale differently from the
partitions' buffered trees across corners.

At the clock-tree stage of release run 4 of release 1.1 (commit 8627554),
the padding put 1 or 2 stages in front of the three top regional trees, 6 to
11 in front of the ungated groups, 6 in front of each top memory's clock
pins and 16 in front of the clk_cfg tree, against a target of 2.859 ns
(slow, late).

The arrivals below were measured on the routed top of the same run, flat
across both levels with sign-off's parasitics of each corner, by ``make
clock-trunk-arrivals``. The slow corner is given late and the fast corner
early, both with the 5% derates, and the typical corner both ways. A range
runs over the copies or groups, and the partition row gives each copy's own
register mean. The functional mode's arrivals of clk_bb follow.

==============================  ==============  ==============  ==============  ==============
Point                           Slow late       Typ late        Typ early       Fast early
==============================  ==============  ==============  ==============  ==============
clk_bb scan mux output          0.212           0.133           0.121           0.080
trunk root buffer               0.364           0.227           0.201           0.132
H-tree centre buffers           0.524 to 0.527  0.331 to 0.333  0.295 to 0.297  0.199 to 0.200
middle repeaters                0.719 to 0.724  0.461 to 0.470  0.413 to 0.422  0.282 to 0.291
leaf buffers                    0.889 to 0.922  0.580 to 0.597  0.520 to 0.536  0.362 to 0.371
partition clock pins            1.358 to 1.471  0.892 to 0.973  0.801 to 0.874  0.554 to 0.608
partition registers, mean       2.696 to 2.809  1.750 to 1.831  1.579 to 1.653  1.098 to 1.152
capture region registers, mean  2.662           1.708           1.541           1.062
detect region registers, mean   2.759           1.781           1.607           1.109
tables region registers, mean   2.686           1.758           1.587           1.108
ungated groups, mean            2.625 to 2.815  1.683 to 1.785  1.519 to 1.611  1.052 to 1.112
clk_cfg registers, mean         2.912           1.809           1.631           1.094
==============================  ==============  ==============  ==============  ==============

In the shift mode scan_clk takes the same trunk after the scan mux. Its
arrivals follow.

==============================  ==============  ==============  ==============  ==============
Point                           Slow late       Typ late        Typ early       Fast early
==============================  ==============  ==============  ==============  ==============
clk_bb scan mux output          0.662           0.388           0.351           0.218
trunk root buffer               0.814           0.481           0.432           0.270
H-tree centre buffers           0.974 to 0.977  0.586 to 0.587  0.526 to 0.527  0.336 to 0.337
middle repeaters                1.169 to 1.174  0.716 to 0.725  0.643 to 0.652  0.420 to 0.428
leaf buffers                    1.339 to 1.372  0.834 to 0.852  0.751 to 0.766  0.500 to 0.509
partition clock pins            1.808 to 1.921  1.147 to 1.228  1.031 to 1.105  0.692 to 0.746
partition registers, mean       3.146 to 3.259  2.005 to 2.086  1.810 to 1.883  1.236 to 1.289
capture region registers, mean  3.111           1.962           1.772           1.200
detect region registers, mean   3.209           2.035           1.837           1.247
tables region registers, mean   3.136           2.013           1.817           1.246
ungated groups, mean            3.075 to 3.265  1.938 to 2.039  1.749 to 1.841  1.190 to 1.250
clk_cfg registers, mean         3.226           1.986           1.791           1.197
==============================  ==============  ==============  ==============  ==============

The tree builder clocks the top's memories about 0.7 ns before the
registers around them, which is why each memory's clock pins are padded to
the same target.

In the same run the latest clk_bb sink arrives at 3.15 ns at the slow corner
(3.60 ns in the shift mode), and every clk_bb register and memory clock pin
of both levels lies within 0.61 ns (``make top-clock-figures``).

The four partition clock pins arrive within 113 ps of each other at the
slow corner, although three leaves also carry a regional gate and the padding
chains of an ungated group.

Scan chains and clock branches
------------------------------

In the shift mode every chain is clocked by scan_clk through the two clock
muxes, so a chain that passes from one clock branch to another sees only the
difference of the branches' arrivals. The branches are balanced to within
0.1 ns at the slow corner, and the flow repairs hold on the shift paths with
scan_en left free, so no lockup latch is inserted. Shift-mode hold at every
corner is judged by the sign-off on the routed layout. A chain never ends on
a synchronizer's first stage.

Insertion delay budget
----------------------

The insertion delay budget at the slow corner follows. The top regions'
gates are padded to the partitions' insertion, so that skew across the
hierarchy stays within 0.8 ns. clk_cfg has its own small tree, built to the
insertion of the clk_bb top regions within 0.3 ns.

=====================================  ========
Segment                                Budget
=====================================  ========
pin and scan mux                       0.3 ns
trunk to a regional gate               2.0 ns
gate and its buffer                    0.5 ns
partition tree, pin to register        1.8 ns
total, against a limit of 5.1 ns       4.6 ns
=====================================  ========

Floorplan
=========

Partition
---------

The partition's core follows from its measured area at 52% utilization,
counting cells and macros over the core, as the flow measures it. The macros set the width, since the
three banks (702.83 um) and the east channel of 190 um must fit side by side.
The figures below come from the placement run of the three-finger partition
(runs record "Partition placement, three fingers").

===================================  ==============
Quantity                             Value
===================================  ==============
standard cells after scan insertion  231,884 um2
macro area, three banks              288,800 um2
core area at 51.92% utilization      1,002,841 um2
core width                           893.28 um
core height                          1,122.66 um
===================================  ==============

Counted over the core less the three banks, the standard cells fill 32.5% of
the area (231,884 um2 of 714,041 um2). The banks and the channel east of
them take the rest of the core.

All partition pins are on the north edge: sample_in over the west half, the
sums and the load bus over the east half, and the clock pin at the middle.
The three history macros are stacked flush with the south and west core
edges. Bank 0 (MX) and bank 1 (R0) face each other across a shared channel of
about 70 um that holds their interface registers, and bank 2 (MX) sits 2 um
above bank 1 and faces the logic. The kit's bank draws NWell, Metal2 and
Metal4 up to its upper edge, so the two banks may not touch. The fingers
fill the north part, nearest the pins, and the channel east of the macros
carries the wires to banks 0 and 1.

Top
---

The top is a rectangle about twice as wide as tall. The four partitions sit
in a row along the south edge in orientation R0, 30 um apart against a limit
of 40 um, with their pins facing north into a strip of about 420 um. The
strip holds the top's logic and its five macros, laid out along the data
flow from the ADC pins in the west to the MAC and FEC pins in the east.

- The ADC pins, the input register bank and the AGC at the west end of the
  strip, with the three capture macros on the north edge facing south. The
  AGC reads all 96 sample bits every cycle and drives adc_gain back to the
  west pins, so it belongs beside the register bank.
- The clock, reset, test and AXI pins at the middle of the north edge, with
  the scan muxes, the trunk root, the AXI block and the packet controller
  below them. The packet controller drives the enables of the regional
  gates, which lie along the trunk on the strip's south boundary. The
  register pins stop 20 um west of the first table memory, so that their
  port buffers and antenna cells stand clear of its keep-out.
- The profile and tap macros on the north edge east of the middle, facing
  south, with the profile logic below them.
- The combiner over the four partitions' sum pins, and the DFE east of it,
  between the combiner and the MAC and FEC pins on the east edge.

Each unit has a window derived from these landmarks, which the floorplan
script finds by query of the placed partitions, memories and die. Every
window spans the strip's height. A reach of 400 um either side of a
landmark keeps each unit within one repair wire length (400 um) of what it
serves.

==================================  ============================================================
Unit                                Window (x)
==================================  ============================================================
u_sample_in, u_agc                  within 400 um of the west core edge
u_capture                           the extent of the capture macros
u_profile                           the extent of the table macros, widened by 400 um each side
u_axi, u_packet_ctrl, u_clock       400 um either side of the die's middle
u_combiner                          400 um either side of the centroid of the partitions' sum pins
u_dfe                               from the sum pins' centroid to the east core edge
==================================  ============================================================

The floorplan holds the sample register and the AGC in a region from 30 um
to 400 um east of the west core edge and from the partitions' top to the
capture macros' keep-out, through global placement. The 30 um band at the
pins is left to the port buffers and antenna cells. Global placement then
releases the region, since the detailed placer treats a region as a fence
that would push later repair and clock buffers out of it. The other units
are placed where their wires are shortest, which puts them in their
windows. The floorplan check (``make top-check-floorplan``) fails when the
centroid of a unit's logic leaves its window. Buffers that repair and the
clock tree add on a unit's long nets carry the unit's name but stand along
the wire, so the centroid counts them apart. The table gives the centroids
of the units' logic measured on the database of record of release 1.2 by
the floorplan check (NOTE lines), with x from the west edge and y from the
south edge.

=====================================  ===============  ===============
Unit or pins                           x (um)           y (um)
=====================================  ===============  ===============
partition sum pins, 144                2,240.6          1,156.3
u_sample_in, 192 cells                 145.3            1,299.0
u_agc, 1,015 cells                     338.9            1,338.3
u_capture, 741 cells                   887.8            1,428.8
u_packet_ctrl, 796 cells               1,889.6          1,358.7
u_axi, 917 cells                       1,977.5          1,428.1
u_profile, 1,710 cells                 2,172.8          1,275.7
u_combiner, 1,283 cells                2,450.9          1,235.8
u_dfe, 6,058 cells                     2,966.2          1,338.1
mac and fec pins                       3,764.3          1,345 to 1,365
=====================================  ===============  ===============

The trunk with the four partition gates and the 96-bit sample bus run along
the strip's south boundary.

The placed top measures 3,764.64 x 1,591.38 um with a strip of 423.36 um and
channels of 30.24 um, 30 um rounded up to whole sites so that every partition
pin stays on its track (runs record "Top placement on the partition views").

Metal-only changes
==================

A change to a block that has left for the chip can be made in metal and
via layers alone, from the spare cells that both levels place on a grid
after global placement. The frozen RTL and flow then rebuild the released
database unchanged, and the change stands as a patch to the RTL and the
bench in eco/, which make applies to a copy. A script connects the spare
cells on the routed database of the release, and only the nets whose pins
change are routed again, while every other net keeps its wires and the
cells, fillers and the TopMetal layers stay as they were. A sign-off
configuration of its own holds the patched top to the release in a frozen
table.

The top's database of record holds no such change. It is built from the
RTL, which holds the STATUS saturation flag and its interrupt enable
(interface specification, sections Gain control and Registers), and the
spare cells of both levels are all tied and open.

Size
====

The cells were counted at the first synthesis of each level, before scan
insertion and repair, and compared with the estimates of 17,000 cells per
partition and 14,000 at the top. FINGERS_PER_CLUSTER, which may be 3 or 4,
was then set to the value whose partition count lies nearest 17,000.

===================  ===================  =========================
Level                FINGERS_PER_CLUSTER  Cells at first synthesis
===================  ===================  =========================
rake_cluster         4                    19,404
rake_cluster         3                    14,646
faial_rake           4                    11,744
===================  ===================  =========================

With four fingers the partition lies 2,404 cells above the estimate and with
three 2,354 below it, so FINGERS_PER_CLUSTER is 3. The block then has 12
fingers. Throughput is unchanged, and profile entries 3, 7, 11 and 15 of
each link are not loaded.

Power
=====

The supplies are VDD and VSS at 1.2 V. In a partition the grid is Metal5
horizontal and TopMetal1 vertical straps, with Metal5 straps crossing the
macros' Metal4 supply pins, and the partition's supply pins are on TopMetal1.
At the top, TopMetal1 straps cover the strip and TopMetal2 straps cross the
whole die, joined to the partitions' TopMetal1 pins by vias alone. TopMetal2
lines wider than 5 um keep 5 um to a parallel neighbour (rule TM2.bR), rings
included. The static IR drop limit of 3% is shared as 1.5% at each level, since
the drops add. Sign-off feeds the top at both ends of each TopMetal2 strap,
where the chip joins it, and each partition only at the top's vias onto its
TopMetal1 straps. The two levels' drops summed at those vias stay within 3%.

Port budgets
============

Top
---

The top's budgets are referred to the mean clock arrival at its registers.
Every input is driven by sg13g2_buf_2 and every output is loaded with 15 fF.

==================  =========  ========  ================================
Interface           Edge       Clock     Budget
==================  =========  ========  ================================
ADC                 west       clk_bb    5.4 ns input and output delay
MAC                 east       clk_bb    4.2 ns input delay
FEC                 east       clk_bb    3.3 ns output delay
register port       north      clk_cfg   7.5 ns input and output delay
scan, shift mode    north      scan      16 ns input and output delay
==================  =========  ========  ================================

The resets are asynchronous inputs into synchronizers and are bounded by a
maximum delay.

Partition
---------

The sample bus, the load bus and the cluster sums are registered on both
sides of the boundary, so each crossing has a full cycle from a top register
to a partition register or back. The partition's budgets split that cycle, as
derived in its constraint files.

Verification
============

Benches
-------

Both benches are written from the interface specification and check every
output in every cycle against the reference model's cases in tests/cases, or
against their own model of the datapath rules. Each run prints the review
findings that it covers. The runs follow.

================================  ==========================================================
Run                               Content
================================  ==========================================================
faial_rake_tb test=workload       sustained 6-chip packet, 12 fingers, all taps nonzero,
                                  printing decisions per cycle and latency
test=delays                       coarse delays 0, 1, 254 and 255, offsets 0 and 23
test=review                       12-chip packet on two clusters, then findings R1, R2 and
                                  R9 on the model's cases
test=requests                     mac_start and mac_stop outcomes, STATUS flags, cfg_irq,
                                  and CODE12, CODE6 and SCALE written during a packet,
                                  each taken by the next one started at p + Lmax + 18
test=reset_bb                     rst_bb_n alone mid-packet at minimum length, access and
                                  mac_start in the first cycle after
test=reset_cfg                    rst_cfg_n alone mid-traffic at minimum length
test=reset_both +seed=1           both resets together from a random point, and one reset
                                  in each clk_bb cycle of a table access in flight
test=registers                    register map, strobes, W1C, SLVERR cases, closed regions
test=capture                      arm, 256 words, SLVERR during capture, done flag
test=agc                          gain steps, freeze during packets, manual gain, and
                                  the saturation flag: set above the
                                  threshold with the AGC on, off and at gain 0, not at
                                  it, W1C, set against clear, IRQ_ENABLE[4] and
                                  cfg_irq, each reset alone, between packets, and the
                                  case saturation window by window
test=profiles                     14 random link profiles with the bench's own model
test=capture_mode                 scan capture on scan_clk with the functional clocks
                                  running, both resets through their bypass, register and
                                  table accesses, SLVERR under rst_bb_n, AGC windows from
                                  the release
rake_cluster_tb test=workload     model cases and random configurations
test=delays                       base 0, 1, 254 and 255
test=reset                        rst_n mid-stream, load in the first cycle after
================================  ==========================================================

The sign-off bench check allows twelve runs a bench, so the 12-chip case
opens test=review instead of running alone.

Mutants and coverage
--------------------

``signoff run --only lock,design,bench,coverage,mutants`` passes at both
levels (build/mut_capture at the top, build/mut_capture_cluster at the
partition). At the top 29 of the 30 drawn mutants and all 20 control
mutants are caught, and line and branch coverage are 99.5% (774 of 778) and
99.4% (338 of 340). What is not reached is the default item of the register
port's and the packet controller's state machines. At the partition 29 of 30
and 19 of 20 are caught, with full line and branch coverage.

A survivor stays listed only where the interface specification leaves every
port's outcome open in every case that could show it. The partition's sums
for reference word t follow the datapath rules only when the last load word
came in cycle t - 2 or earlier, and its test_mode is specified as static
only. The two partition survivors change a sum only outside that rule.

=====================================  ==============================================================
Survivor                               Why no output shows it
=====================================  ==============================================================
rake_packet_ctrl packet_code6[7]       The bit flips at every edge at which the packet's CODE6 copy
inverted while held                    holds, from the accepting cycle s + 1 on. The profile unit
                                       sends the copy to the clusters only in cycle s + 3, after two
                                       flips, and nothing else reads it.
cluster_cfg weight_i never reset       A finger word writes enable and weights together, so after a
                                       reset a finger stays disabled until the word that sets its
                                       weight. The product stage runs one edge ahead of the enable,
                                       so the old weight reaches only the sum in cycle t0 + 4 after a
                                       load word in cycle t0. That is the sum of reference word
                                       t0 - 4, which the rule excludes.
bank 0 read enable stuck at 1          With a base of 0 the read data is never selected. A mode word
                                       in cycle t0 that moves the base from 0 selects it from edge
                                       t0 + 2, and the first word then taken is the output of the
                                       read at edge t0 + 1, which only the mutant makes, on the row
                                       under write. It reaches only the sum of reference word t0 - 1,
                                       in cycle t0 + 7, while the rule starts at t0 + 2.
=====================================  ==============================================================

A second draw of mutants (``--seed 2``, build/mut_capture_seed2) at the top
also passes, with 29 of 30 and 19 of 20 caught and the same coverage.
"rake_reset_sync pin inverted in the quiesce bypass" is now caught by
test=capture_mode, which runs the register port with test_mode at 1 and
scan_en at 0 as the interface specification's section Scan capture gives.
Two remain, and neither changes a port in any case that the specification
defines, in the functional or the capture mode.

=====================================  ==============================================================
Survivor (seed 2)                      Why no output shows it
=====================================  ==============================================================
rake_axi quiesce ignored when a        In the functional mode the write reaches only its address state
write starts                           between the third and fifth edges of a clk_cfg reset. The
                                       readies stay 0 under quiesce, no request leaves for clk_bb, and
                                       the reset at the fifth edge clears the state. In the capture
                                       mode quiesce and the reset follow the same pin level, so the
                                       state is held in reset whenever the term would act.
rake_clock enable flop without reset   In the functional mode the packet controller holds every enable
                                       at 0 from the third edge of a clk_bb reset, so the flop holds 0
                                       from the fourth, before the reset would clear it. In the
                                       capture mode every gate is open by its test enable whatever the
                                       flop holds.
=====================================  ==============================================================

Project checks
--------------

The sign-off command covers function, logic, timing and layout at each
level. The project's own scripts cover what it does not measure, and each is
seen to fail on a bad input by its make target ending in ``-test``.

=====================================  ===========================================================
Check                                  Method
=====================================  ===========================================================
scan shift (``make scan-shift``)       traces every chain in the routed netlists, through buffers
                                       and partition copies, and shifts a random stream through
                                       all twelve chains in Icarus in the shift mode
four-state reset                       Icarus from an all-unknown state, both resets at their
(``make reset-four-state``)            minimum length and at 16 cycles, no packet and no access, so
                                       every regional gate stays closed; every control output and
                                       every cluster sum must be known, on RTL and on netlists
flat timing (``make flat-timing``)     sta with both levels' final netlists and each partition
                                       copy's parasitics, one session a mode and corner
clock figures                          clk_bb insertion to every sink, skew across the hierarchy
(``make clock-figures``)               and inside each copy, and the share of clk_bb flops behind
                                       a clock gate, measured flat
TopMetal2 spacing                      rule TM2.bR on the flattened GDS, straps and rings included
(``make tm2-spacing``)
current density                        the IR run's resistor currents of each supply against the
(``make current-density``)             technology LEF's DC limits, per micron of width or per cut
feed points                            the top's TopMetal2 strap ends and its vias over each
(``make power-sources-check``)         partition copy, read from both databases, against the lists
                                       that the sign-off configurations include
summed IR drop (``make ir-sum``)       the top's drop at every copy's feed points, from its sign-off
                                       currents along TopMetal2 and through the via, plus the
                                       partition's own worst drop, per rail, within 3% of 1.2 V
=====================================  ===========================================================

The SDCs set no slew limit on clock paths, so no clock-path slew check is
made beyond the sign-off's own clock-pin slew.

RTL freeze
==========

The RTL of both levels is frozen at commit 782a6d7. The last change before
it packed the DFE candidate arrays, after sign-off's rtl check found their
register names scrambled by synthesis. A later RTL change needs a reason from
a report, a review or a failing test. Two have followed, the STATUS
saturation flag (design review, item L1) and the packet settings of a
packet started in the first idle cycle (runs record "Release 1.4 rebuild").
