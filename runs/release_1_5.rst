.. ============================================================================
.. release_1_5.rst
.. Release 1.5 rebuild with spaced history banks
.. ============================================================================

===================
Release 1.5 rebuild
===================

.. sectnum::

Runs
====

Release 1.5 moves the partition's bank 2 off bank 1 and rebuilds both
levels from the RTL and constraints of release 1.4. One release run built
both levels from an empty build folder in a clean checkout and signed them
off, and the extra runs read a copy of its databases.

=============  ==========  ==============================================================
Run            Commit      What it did
=============  ==========  ==============================================================
trial 1        5c3063c     the partition with the gap alone, in the working tree, to
                           global routing, which failed with overflow
trial 2        bb99758     the partition with the gap and the repeater fix, through
                           sign-off, which failed the electrical check
release run    b8a3f5a     both levels from an empty build folder (``make top-eco``)
                           and ``make record``, then ``make signoff``, ``make handoff``
                           and ``signoff run --release`` at 42591d1
extra runs     b8a3f5a     ``make drc-extra`` and ``make density`` on a copy of the
                           release run's databases and partition sign-off
=============  ==========  ==============================================================

Cause and fix
=============

The partition stacks its three history banks in the south-west corner.
Bank 1 (R0) and bank 2 (MX) met edge to edge at y = 355.28 um, upper edge
to upper edge. The kit's bank draws NWell up to its upper edge, Metal2 to
within 0.03 um of it and Metal4 onto it, so the two banks together broke
NW.b (NWell notch under 0.62 um) and M2.b (Metal2 space under 0.21 um)
along the whole shared edge. The top placed four copies of the fault.

Sign-off's DRC passed both levels of release 1.4. It takes the kit's
memories as black boxes and holds the block's own shapes to a memory's
metal, so nothing checked two memories against each other or a memory's
NWell against anything.

Bank 2 now stands 2.00 um above bank 1 (FLOORPLAN_BANK_GAP). The gap is
wider than NW.b1, 1.80 um between NWells of different nets, and lies inside
the banks' 10 um halo, so no row or cell enters it. The floorplan check
holds the gap, and its break test sets the banks edge to edge again.

.. image:: ../doc/images/rake_cluster_bank_gap.png
   :width: 600

The picture shows the west end of the gap in the routed partition of the
release run, 40 x 16 um, with NWell in blue, Metal2 in orange and Metal4
in green. It was drawn by ``make cluster-gap-image``.

The new floorplan brought out two further faults, which trials 1 and 2
found.

- Global routing failed with an overflow of 76 on Metal2. Two nets driven
  from north of the stack, the clock net clknet_1_0_1_clk_bb and a data net
  to bank 0, ran straight across banks 1 and 2, which leave no upright
  capacity. The channel repeaters, which send every such net through the
  east mouth of the bank channel, had missed them. Their pin test reads a
  bank pin's position, which lies 0.13 um inside the bank and so outside
  the channel. The repeaters now take a pin of bank 0 or 1 as a channel pin
  and a pin of bank 2 as a north one, and repeat 155 nets, the bank
  outputs to the north logic among them.
- Sign-off's electrical check then failed one pin. Bank 1's B_DOUT[2] drove
  64.94 fF of routed load against its limit of 64 fF, since repair had
  judged it by the global route's estimate. Repair now keeps a load margin
  of 20% (CAP_MARGIN), as it keeps one in slew.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   Metal2          136731         47759           34.93%             0 /  1 / 76
   [ERROR GRT-0116] Global routing finished with congestion.

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_delay/g_bank[1].u_history/u_macro/B_DOUT[2] 64.94 fF (at most 64)

Memory edge check
=================

``make macro-edge-drc`` cuts a band of 3 um about every memory edge out of
each level's final GDS, with 22 um more around it, and runs the kit's main
deck (ihp-sg13g2.drc) and maximal deck (sg13g2_maximal.drc) on the cut. The
margin is wider than the latch-up rules' tie distance of 20 um, so that no
marker of the cut's own edges reaches the band. Memories whose cuts touch
are checked together. Each memory is also cut from the same GDS alone and
checked the same way, and a placed memory's marker that matches one of its
own is the kit's layout, which sign-off takes as right. It is listed and
not counted. Any other marker in the band fails the check.

