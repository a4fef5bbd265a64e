.. ============================================================================
.. release_1_2.rst
.. Release 1.2 rebuild of the top by data flow
.. ============================================================================

===================
Release 1.2 rebuild
===================

.. sectnum::

Runs
====

Release 1.2 changes no RTL. It places the top's units by their data flow,
feeds sign-off's IR runs at the points the chip can reach, puts an antenna
diode at each of the top's inputs with antenna values on both hand-off LEFs,
and writes the partition's views with setup tabled over the input edge
(design review, section Findings on release 1.1). Four development builds of
the top on release 1.1's partition decided the flow, and one release run
from an empty build folder then built and signed off both levels.

=============  ==========  ======================================================
Run            Commit      What it built
=============  ==========  ======================================================
trial 1        32e0762     the top with the ADC units held, on the 1.1 views
trial 2        4ea3946     trial 1's placement, the tabled views, ECO to +0.5 ns
trial 3        485ddef     the top from global placement, ECO without delay cells
trial 4        398c6d1     the top from synthesis, register pins clear of the
                           table memory
release run    398c6d1     both levels from an empty build folder, then ``make
                           signoff`` at ffca57c
=============  ==========  ======================================================

Trials
======

Trial 1, the AGC held
---------------------

The floorplan holds the sample register and the AGC in a region at the
west end of the strip through global placement and then releases it. The
AGC's logic settled at x = 337 um, beside the sample register at 149 um,
against 2,400 um in release 1.1. The AGC path rose from +0.090 to +0.551 ns
at the slow corner.

A first window check counted every cell that carries a unit's name and put
the AGC at 434 um, outside its window of 410 um. Of the 1,164 cells, 101
wire and 39 place buffers stand along the AGC's settings nets from the
register file near the middle. The check now takes the centroid of the
unit's own logic and counts the flow's buffers apart.

The top's slack fell to +0.212 ns on a path from u_cluster0's sums to
the combiner. The combiner's first gates, an sg13g2_nand2_1 and an
sg13g2_xnor2_1, drive 58 and 55 fF across the unit at slews of 0.56 and
0.74 ns, and the ECO left them, since it repaired only to +0.1 ns.

.. code-block:: text

   0.212  u_cluster0/sum_slot1[3]                 u_combiner/combined_slot1[16]$_DFF_P_/D
   0.273  u_sample_in/sample_word[44]$_DFF_P_/Q   u_cluster3/sample_in[44]
   0.531  u_profile/u_profile_table/u_macro/A_DOUT[22]  u_profile/profile_data[22]$_DFF_P_/D
   0.551  u_sample_in/sample_word[47]$_DFF_P_/Q   u_agc/low_cycle[3]$_DFF_P_/D

Trial 2, tabled views and a deeper ECO
--------------------------------------

The ECO repaired setup to +0.5 ns, and the views gave setup at the pin's
own edge. The combiner path rose to +0.530 ns and the path to u_cluster3's
sample pins to +0.663 ns, but the AGC path fell to +0.221 ns. The ECO leaves
sg13g2_buf_1 and sg13g2_buf_2 out of its repair, and its fanout and slew
repair then took the delay cells as the weakest buffers left. Two
sg13g2_dlygate4sd3_1 on one sample word net took 1.12 and 1.34 ns.

.. code-block:: text

   2   66.0756  0.4308  1.1177  5.4713 ^ fanout12441/X (sg13g2_dlygate4sd3_1)
   9  123.2165  0.7806  1.3364  6.8077 ^ fanout12531/X (sg13g2_dlygate4sd3_1)

The ECO now keeps the three delay cells out of design and setup repair and
gives them back to hold repair.

Trial 3, a diode too far from its pin
-------------------------------------

With the partition views among the inputs of every stage from global
placement on, the top was placed again and global routing stopped on the
diode bound.

.. code-block:: text

   [ERROR FLW-0743] An input pin's antenna cell stands 55.0 um from its pin, over 50 um.

The diode of s_axi_wstrb[1] stood 55 um from its pin. The register pins
reached x = 2,081.76 um, and the profile table starts at 2,082.66 um with a
keep-out of 10 um below the north edge, so the last pins' port buffers and
diodes had no site under them. The register pins now end 20 um west of the
first table memory, which the pin script finds by query. The farthest
diode then stood 36.9 um from its pin, at adc_sample[17].

