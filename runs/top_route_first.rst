.. ============================================================================
.. top_route_first.rst
.. First clock trunk, routing and GDS of the top level
.. ============================================================================

==================================
Top clock trunk and first routes
==================================

.. sectnum::

Runs
====

``make top-final`` took the top from its placed database through the clock
trunk, the trees below it, global and detailed routing, fill and the GDS
merge, with eight threads. The partition views came from the routed
partition of commit 96960d5, one corner a session. Three runs decided the
flow below.

Run 1 (flow of commit 3cdc68d)
==============================

The trunk script built the H-tree and the tree builder grew nine trees below
its leaves. Padding put one to 17 sg13g2_buf_4 stages in front of the top's
trees. Global routing had no overflow, and repair left +0.027 ns of setup
slack. Detailed routing ended with no violation in 10 min 31 s. Three faults
followed.

.. code-block:: text

   [WARNING ODB-0383] clk_pad_cfg_buffer_147961 is marked do not touch and will be
                      skipped in global connections.
   [ERROR] LEF Cell 'rake_cluster' has no matching GDS/OAS cell. Cell will be empty.
   finish report_wns: wns max -0.60

The trunk and padding buffers were marked dont_touch before the first
``global_connect``, which then passed over all 57 of them, so their supply
pins stayed unconnected in the database. The GDS merge had no partition GDS.
Detailed routing took 0.63 ns from the combiner's worst path, whose mask
flop drives 0.27 pF with a slew of 1.67 ns. The netlist also gave each trunk
buffer its output net's name, which Icarus refuses.

The supplies are now joined before the cells are marked, the buffers carry a
``_buffer`` suffix, the merge reads the partition's 6_final.gds, and repair
keeps 0.3 ns of setup margin after the tree and after global routing.

Run 2 (commit c6b2474)
======================

The second run routed clean and wrote the GDS, with no cell left out of the
supplies. One path family still missed setup.

.. code-block:: text

   Startpoint: u_cluster0 (rising edge-triggered flip-flop clocked by clk_bb)
   Endpoint: u_combiner/combined_slot0[19]$_DFF_P_
        2    0.22    1.39    2.85    4.17 ^ u_cluster0/sum_slot0[3] (rake_cluster)
        1    0.15    1.93    1.77    7.06 ^ u_combiner/_1674_/Y (sg13g2_nor2_1)
                                    -0.17   slack (VIOLATED)

The partition's sum outputs leave through its small port buffers, whose
delay grows by about 6 ns/pF in the partition's view, and the sums of
u_cluster0 cross about 2 mm of the strip to the combiner. Global routing
estimated 0.42 ns less than the routed wires gave. Each partition output now
gets a sg13g2_buf_8 beside its pin before global routing, which then drives
the long wire.
