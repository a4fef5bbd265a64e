.. ============================================================================
.. clean_rebuild.rst
.. Both levels rebuilt and signed off from a clean checkout
.. ============================================================================

=====================================
Clean rebuild and sign-off
=====================================

.. sectnum::

Runs
====

``make signoff`` ran in a fresh clone with ``build/`` linked to an empty
scratch folder, with the flow's pinned thread counts (partition 8, top 8,
sign-off ``-j 8``), while the kit's extra DRC rules ran on one core beside
it. Each output line was stamped with the time, and each sign-off step's
wall time went to build/signoff_steps.log.

Run 1 (commit 141414f) started from the empty folder. It built the partition
to GDS and signed it off, and was stopped as it began the top, because the
top's bench and its synthesis stamp changed in the next two commits. Run 2
(commit 6ad79be) went on in the same folder. Every partition stage found its
inputs unchanged and was kept, and the top was built from synthesis. Run 3
(commit 287af77) repeated ``make signoff`` after the record was renewed.

Partition
=========

The rebuilt partition repeats the earlier database exactly. Its sign-off in
runs 1 and 2 gave SIGNOFF PASS, and its record check compared all 16 figures
with runs/signoff.csv without a change in any digit.

.. code-block:: text

   11:31:19 PASS  record       16 of 16 items passed, 0 s
   11:31:19 SIGNOFF PASS rake_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top
===

The top's views of the partition are now written from sign-off's export and
its parasitics of each corner, one corner a session. The partition's mean
register arrival in them moved from 1.302 to 1.321 ns at the slow corner and
from 0.631 to 0.621 ns at the fast corner. Sign-off's extraction sets its
own resistance on each cut layer, and the flow's does not.
The top's placement repair and ECO rounds then made other choices. In run 2
every check of the top passed except the record.