Trial 4
-------

Built from synthesis with every change, trial 4 met the aim of +0.40 ns.
Its sign-off timing gave +0.501 ns of setup and +0.092 ns of hold, and its
worst path ran to the far partition.

.. code-block:: text

   0.501  u_sample_in/sample_word[55]$_DFF_P_/Q   u_cluster3/sample_in[55]
   0.580  u_cluster0/sum_slot1[3]                 u_combiner/combined_slot1[16]$_DFF_P_/D
   0.664  u_profile/u_profile_table/u_macro/A_DOUT[17]  u_profile/profile_data[17]$_DFF_P_/D
   0.727  u_dfe/decision[0]$_DFF_P_/Q             u_dfe/partial_slot0[12]$_DFF_P_/D

Release run
===========

A clean clone of commit 398c6d1 with an empty build folder ran ``make
record`` at the pinned thread counts (four for the partition's flow, eight
for the top's and for sign-off). It built both levels and gave SIGNOFF PASS
at both, in 5,991 s. Commit ffca57c adds the record it wrote, refers the
boundary check's flat port budgets to the top-only session's register and
puts both floorplan checks at the head of ``make signoff``. None of these is
a flow input, and ``make signoff`` at ffca57c in the same checkout rebuilt
no stage. Every step passed in 3,627 s, both levels at SIGNOFF PASS with
their records compared (partition 16 of 16 items, top 18 of 18).

.. code-block:: text

   SIGNOFF PASS rake_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS faial_rake: 31 passed; not applicable: frozen, rebuilt, faults
   PASS ir_sum VDD 8.698 mV, 0.725% of 1.2 V, limit 3% (36.0 mV)
   PASS antenna_strict faial_rake: 0 gates over 220 of 0 over 200, 888 s
   BOUNDARY compare slow, typ, fast PASS
   make signoff: every step passed

``signoff run --release`` then gave SIGNOFF PASS at both levels (377 s and
811 s, each in its own folder), and ``make handoff`` (221 s), ``make
handoff-check`` and ``make handoff-check-test`` passed. ``make record`` and
``make signoff`` together took 9,618 s of wall time, with the other runs of
this record sharing the machine.

The partition's figures equal release 1.1's to the last digit, since its
flow changed only by moving the diode return of its global-route hook into a
shared file. Its IR drop moved from 0.175% to 0.177% with the feed points.

The boundary check failed once on trial 4's database, at the scan inputs.

.. code-block:: text

   FAIL view_optimism_fast_setup_u_cluster0_scan_in scan_in u_cluster0 fast setup: view better than
        flat by 0.013 ns at scan_in[1] (view 4.223, flat 4.209), 2 of 2 pins over 0.010 ns

These paths start at the top's scan_in ports, whose budgets refer to the
register nearest the mean clock arrival. The flat session's mean also
counts the partitions' registers and chose another register, 16 ps later.
With the tabled views the scan inputs' pessimism had fallen below that
offset. The flat session now reads the constraints with the top-only
session's register, and the scan inputs read 0.018 to 0.048 ns pessimistic
at setup.

Results
=======

The table compares release 1.1 (release run 4) with release 1.2 (release
run), slow, typical and fast corners, in ns. The partition did not change.

==================================  =============================  ===========================
Figure                              Release 1.1                    Release 1.2
==================================  =============================  ===========================
rake_cluster setup, func            +1.074 / +2.860 / +3.219       same
rake_cluster setup, shift           +20.208 / +21.576 / +22.373    same
rake_cluster hold                   +0.304 / +0.232 / +0.089       same
faial_rake setup, func              +0.090 / +1.570 / +1.964       +0.501 / +1.555 / +1.949
faial_rake setup, shift             +19.169 / +20.982 / +22.002    +19.114 / +20.904 / +21.913
faial_rake hold, func               +0.187 / +0.116 / +0.055       +0.233 / +0.146 / +0.092
faial_rake hold, shift              +0.149 / +0.089 / +0.036       +0.233 / +0.146 / +0.092
flat setup and hold, worst          +0.091 and +0.052              +0.539 and +0.085
worst top path                      sample_word[20] to             sample_word[55] to
                                    u_agc, 2,272 um                u_cluster3/sample_in[55],
                                                                   2,980 um
top cell area                       300,813 um2                    299,857 um2
top placed cells                    19,948                         20,477
long-wire buffers (wire,            1,679 on 611 nets              1,793 on 620 nets
max_length)
top power, whole block              212.89 mW                      212.14 mW
IR drop, rake_cluster               0.175%, fed over its pins      0.177%, at 228 feed points
IR drop, faial_rake                 0.093%, fed over its pins      0.560%, at 52 strap ends
summed IR drop, VDD and VSS         not measured                   0.725% and 0.704%
current density, worst              0.33 partition, 0.15 top       0.33 partition, 0.24 top
view pessimism, range               +0.013 to +0.244               +0.009 to +0.133
spare cells and ties                192 and 80 a partition,        same
                                    168 and 70 at the top
==================================  =============================  ===========================

The 1.1 worst path's length is the distance between its flops, and the 1.2
path's from the sample flop to u_cluster3's pin. The long-wire count of 1.1
is ``make top-repair-buffers`` on release run 4's database (runs record
"Repair buffers of the release 1.1 top"), and its IR and top current
density figures are those of sign-off fed over the pins (runs record
"Supply feed points"). The top's current density rose with the feed points,
the worst now on TopMetal1 and Metal1 near the partitions' nodes.

