.. ============================================================================
.. top_drc_extra.rst
.. Top-level DRC with the kit's extra rules
.. ============================================================================

=====================================
Top DRC with the kit's extra rules
=====================================

.. sectnum::

Run
===

The top's sign-off leaves out the kit's extra DRC rules, as a release of
over 10,000 cells does. They were run once on their own, in the background
with raised patience and an output folder of their own, on the routed top of
the flow of commit 6f18dad (the database of record before the clean rebuild,
with the partition of commit 96960d5). The configuration was a copy of the
top's with ``extra_rules = true`` and ``patience = 12``, run as
``signoff run --only drc``.

The run took 11,874 s (3 h 18 min) on one core a deck part, and found no
marker among its 862 rules.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11874 s
           note: black boxes, not checked inside: rake_cluster (passed in .../cluster_routed3/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Time by deck part
=================

The deck runs in parts, each in a KLayout process of its own, four at a
time. The main rules ended 22 minutes after the start. The latch-up rules
LU.c and LU.c1, which measure every transistor's distance to a substrate or
well tie over the flat 6 mm2 die, took the rest. The table gives each part's
time and markers.

=================================  ===========  =========
Part                               Time         Markers
=================================  ===========  =========
main rules (front, back, wells)    22 min       0
extra part 0                       5,707 s      0
extra part 1                       923 s        0
extra part 2                       362 s        0
extra part 3                       355 s        0
extra part 4 (LU.c, LU.c1)         3 h 12 min   0
extra part 5                       210 s        0
=================================  ===========  =========

Stricter antenna reading
========================

The kit's antenna deck credits a gate with any driver on its net, even one
that only a higher metal joins, so a gate can stand alone on a long lower
wire while that layer is etched. A copy of the deck that gives no such
credit, made at run time outside the repository, ran on sign-off's GDS of
each level of the clean rebuild (runs record "Clean rebuild and sign-off").
The partition's took 312 s and found nothing. The top's took 725 s and
found two gates, both inputs of repair buffers in the capture region below
the first capture memory, each marked on Metal3 and every layer above.

======================================  =================  ===============  ===============
Gate                                    Net                Place (um)       Metal3 ratio
======================================  =================  ===============  ===============
u_capture/g_bank[0].u_sram/place6952    u_capture/net7887  375.3, 1,445.1   271 against 200
u_capture/g_bank[0].u_sram/place6827    u_capture/net7884  301.4, 1,445.1   320 against 200
======================================  =================  ===============  ===============

Both nets are driven by sg13g2_buf_8 repair buffers about 0.74 mm to the
east, and their Metal3 wire makes nearly all of the ratio.

A targeted fix was tried at commit 300196f. The top's ECO put an
sg13g2_antennanp beside each cell input of the two nets and routed them
again, and ``make signoff`` ran on the result. It cleared the two gates but
moved other wires, and the stricter reading of the new top (627 s) then
found five other gates. The table gives the result before and after.

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
gates over 200, stricter reading       2               5
worst cumulative ratio                 320             237
gates over 220                         2               1
top setup slack, func, slow            +0.454 ns       +0.122 ns
=====================================  ==============  ==============

The setup slack fell by 0.33 ns on the path from sample_word[7] to the AGC's
low_cycle[4], whose wires the second round rerouted, and the top's record
check failed on it. The targeted insertion does not converge, so it was
reverted, and release 1.0 keeps the two gates of the first table. A fix
needs the ECO's own antenna repair to read the stricter rule, so that the
diodes and the rerouted nets are judged together.

Not run or open
===============

- Two gates of the released top exceed the stricter antenna reading, at
  cumulative ratios of 271 and 320 against 200.
- The run checked the top of the flow of commit 6f18dad. The clean
  rebuild's top, which has other ECO buffers and wires, was not checked with
  the extra rules before the release.
- Metal density was not checked.
- Inside the partitions the top run relies on the partition's own DRC,
  which includes the extra rules.