.. code-block:: text

   12:32:17 FAIL  record       16 of 18 items passed, 0 s
   12:32:17         fail excepted_endpoints: 1540, recorded as 1542 (within 0.02)
   12:32:17         fail setup_slack_ns: 0.45411, recorded as 0.22216 (within 0.167)
   12:32:18 SIGNOFF FAIL faial_rake (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The worst setup path of the earlier database, from the combiner's mask flop
to combined_slot0[19], now has 0.867 ns. The worst path is from
u_cluster0/sum_slot1[3] to combined_slot1[16], 0.454 ns, which had 0.621 ns
before. The earlier run counted the input of one antenna diode on the reset
net as an endpoint of the shift mode's reset bound. The rerouted top puts
its diodes on other nets, so two excepted endpoints and one timed endpoint
fewer are counted. Both changes follow from the new views, so the top's
record was renewed with ``make record RECORD_LEVELS=faial_rake`` (commit
f537091), and the partition's rows stayed as they were.

Run 3
=====

Run 3 found every stage of both levels up to date and ran the sign-off
steps alone, in 41 minutes. Both levels gave SIGNOFF PASS with their
records compared, every project script passed, and the top's figures
equalled run 2's in every digit (rtl_simulation_s aside).

.. code-block:: text

   13:16:13 PASS  record       16 of 16 items passed, 0 s
   13:16:14 SIGNOFF PASS rake_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
   13:28:20 PASS  record       18 of 18 items passed, 0 s
   13:28:20 SIGNOFF PASS faial_rake: 31 passed; not applicable: frozen, rebuilt, faults
   13:40:59 make signoff: every step passed

``make handoff`` then built the hand-off views from the same databases in
169 s, and ``make handoff-check`` passed on them.

Runs 4 and 5
============

Run 4 (commit 300196f) carried a targeted antenna ECO, and its top missed
the record by 0.33 ns of setup (runs record "Top DRC with the kit's extra
rules"). Run 5 (commit 2233cfb) followed the revert. It rebuilt both ECO
rounds of the top, which routed again the same 629 nets as run 2, and gave
SIGNOFF PASS at both levels with the records compared.

.. code-block:: text

   15:16:55 PASS  record       16 of 16 items passed, 0 s
   15:16:56 SIGNOFF PASS rake_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
   15:39:41 PASS  record       18 of 18 items passed, 0 s
   15:39:41 SIGNOFF PASS faial_rake: 31 passed; not applicable: frozen, rebuilt, faults
   15:49:49 make signoff: every step passed

Every recorded figure of run 5 equals runs/signoff.csv in every digit, and
``make handoff`` and ``make handoff-check`` passed after it (114 s).

Figures against the record
==========================

The table gives the recorded figures that moved, and the per-corner figures
of the README, before (flow of commit 6f18dad) and after (run 2). All other
recorded figures of both levels are unchanged. scripts/compare_record.py
printed the recorded rows.

=====================================  ==================  ==================
Figure                                 Before              After
=====================================  ==================  ==================
top setup, func, slow / fast           +0.222 / 1.934      +0.454 / 2.012
top hold, func, slow / fast            +0.218 / 0.083      +0.135 / 0.062
top setup, shift, slow / fast          +19.741 / 22.172    +19.921 / 22.170
top hold, shift, slow / fast           +0.280 / 0.083      +0.261 / 0.062
top cell area                          264,699 um2         263,596 um2
top placed cells                       17,484              17,474
top power, workload                    211.32 mW           210.53 mW
top IR drop                            0.12%               0.13%
top wire length                        1,458,684 um        1,460,270 um
flat worst setup / hold                +0.222 / 0.070      +0.480 / 0.062
clk_bb insertion, func / shift, slow   3.14 / 3.56 ns      3.08 / 3.45 ns
skew with memories, slow               0.522 ns            0.496 ns
current density, top, of the limit     0.18                0.23
=====================================  ==================  ==================

Hold moved with the repair's other choices and stays above the ECO's hold
margin of 0.05 ns. The worst hold path, from sample_word to a capture
memory's A_DIN at the fast corner, is the same in sign-off and flat.

Boundary paths
==============

``make boundary-timing`` timed the paths across each partition edge in run
2, once as sign-off times the top (the partition's Liberty view) and once
flat. Its worst slacks follow, in ns, for the slow corner.

==========  ==========  ==============  ==============  ==============
Copy        Group       Setup top/flat  Hold top/flat   Setup diff
==========  ==========  ==============  ==============  ==============
u_cluster0  sample      4.655 / 4.323   0.929 / 0.953   +0.332
u_cluster0  load        5.157 / 4.718   1.431 / 1.441   +0.439
u_cluster0  sum         0.454 / 0.542   2.146 / 2.102   -0.088
u_cluster1  sample      3.132 / 2.740   1.574 / 1.613   +0.392
u_cluster1  load        6.120 / 5.810   1.092 / 1.061   +0.311
u_cluster1  sum         1.376 / 1.464   1.852 / 1.808   -0.088
u_cluster2  sample      2.919 / 2.502   1.651 / 1.723   +0.418
u_cluster2  load        5.796 / 5.340   1.168 / 1.151   +0.456
u_cluster2  sum         2.433 / 2.521   1.066 / 1.022   -0.088
u_cluster3  sample      2.773 / 2.328   2.483 / 2.527   +0.444
u_cluster3  load        4.823 / 4.355   1.513 / 1.473   +0.468
u_cluster3  sum         2.785 / 2.842   1.177 / 1.133   -0.057
==========  ==========  ==============  ==============  ==============

At the fast corner the sample and load rows read 0.108 to 0.174 ns better at
the top than flat, the sums 0.034 ns worse, and no hold row differs by more
than 32 ps. The report splits each difference over 50 ps into its parts.

- Into a partition the view is optimistic. Its setup arc is the partition's
  path from the pin to the first flop less its clock, written without the
  partition's 5% derates, which the top does not apply to a check arc
  (about 0.12 ns at slow). The rest, up to 0.25 ns, is the input
  transition: the arc is taken with an ideal edge at the pin, and the top's
  drivers give 0.5 to 0.8 ns.
- Out of a partition the view is pessimistic by 57 to 88 ps. Its
  clock-to-output arc is longer than the real path through the partition's
  tree, flop and output buffer.

Flat timing passes in all six sessions, so the view's optimism on the input
side hides no violation. Sign-off's top slack holds only with flat timing
beside it, which ``make signoff`` runs.

Wall time
=========

The stages took the wall times below. The partition's stages are from run 1
and the rest from run 2.

=====================================  ==========
Stage                                  Wall time
=====================================  ==========
partition synthesis                    0:12
partition floorplan                    0:09
partition global placement             0:49
partition detailed placement           0:56
partition clock tree                   0:33
partition global route                 2:13
partition detailed route               20:48
partition fill, report and GDS         1:21
partition sign-off, whole              18:32
partition parasitics for the views     0:35
partition views, three corners         0:33
top synthesis                          0:15
top floorplan                          0:16
top global placement                   2:29
top detailed placement                 0:45
top clock trunk and trees              2:42
top global route                       1:11
top detailed route                     6:49
top fill, report and GDS               1:23
top ECO round 1                        6:18
top ECO round 2                        5:52
top sign-off, whole                    12:39
scan shift, both levels                2:55
four-state reset, RTL and netlists     0:17
flat timing, six sessions              2:24
clock figures, six sessions            2:51
boundary timing                        0:33
trunk arrivals, six sessions           2:37
TopMetal2 spacing                      0:04
current density, both levels           0:40
=====================================  ==========

The partition from an empty folder through its sign-off took 46 minutes,
and run 2 took 73 minutes, so a clean ``make signoff`` takes about 100
minutes.

Not run or open
===============

- The partition's stages were built in run 1 and kept in run 2, since
  their inputs' content was unchanged. No single invocation built both
  levels from an empty folder.
- The top's view of the partition is optimistic on input setup by up to
  0.47 ns at slow. Only flat timing covers it.
- The top's DRC leaves out the kit's extra rules. Their own run is in the
  runs record "Top DRC with the kit's extra rules".