``make macro-edge-drc-test`` builds two of the kit's banks from its GDS,
upper edge to upper edge as the partition stacked them before, and 2 um
apart. The check fails the first with the markers of the old partition,
its NW.b markers at the same offsets from the bank's corner, and passes the
second.

.. code-block:: text

   FAIL macro_edge_drc abutted main M2.b: 1034 markers, at (0.410, 136.970); (1.235, 136.970); (1.725, 136.970)
   FAIL macro_edge_drc abutted main NW.b: 4 markers, at (0.390, 136.970); (285.940, 136.970); (416.890, 136.970)
   PASS macro_edge_drc abutted maximal: no marker in the band
   macro_edge_drc PASS: spaced both decks, 1 groups

On the release run the check passed at both levels. At the top, the
capture and table memories draw 40 Metal1 pin shapes off the 5 nm grid
within 3 um of their edges, which each memory draws alone as well. They
are the kit's and listed as such.

The release run's ``make signoff`` ran the check as its last step.

.. code-block:: text

   macro_edge_drc rake_cluster: 3 macros in 2 groups, band 3.0 um about each edge (27397 um2), cut 22.0 um beyond it, 1 memories alone
   macro_edge_drc PASS: rake_cluster both decks, 2 groups
   macro_edge_drc faial_rake: 17 macros in 10 groups, band 3.0 um about each edge (142586 um2), cut 22.0 um beyond it, 3 memories alone
   NOTE macro_edge_drc faial_rake main metal1_pin_Offgrid: 40 markers that the memory makes alone, the kit's layout, not counted
   macro_edge_drc PASS: faial_rake both decks, 10 groups

Release run
===========

The release run used a clean clone with an empty build folder and 8
threads for the top's stages and sign-off, 4 for the partition's. The extra
DRC and density runs read a copy of the release run's databases and of its
record's partition sign-off in a checkout of their own, since the top's DRC
treats the partitions as black boxes only where a passing partition run
stands, and ``make signoff`` rewrites that run.

=========================================  ========  =========  ==========================================
Step                                       Commit    Time (s)   Outcome
=========================================  ========  =========  ==========================================
``make top-eco``, both levels from empty   b8a3f5a   2,989      both databases of record
``make record``                            b8a3f5a   1,590      both levels SIGNOFF PASS, record renewed
                                                                at both levels
``make signoff``                           42591d1   4,118      every step passed, both levels SIGNOFF
                                                                PASS, no stage rebuilt
``make handoff``, ``make handoff-check``   42591d1   230        both passed, and handoff-check-test
``signoff run --release``, both levels     42591d1   215, 877   SIGNOFF PASS at both levels
``make density``                           b8a3f5a   2,350      no window over a maximum, 12 minima at
                                                                each level
``make drc-extra`` on the top              b8a3f5a   9,571      drc passed, 3 of 3 items, no marker in
                                                                any deck
=========================================  ========  =========  ==========================================

.. code-block:: text

   SIGNOFF PASS rake_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS faial_rake: 32 passed; not applicable: frozen, rebuilt
   setup/func/slow_1p08V_125C 0.41006 ns (at least 0), u_cluster0/sum_slot0[3] to u_combiner/combined_slot0[19]$_DFF_P_/D
   PASS clk_bb_skew_u_cluster0_ns                0.4203 ns against at most 0.5 ns, memories included
   PASS ir_sum VSS 9.124 mV, 0.760% of 1.2 V, limit 3% (36.0 mV)
   PASS antenna_strict faial_rake: 0 gates over 220 of 0 over 200, 658 s
   macro-edge-drc 1224 s
   make signoff: every step passed

   signoff run build/signoff_variants/drc_extra/faial_rake.toml --only drc -j 4 --out build/signoff/top_drc_extra
   PASS  drc          3 of 3 items passed, 9571 s

Release 1.5 against release 1.4
===============================

The table compares the release runs of both releases. Slacks are in ns at
the slow, typical and fast corners.

===================================  =============================  =============================
Figure                               Release 1.4                    Release 1.5
===================================  =============================  =============================
memory edge markers, partition       NW.b and M2.b along banks 1    none
                                     and 2
