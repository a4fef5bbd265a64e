.. ============================================================================
.. release_1_3.rst
.. Release 1.3 metal-only ECO of the top
.. ============================================================================

=============================
Release 1.3 metal-only ECO
=============================

.. sectnum::

Runs
====

Release 1.3 adds the STATUS saturation flag and its interrupt enable
(design review, item L1) as a spare cell ECO on the routed top of release
1.2. The RTL change is a patch that make applies to a copy, the base top is
rebuilt from release 1.2's sources, and the ECO stage ``make
top-saturation`` reconnects 14 spare cells on it (runs record "STATUS
saturation flag, spare patch"). Four trials on release 1.2's database of
record decided the stage, and a release run then rebuilt the base top from
an empty build folder and ran the stage and every sign-off step.

=============  ==========  ==============================================================
Run            Commit      What it did
=============  ==========  ==============================================================
trial 1        b16827e     the patch routed by the flow's own ECO steps
trial 2        3f4ebb2     the changed nets routed alone, every other net held
trial 3        19b0f2a     trial 2 with three profile nets released and an xor2 for the
                           inverter under the clock trunk
trial 4        28bbe82     trial 3 with the capture memory's tie net released as well
release run    7bd0aa0     the base top from an empty build folder at f1df8c1, then the
                           stage, ``make record`` and ``make signoff``
=============  ==========  ==============================================================

Trials
======

Trial 1, the flow's own ECO route
---------------------------------

The first stage applied the patch to release 1.2's 6_final.odb, destroyed
the wires of the 44 changed nets and ran global_route -start_incremental,
-end_incremental and detailed_route, as the top's timing ECO does. It routed
clean in 308 s with no antenna violation, and sign-off passed every layout
and timing check. But the router rerouted 62 nets, 30 of them outside the
patch, among them clk_bb_trunk_root, clk_cfg_root, clk_bb_free0 and the leaf
nets of two clock regions, and four signal nets of the profile and DFE
units. Eight masks changed, Metal2 to Metal5 and Via1 to Via4.

Trial 2, every other net held
-----------------------------

The stage was rebuilt on a session that reads the release's DEF, makes
every net that the patch leaves alone a special net with its shapes as
special wires, routes the changed nets alone on Metal2 and Metal3 and
writes their wiring onto the release database. A net that only gains pins
keeps its wiring and gains a branch from its nearest segment (runs record
"Spare reconnection routed on the release 1.2 top"). The router stopped at
10 shorts after 52 iterations.

.. code-block:: text

   violation type: Short
     srcs: net:u_profile/_0442_ net:status_events\[4\]
     bbox = (1889.6600, 1256.4950) - (1889.8600, 1256.7850) on Layer Metal2
   violation type: Short
     srcs: net:clk_bb_trunk_root net:u_axi/irq_next
   [ERROR FLW-1126] 10 routing violations remain on Metal2 to Metal3.

Each short lies on an output pin of a spare. The spares' inputs were tied
in release 1.2 and so had their access kept, but their outputs were open,
and other nets' Metal2 was free to pass over them. A scan of every spare
output against the release's Metal2, over all 602 output pin shapes, found those
of the flop, o21ai, mux2 and or2 of cluster r0_c3 lie under three nets of
the profile unit, the inverter of cluster r1_c3 under the clk_bb trunk, and
the buf_8 of cluster r1_c0 under a capture memory's tie net.

Trials 3 and 4, released nets
-----------------------------

The patch now names the nets that cover its spares' outputs, and they are
routed again with its own nets. The clock trunk stays held, and the
inverter under it gives way to the cluster's xor2 with one input on the
tie-high net. Trial 3 released the three profile nets and ended at one
violation, at the buf_8 beside the AGC, when it was stopped after 20
iterations. Trial 4 released the memory's tie net too and converged to no
violation after 22 iterations, in 90 s of detailed routing. The four released nets ran on Metal2
and Metal3 in release 1.2, so they change no further mask.

The stage took 259 s on 8 threads, 106 s of it in the held session and
115 s in the flow's finish step. No net outside the patch moved, and five
masks changed.

