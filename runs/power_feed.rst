.. ============================================================================
.. power_feed.rst
.. IR drop of both levels at their supply feed points
.. ============================================================================

=====================
Supply feed points
=====================

.. sectnum::

Cause and fix
=============

Neither sign-off configuration gave ``power.sources``, so sign-off held each
level at the ideal supply over its supply pins on their top layer. At the
top that was the whole length of each of the 26 VDD and 26 VSS TopMetal2
straps, and in the partition each of its 12 and 12 TopMetal1 straps. The
release 1.1 figures of 0.09% at the top and 0.17% in the partition thus
held only the drop below the pin layer. No layer lies above TopMetal2, so
the chip reaches the top's straps only at their ends, and the partition's
straps only through the top's vias.

``make power-sources`` now reads both databases of record and writes the
feed points into signoff/faial_rake.sources.toml and
signoff/rake_cluster.sources.toml, which each configuration includes after
its locked limits. The top gets both ends of each TopMetal2 strap, and the
generator fails on a strap that stops short of a core edge. The partition
gets each via between the top's TopMetal2 and the partition's TopMetal1
inside a copy, moved into the partition's coordinates by the copy's
transform, and each point must lie on a TopMetal1 wire of its net. All four
copies gave the same 228 points a net, since they stand in one row at the
same height. ``make power-sources-check`` regenerates the files into
build/power/sources and fails on any difference.

``make ir-sum`` adds the levels per rail. The top's sign-off writes voltages
only at instance pins, where each partition copy is one node, and its
segment currents without their direction. The script therefore takes each
feed point's drop along TopMetal2 as the cheapest path of current times
resistance from a strap end, which equals the drop along the path that the
current takes. The drops found agree with every TopMetal2 segment's current
times resistance within 4.5 uV, so no feed point is reached through another
layer. To that it adds the via's current times the TopVia2 resistance spread
over its cuts, and then the partition's own worst drop.

Runs
====

Both levels ran sign-off's ir check alone, on the databases of record of
release run 4, with ``--only ir``, which measures the workload's power
itself. Each run had an output folder of its own and 4 cores.

.. code-block:: text

   signoff run signoff/rake_cluster.toml --only ir --out build/ir_cluster -j 4
   signoff run signoff/faial_rake.toml --only ir --out build/ir_top -j 4
   make ir-sum IR_SUM_TOP=build/ir_top IR_SUM_PARTITION=build/ir_cluster
   make current-density DENSITY_RUN=build/ir_cluster
   make current-density DENSITY_RUN=build/ir_top

The table gives each step's wall time.

=================================  ==========
Step                               Time
=================================  ==========
partition ir run                   131 s
top ir run                         146 s
``make power-sources``             4 s
``make ir-sum``                    25 s
current density, both levels       12 s, 18 s
=================================  ==========

Results
=======

Both runs passed, and the sum stayed well within its limit.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 130 s
           note: static, with ideal supplies: VDD at the 228 points of power.sources; VSS at the 228 points of power.sources
   PASS  ir           2 of 2 items passed, 145 s
           note: static, with ideal supplies: VDD at the 52 points of power.sources; VSS at the 52 points of power.sources
   sum     VDD top 6.575 mV at u_cluster1 (1846.840, 601.340) + partition 2.126 mV at FILLER_131_981 = 8.701 mV
   PASS ir_sum VDD 8.701 mV, 0.725% of 1.2 V, limit 3% (36.0 mV)
   sum     VSS top 6.531 mV at u_cluster2 (1996.720, 571.340) + partition 1.919 mV at FILLER_131_1170 = 8.450 mV
   PASS ir_sum VSS 8.450 mV, 0.704% of 1.2 V, limit 3% (36.0 mV)

The table gives each level's worst drop over its pins, as sign-off judged
it in release run 4, and at the feed points.

=============  ====  ==========================  ==========================
Level          Net   Pins held, release run 4    Feed points held
=============  ====  ==========================  ==========================
rake_cluster   VDD   0.175%, 2.10 mV             0.177%, 2.13 mV
rake_cluster   VSS   0.159%, 1.91 mV             0.160%, 1.92 mV
faial_rake     VDD   0.093%, 1.12 mV             0.560%, 6.72 mV
faial_rake     VSS   0.080%, 0.96 mV             0.558%, 6.69 mV
=============  ====  ==========================  ==========================

The partition hardly moves, since its feed points lie 60 um apart along
each of its straps. The top's worst drop moves to the node at which its
solver joins a middle copy's supply pins. The summed drop per rail follows.

=====  ==========================  ===================  ===============
Rail   Top, worst feed point       Partition            Sum
=====  ==========================  ===================  ===============
VDD    6.575 mV, u_cluster1        2.126 mV             8.701 mV
VSS    6.531 mV, u_cluster2        1.919 mV             8.450 mV
=====  ==========================  ===================  ===============

The via term is largest, up to 2.2 mV, at the vias next to the strap ends,
where the strap's own drop is smallest. At the worst feed points of the two
middle copies it is 0.03 to 0.11 mV.

The current density was checked again on the new currents. No limit broke,
so the grid needs no change. The table gives the worst ratio to the limit
at each level.

=============  ==========================  ==========================
Level          Pins held, release run 4    Feed points held
=============  ==========================  ==========================
rake_cluster   0.326, VDD Metal1           0.327, VDD Metal1
faial_rake     0.146, VDD Metal1           0.232, VDD TopMetal1
=============  ==========================  ==========================

At the top the worst is now the partition's TopMetal1 pin where the solver
draws the copy's current, 3.5 mA per um. TopMetal2 reaches 0.092 of its
limit at the strap ends, 14.7 mA in a 10 um strap, and TopVia2 0.100.

Not run or open
===============

- No whole ``make signoff`` ran with the feed points. The ir runs were
  partial runs on a copy of release run 4's build. Sign-off records no IR
  figure, so the record check is not affected.
- The top's solver draws each copy's current at one node joined to the
  middle of each TopMetal1 pin. That crowds the current into the TopMetal2
  straps nearest the node and into the pins nearest the strap ends. The
  strap at y 601.34 took 5.3 mA of u_cluster1's 40.8 mA against an even
  share of 2.1 mA, and the via at (3734.20, 601.34) took 5.0 mA against
  0.18 mA. The top's drop near the partitions, the via term and the top's
  TopMetal1 density therefore read high.
- The via term spreads each via's current evenly over its cuts. The
  partition's worst drop is taken over every instance pin, fillers
  included, which equals sign-off's own figure here.
- The chip's grid up to the strap ends is not part of either level.
- ``make power-sources-check-test`` and ``make ir-sum-test`` need the routed
  databases and sign-off's IR tables, so they are not in CI's
  ``own-check-tests``. Both failed their bad inputs as they should.
- TopMetal2 spacing was not run again, since no grid changed.
