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

Not run
=======

- The run checked the top of the flow of commit 6f18dad. The clean
  rebuild's top, which has other ECO buffers and wires, was not checked with
  the extra rules before the release.
- Metal density was not checked.
- Inside the partitions the top run relies on the partition's own DRC,
  which includes the extra rules.