partition setup, func                +1.074 / +2.860 / +3.219       +0.568 / +2.784 / +3.194
partition hold, func                 +0.304 / +0.232 / +0.089       +0.306 / +0.240 / +0.066
partition wire length                840,718 um                     866,762 um
partition cell area, placed cells    270,035 um2, 18,866            269,939 um2, 18,881
partition power, workload            48.92 mW                       48.96 mW
top setup, func                      +0.296 / +1.469 / +1.882       +0.410 / +1.594 / +1.966
top setup, shift                     +19.179 / +20.976 / +21.968    +18.964 / +20.850 / +21.891
top hold, func                       +0.200 / +0.182 / +0.117       +0.213 / +0.140 / +0.073
top hold, shift                      +0.321 / +0.203 / +0.114       +0.213 / +0.140 / +0.073
flat worst setup and hold            +0.296, +0.099                 +0.460, +0.073
clk_bb insertion, func and shift     3.19, 3.59 ns                  3.22, 3.62 ns
skew, hierarchy and partition        0.641, 0.470 ns                0.592, 0.420 ns
clk_bb flops behind a gate           95.50% of 7,051                95.50% of 7,051
scan flops on chains                 7,223                          7,223
power, workload                      212.53 mW                      212.53 mW
IR, partition VDD and VSS            0.177%, 0.160%                 0.140%, 0.216%
IR at feed points, top VDD and VSS   0.560%, 0.558%                 0.560%, 0.558%
summed IR, VDD and VSS               0.725%, 0.704%                 0.688%, 0.760%
current density, top and partition   0.232, 0.327 of limit          0.233, 0.332 of limit
view pessimism                       +0.009 to +0.153 ns            +0.010 to +0.142 ns
antenna, stricter reading            top one gate at 200.2          no gate over 200
top wire length, vias                1,525,509 um, 120,793          1,524,740 um, 120,567
top placed cells                     20,704                         20,690
===================================  =============================  =============================

The partition's worst setup path now runs from bank 0's B_DOUT[2] to
u_delay/read_word[2], which placement put north of the stack. Both the
bank's clock and its output pass the channel's east mouth. The clock's
repeater, an sg13g2_buf_16, brings the bank's clock pin to 1.917 ns against
1.532 ns at the capturing register, and the output runs about 1,700 um
through four buffers in 1.14 ns. The path meets timing by 0.568 ns at the
slow corner with OCV and the 250 ps uncertainty.

.. code-block:: text

   1  157.9281    0.0769    0.1277    1.6853 ^ clkbuf_1_0_1_clk_bb/X (sg13g2_buf_16)
   4  103.8945    0.0611    0.2130    1.8982 ^ u_delay/channel_repeater_1486136/X (sg13g2_buf_16)
                  0.0941    0.0191    1.9173 ^ u_delay/g_bank[0].u_history/u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
   1   44.1826    0.1687    5.6570    7.5743 ^ u_delay/g_bank[0].u_history/u_macro/B_DOUT[2] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   1  235.9454    0.1927    0.2485    8.3691 ^ u_delay/channel_repeater_346022/X (sg13g2_buf_8)

The top's worst setup path runs from u_cluster0's sum_slot0[3] into the
combiner's adder, where an sg13g2_xnor2_1 drives 114 fF at a slew of
1.47 ns. The top's worst hold slack, +0.073 ns at the fast corner, is the
scan path from u_dfe/candidate_slot1[19] to u_clock/region_enable[3].

Failed, not run and open
========================

- The partition's setup slack fell from +1.074 to +0.568 ns, on the bank
  output path above. It is met, and no run tried to move read_word into
  the channel or to keep the bank clock off the mouth.
- The top's hold slack at the fast corner fell from +0.117 to +0.073 ns on
  a scan path. It is met.
- The partitions' edges at the top were not cut and checked with the
  kit's decks. The partition's rows start 10 um inside its edge and the
  top's rows stop 10 um short of it.
- The memory edge check does not count the 40 Metal1 pin shapes off the
  5 nm grid that the top's memories draw alone. They are the kit's layout.
- Release 1.4's own GDS was not run through ``make macro-edge-drc``, since
  no copy of it was at hand. The test's abutted banks give NW.b markers at
  the same offsets from the bank's corner.
- The release run built both levels at b8a3f5a and ran ``make signoff`` at
  42591d1 in the same checkout. The commits between change the memory
  edge check and the picture's script, and no flow input.
- Earlier open points stay: mutant survivors whose outcome no port shows,
  the top IR solver's lumped partition current, the boundary check in the
  functional mode only, the hand-off Liberty at an ideal edge for hold, and
  the clk_bb cycle in which a clk_cfg write to CODE12, CODE6 or SCALE counts.
