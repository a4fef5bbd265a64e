.. ============================================================================
.. cluster_place_four_fingers.rst
.. Partition placement with four fingers per cluster
.. ============================================================================

=============================================
Partition placement, four fingers per cluster
=============================================

.. sectnum::

Run
===

The partition flow (``make cluster-place``) ran on commit 4750d03 with
FINGERS_PER_CLUSTER at 4, four threads, synthesis to detailed placement. It
was the first synthesis of the partition, and its cell count decided the
number of fingers.

Result
======

Synthesis mapped 19,404 cells, including the three history macros and 1,637
flops. The core was sized from that area at 52% utilization.

.. code-block:: text

   Design area 581602 um^2 52% utilization.
   PASS utilization      floorplan 51.98% (target 52 +- 1), placed 51.84%
   PASS scan_chains      scan_in[0] 819 flops to scan_out[0], scan_in[1] 818 flops to scan_out[1]

Placed timing at the slow corner had no violation. The worst path ran from
the rate register of the configuration to the slot 0 sum register at the
north pins, with 1.506 ns of slack.

Decision
========

The count lies 2,404 cells above the estimate of 17,000. The same RTL with
three fingers per cluster synthesized to 14,646 cells, 2,354 below it, so
FINGERS_PER_CLUSTER was set to 3 (record "Partition placement, three
fingers").

==========================  ===========  ============
Figure                      Four         Three
==========================  ===========  ============
cells at first synthesis    19,404       14,646
placed standard cells       22,353       17,141
core (um)                   893 x 1,251  893 x 1,123
slow-corner worst slack     +1.506 ns    +1.520 ns
==========================  ===========  ============

Not checked
===========

This run stopped at detailed placement. No clock tree, routing or sign-off
run was made on the four-finger partition.
