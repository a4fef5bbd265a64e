.. ============================================================================
.. top_place_first.rst
.. First top placement on the partition's views
.. ============================================================================

=====================================
Top placement on the partition views
=====================================

.. sectnum::

Runs
====

``make top-all`` ran three times on the three-finger partition's views,
taken from its placed database, with four threads. The first two failed and
changed the clock gate placement script. The third is the placement of
record.

First run, overlap after repair
===============================

Detailed placement stopped on an overlap between a fixed trunk cell and its
neighbour.

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    u_clock/region_enable\[3\]$_DFF_PN0_ (sg13g2_sdfrbpq_2) overlaps u_clock/g_region\[3\].u_gate/u_gate (sg13g2_slgcp_1)
   [ERROR DPL-0033] detailed placement checks failed.

The gate, its enable flop and its buffer are placed side by side and fixed.
Repair then sized the enable flop up from sg13g2_sdfrbpq_1 (16.80 um) to
sg13g2_sdfrbpq_2 (17.28 um), and the legalizer cannot move a fixed cell off
its neighbour.

Second run, don't-touch
=======================

The trunk cells were marked don't-touch. Global placement then stopped,
because timing-driven repair could no longer buffer the flop's input net.

.. code-block:: text

   [ERROR RSZ-3006] Failed to insert buffer before loads for net enable_next\[0\]

Fix
===

The don't-touch mark was removed, and each trunk cell keeps two spare sites
(0.96 um) on its east side, enough for the next drive strength. The enable
flop stays within 5 um of its gate, which the floorplan check requires.

Result
======

The third run placed with no violation at the slow corner.

.. code-block:: text

   placed_cells                14788
   core_width                3744.48 um
   core_height               1568.70 um
   slow_setup_wns              0.000 ns
   slow_setup_tns              0.000 ns
   slow_worst_slack            0.108 ns
   strip_height               423.36 um
   strip_utilization           31.31 %
   PASS channels         30.24, 30.24, 30.24 um (at most 40)
   PASS gates            7 regional gates fixed on the trunk, each beside its enable flop

The worst paths run from the DFE decision register into the slot 1
candidate registers. They add taps 4 and 5 of the previous pair to the
partial sum, one 20-bit add and a sign select, and have 0.11 ns left at the
slow corner with 0.25 ns of uncertainty.

======================  ==========  ==========  ==========
Figure                  Run 1       Run 2       Run 3
======================  ==========  ==========  ==========
stage reached           3_4 repair  3_3 global  3_5 detail
slow-corner WNS         n/a         n/a         0.000 ns
worst slack             n/a         n/a         +0.108 ns
======================  ==========  ==========  ==========

Open
====

The partition views come from its placed database, so the partition's clock
insertion is not in them yet. The views must be taken again from the clock
tree stage before the top's tree is built. The combiner and DFE are pulled to
the middle of the strip rather than to the east edge beside the FEC pins.
The DFE candidate paths have little margin for the skew that the clock tree
will add. Hold at the fast corner is not repaired at this stage.
