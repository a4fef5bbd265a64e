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
release run    299b087     the base top from an empty build folder at f1df8c1, then the
                           stage and ``make record`` at 7bd0aa0 and ``make signoff``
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

The worst setup path of the top stays the sample bus to the far
partition, and it lost 23 ps. The branch of sample_word[55] behind
wire11007 rose from 50.8 to 61.3 fF, and that buffer and the next took 22
ps more, since the set term of the patch runs beside it at the west end of
the strip.

.. code-block:: text

   release 1.2   2   50.8244  0.1052  0.2689  4.2104 ^ wire11007/X (sg13g2_buf_4)
   release 1.3   2   61.2578  0.1211  0.2816  4.2251 ^ wire11007/X (sg13g2_buf_4)
   release 1.3   setup/func/slow_1p08V_125C  0.47845 ns,
                 u_sample_in/sample_word[55]$_DFF_P_/Q to u_cluster3/sample_in[55]

Release run
===========

The release run used a clean clone with an empty build folder and 8
threads for the top's stages and sign-off, 4 for the partition's.

=========================================  ========  =========  ==========================================
Step                                       Commit    Time (s)   Outcome
=========================================  ========  =========  ==========================================
``make top-eco``, both levels from empty   f1df8c1   4,375      release 1.2's databases, bit for bit
                                                                 (DEF and netlist of the top equal)
``make record``, with the ECO stage and    7bd0aa0   2,336      both levels SIGNOFF PASS, record renewed
the patched RTL's synthesis
``make signoff``, first                    1f8f0fe   4,696      every step passed but
                                                                saturation-masks-test
``make signoff``                           299b087   4,427      every step passed
``make handoff``, ``make handoff-check``   299b087   227        both passed, and
                                                                handoff-check-test
``signoff run --release``, both levels     299b087   410, 1240  SIGNOFF PASS at both levels
``make drc-extra`` on the ECO'd top        28bbe82   14,614     drc passed, 3 of 3 items, no
                                                                marker in any deck
``make density`` on the ECO'd top          28bbe82   2,080      no window over a maximum, 12 minima
=========================================  ========  =========  ==========================================

The first ``make signoff`` failed one step, the break test of the mask
and wire comparisons. The wire comparison failed the broken copy as it
should, but its summary line does not name the moved net, which the test
looked for there. The test now reads the summary and the line that names
the net, and the second ``make signoff`` ran every step again in the same
checkout at 299b087, with the spare use check that the commits after
1f8f0fe add.

A first ``make record RECORD_LEVELS=faial_rake`` stopped on the top's
sign-off at the lvs check, since this build folder held no sign-off of the
partition to stand for its inside, and was followed by ``make record`` of
both levels. The extra DRC and density runs read the ECO'd top of trial 4
in the development build folder, whose GDS equals the release run's layer
for layer (``gds_layer_diff.py``, 0 masks changed), since the two DEFs and
netlists are equal. The extra rules' latch-up part alone took most of
the 4 h 3 min.

.. code-block:: text

   signoff run build/signoff_variants/drc_extra/faial_rake.toml --only drc -j 4 --out build/signoff/top_drc_extra
   PASS  drc          3 of 3 items passed, 14608 s

The top's sign-off passed 33 checks, among them frozen (11 of 11),
equiv and rtl against the patched RTL, faults (11 of 11), drc and lvs and
record (18 of 18). The project's own steps gave the lines below.

.. code-block:: text

   PASS gds_layer_diff 5 masks changed: Metal1 Via1 Metal2 Via2 Metal3, every held layer unchanged
   PASS def_route_diff 44 patched and 4 released nets rewired on 4 layers, every other net, cell, port and supply shape unchanged
   PASS spare_use 154 spares tied and open, 14 used as the patch names them
   PASS saturation_paths  14 spare cells, max paths at the slow corner
   PASS saturation_paths  14 spare cells, min paths at the fast corner
   PASS coverage  7223 scan flops, 7223 on chains, 76 spare flops apart
   PASS clk_bb_gated_share_pct  95.50% of 7051 flip-flops behind a clock gate against at least 90%
   PASS ir_sum VDD 8.698 mV, 0.725% of 1.2 V, limit 3% (36.0 mV)

