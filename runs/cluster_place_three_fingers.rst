.. ============================================================================
.. cluster_place_three_fingers.rst
.. Partition placement with three fingers per cluster
.. ============================================================================

==============================================
Partition placement, three fingers per cluster
==============================================

.. sectnum::

Run
===

``make cluster-all`` ran on commit f4310f1 with FINGERS_PER_CLUSTER at 3,
four threads, from synthesis to detailed placement, then the floorplan check,
``signoff run --early`` and the picture.

Result
======

Synthesis mapped 14,646 cells, including the three history macros and 1,399
flops. The core was sized again from the measured area, and its height fell
from 1,251 um to 1,123 um at the same width.

.. code-block:: text

   placed_cells                17141
   utilization                 51.92 %
   core_width                 893.28 um
   core_height               1122.66 um
   slow_setup_wns              0.000 ns
   slow_setup_tns              0.000 ns
   slow_worst_slack            1.520 ns

The worst path runs from the rate register of the configuration to a half
sum of finger 1. It holds the despread adder tree behind the rate select,
with 1.52 ns to spare at the slow corner. The next paths are the other half
sums, all within 0.2 ns of it.

.. code-block:: text

   PASS utilization      floorplan 51.92% (target 52 +- 1), placed 51.92%
   PASS orientation      banks 0 to 2 are MX/R0/MX (target MX/R0/MX)
   PASS stack            bank 0 0.08 um east and 0.00 um north of the core corner, channel 70.00 um (target 70), bank 2 0.00 um above bank 1
   PASS scan_chains      scan_in[0] 700 flops to scan_out[0], scan_in[1] 699 flops to scan_out[1], 1399 of 1399 flops on a chain
   SIGNOFF PARTIAL rake_cluster (not signed off): 4 passed; not applicable: placement

Observations
============

The placer leaves the east channel beside the macros almost empty and packs
the fingers into the north part, as planned. The west corner above bank 2 is
also left free, because the fingers are drawn toward the sample pins and the
sum pins at the north edge.

The flow's buffer removal takes out the strong buffer of the configuration's
leaf gate (``u_cfg/u_config_gate/u_driver``). The gate then drives its 100
or so registers alone until the clock tree is built, which will buffer that
net. This is not yet checked against the clock-pin slew limit.

Not checked
===========

Placed timing uses placement parasitics and ideal clocks. Hold, shift mode,
clock tree, routing and every layout check of sign-off are not yet run.