Repair buffers
==============

``make top-repair-buffers`` on the database of record gives the nets that
carry long-wire buffers, by driving and loading unit. The largest groups
follow.

=====================================================  ======  ==========  =======  ===========
Driver to loads                                        Nets    Over 400    Buffers  Longest
                                                               um                   (um)
=====================================================  ======  ==========  =======  ===========
u_sample_in to the AGC, capture and four partitions    95      95          695      3,285
u_capture within the unit                              56      49          120      1,481
u_axi to u_agc                                         27      27          84       1,642
u_profile within the unit                              48      37          72       955
u_profile to u_cluster3's load bus                     24      24          65       1,489
u_axi to u_profile                                     29      29          55       952
u_profile to u_cluster0's load bus                     22      22          53       1,222
u_cluster0 and u_cluster3 sums to u_combiner           72      72          169      1,298
u_capture to u_packet_ctrl                             32      32          43       903
=====================================================  ======  ==========  =======  ===========

The AGC now reads the sample word beside its register, but the word still
crosses the strip to the four partitions, and its long-wire buffers rose
from 655 to 695, since the AGC no longer stands on its way east. The AGC's
settings now come 1.6 mm from the register file at the middle, on 27 nets
with 84 buffers, which release 1.1 did not have. Every group is set by the
repair bound of 400 um, which splits each longer net (design review, H3).
582 of the 620 nets span more than 400 um. No buffer was found that the
floorplan no longer needs, so none was removed, and the top's cell area
fell only by 956 um2.

Density
=======

``make density`` on the release top found no window over a maximum and the
same twelve rules under their minima as release 1.1, M5Fil.h the lowest at
1.44%. Its first run started while ``make signoff`` was rewriting the
partition's sign-off folder, so it found no passing partition run to treat
as a black box and checked the partitions inside.

.. code-block:: text

   fail rule/M2.b 4136 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (3112.15, 366.62) ...
   fail rule/NW.b 16 of '5.1.NW.b : Min. NWell space or notch (same net). ...' at (964.31, 366.62) ...

Every marker lies at one height, inside the area of the partitions'
two-port history memories, which a partition's own runs treat as the kit's
black boxes. The run was made again once the partition's run had passed,
and its only failures were the minima. The partition's density run of
release 1.1 stands for release 1.2.

Not run and open
================

- ``make drc-extra``, the kit's extra rules, ran on release 1.1's top only.
  It takes about 3.5 hours and was not repeated on 1.2.
- 38 nets under 400 um of span still carry long-wire buffers, whose routed
  or estimated length exceeded the bound. They were not followed further.
- The top's solver draws each partition's current at one node, so the
  top's drop near the partitions reads high (runs record "Supply feed
  points").
- The ECO's margin of 0.5 ns was chosen for the aim of 0.4 ns. A repair to
  a margin moves more nets on a routed database than one to zero.