Release 1.3 against release 1.2
===============================

The table compares the release runs of both releases. Slacks are in ns at
the slow, typical and fast corners, and the partition's figures are
unchanged to the last digit.

===================================  =============================  =============================
Figure                               Release 1.2                    Release 1.3
===================================  =============================  =============================
top setup, func                      +0.501 / +1.555 / +1.949       +0.478 / +1.555 / +1.949
top setup, shift                     +19.114 / +20.904 / +21.913    +19.101 / +20.896 / +21.908
top hold, func and shift             +0.233 / +0.146 / +0.092       +0.233 / +0.146 / +0.092
flat worst setup and hold            +0.539, +0.085                 +0.516, +0.084
new paths, setup slow and hold fast  none                           at least +2.560, +0.209
clk_bb insertion, func and shift     3.15, 3.61 ns                  3.16, 3.62 ns
skew, hierarchy and partition        0.615, 0.470 ns                0.614, 0.470 ns
clk_bb flops behind a gate           95.52% of 7,050                95.50% of 7,051
scan flops on chains                 7,221                          7,223
power, workload                      212.14 mW                      212.16 mW
IR at feed points, top VDD and VSS   0.560%, 0.558%                 0.560%, 0.558%
summed IR, VDD and VSS               0.725%, 0.704%                 0.725%, 0.704%
current density, top and partition   0.235, 0.327 of limit          0.235, 0.327 of limit
view pessimism                       +0.009 to +0.133 ns            +0.009 to +0.134 ns
top wire length, vias                1,503,712 um, 119,518          1,508,815 um, 119,731
cells, places, fillers               release 1.2's                  unchanged
changed masks                        none                           5
===================================  =============================  =============================

The new paths' least setup slack is on STATUS[4]'s next state
(+2.560 ns), and their least hold slack on IRQ_ENABLE[4]'s scan output into
the next flop of its chain (+0.209 ns). STATUS[4] sits on the ungated branch
of clk_bb, so the gated share fell by one flop in 7,051.

Failed, not run and open
========================

- Trial 1 met every check but moved 30 nets outside the patch, among them
  the clk_bb trunk root, and changed eight masks. Trials 2 and 3 ended with
  router violations at spare outputs under held Metal2.
- Four nets outside the patch's logic are released and routed again:
  u_profile/_0442_, _0473_, _0474_ and the capture memory's tie net
  net442. Their pins are unchanged.
- The ECO was run on release 1.2's database alone. The top was not
  implemented again from the patched RTL, whose synthesis serves only the
  equivalence check.
- The extra DRC and density runs read the development build's ECO'd top,
  equal to the release run's, and not the release run's own files.
- Sign-off's standard mutant draw put none of its 50 mutants in the new
  logic, so the eleven planted faults stand for it in CI. Two review draws
  (``--seed 2`` and ``--seed 3``) left one survivor in the new area, the
  AGC's window_open held at 1, which a stronger clk_bb reset test now
  catches, and five in release 1.2's logic that have no test yet:
  rake_clock.sv line 46 (region_enable never reset), rake_axi.sv line 102
  (!quiesce stuck at 1 in start_write), cluster_cfg.sv line 72 (a weight_q
  bit stuck), rake_profile.sv line 152 (load_step) and
  rake_packet_ctrl.sv line 411 (table_go).
- The new directed tests run inside test=agc, since the bench check allows
  twelve runs and the design has twelve.
- The open points of release 1.2 stay: the worst path set by the floorplan,
  the IR solver's lumped partition current, 38 short nets with long-wire
  buffers, and the mutant survivors of doc/plan.rst.
