.. ============================================================================
.. release_1_1.rst
.. Rebuild of both levels for release 1.1
.. ============================================================================

=====================================
Release 1.1 rebuild
=====================================

.. sectnum::

Runs
====

Release 1.1 came from a candidate build and two release checkouts, each
started with an empty build folder at the flow's pinned thread counts
(partition 4, top 8, sign-off ``-j 8`` unless noted).

- The candidate build ran in the working checkout on a new machine, while
  the changes below were made. Its partition was built at commit 7ff34c7
  with the first spare clusters and again at commit 9b96ad0 after the tie
  change, and its top at commit e136a96. ``make record`` ran on it at both
  levels, and the project's steps after it.
- Release run 1 cloned commit cdd0dfa into a fresh checkout and started
  ``make signoff``. Before the partition's routing had ended, the checkout
  moved to commit a3243dd, whose only change is the early derate of the
  top's constraints below, which no partition stage reads. Both levels
  were built from the empty folder, the partition gave SIGNOFF PASS, and
  every step ran. The top failed its record check and the stricter
  antenna reading.
- The top's record was renewed from run 1's database (commit 5aa53ba). Run
  2, a second ``make signoff`` at that commit, was stopped during the partition's
  sign-off, once run 1's antenna result was read. The abstract then gained
  antenna values (commit 6084c49), and in the same
  checkout run 3, ``make top-eco``, rebuilt the top, whose inputs had changed,
  while the partition's stages were kept. The partition's sign-off ran
  again and passed, and the top's sign-off with ``--record`` gave every
  recorded figure of run 1 to the last digit, so the antenna values changed
  nothing in the top. ``make handoff``, ``make handoff-check`` and
  ``signoff run --release`` at both levels followed in the same checkout,
  at commit ca1d768. ``make signoff`` was not run again after run 1.
- Release run 4 cloned commit 8627554, which puts a diode at each
  partition input pin, into a fresh checkout with an empty build folder.
  ``make record`` built both levels and renewed the record, and at commit
  2b2d3c0, which adds only that record, ``make signoff``, ``make handoff``,
  ``make handoff-check`` and ``signoff run --release`` at both levels ran
  in the same checkout. Its databases are the release's (section Release
  run 4).

Spare cells
===========

The flow now places spare clusters after global placement at both levels
(integration datasheet, section Spare cells). The first partition build
tied each cluster's 26 low inputs to one tie cell. Sign-off's extraction
then left one pin of one such net without a resistor, so its parasitics
check failed on the partition before the top's views could be written.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 30 s
           fail slow_1p08V_125C: 1 of 18583 loaded nets have no or partial parasitics (unrouted or open?): spare_r1_c3_low

The net also broke the cells' fanout limit of 8, which sign-off holds every
net to. A cluster now takes four tie-low cells and one tie-high, each
driving at most eight pins, and the rebuilt partition passed.

Partition views
===============

The views now read setup at an input transition of 0.35 ns and hold at an
ideal edge, and their check arcs carry the derates' cost, up to 0.210 ns at
slow, 0.138 ns at typ and 0.097 ns at fast. The top's constraints first held
the partition pins to 0.35 ns with set_max_transition, which the timer
refuses on pins.

.. code-block:: text

   [ERROR STA-0100] unsupported object type Pin.
   Error: 1_2_yosys.sdc, 9 STA-0100

The views therefore carry the limit as each data input's max_transition.
On the candidate the boundary check found every input group pessimistic and
the outputs optimistic on hold, by up to 68 ps at slow, since a view's
clock-to-output arc holds one delay for both checks.

.. code-block:: text

   slow    hold   sum       u_cluster0  36    2.442    2.406    +0.036      -0.068   -0.037   -0.036   FAIL
   BOUNDARY compare slow, typ, fast FAIL, 24 failed

The top's constraints now derate the views' delay arcs to 0.90 early, and
on the candidate's databases every group, copy, corner and check then read
pessimistic, the least by 13 ps (fast hold, sums).

Antennas
========

Placement and ECO repair now split nets over 400 um, and antenna repair
runs again after global routing and after the ECO's reroute with a ratio
margin of 30%. On the candidate the stricter reading found no gate of the
kind that release 1.0 had, but four memory inputs of the partition over
220, all address pins on nets from long-wire repair buffers.

.. code-block:: text

   FAIL antenna_strict rake_cluster: 4 gates over 220 of 5 over 200, worst 225.2 on Metal4, 287 s
   FAIL antenna_strict faial_rake: 16 gates over 220 of 22 over 200, worst 225.2 on Metal4, 867 s

The top's 16 are the partition's four in each copy. The router's check
reads a memory pin by the gate area of the memory's LEF, and the kit's
deck credits the driver, so neither saw them. A memory input on a net that
spans over 150 um now gets a diode beside its pin before global routing,
71 in the partition and 138 at the top of the release run.

In the release run the partition passed, with no gate over 200. The top
had one gate over 220, the hold delay cell behind an input of u_cluster2,
whose net reaches the pin on Metal4.

.. code-block:: text

   gate 233.5 on Metal4 at (2151.085, 1143.343) um, u_cluster2/hold5912, net net9676
   gate 202.3 on Metal5 at (90.925, 1283.202) um, hold11659, net adc_sample[89]
   FAIL antenna_strict faial_rake: 1 gate over 220 of 2 over 200, worst 233.5 on Metal4, 704 s

The top places a diode beside every partition input, but the router joined
this one to the net above Metal4, and the top's repair could not see the
gate, since the partition's abstract carried no antenna values. The
abstract now gives each input pin the gate area of the cells it drives
inside the partition, on the layer of its port, so that the top's repair
judges the gate with its ratio margin. Only the top was built again.

The stricter reading of run 3's top found the same two gates at the same
ratios. A reading of the net in run 3's database gave the cause. The pin
of sample_in[9] lies on u_cluster2's north edge at x = 2,242.56 um, and
inside the partition a Metal4 wire runs 90 um west from it to the hold
delay cell. The top's diode and the slew buffer that drives the net stand
about 11 um east and 20 um north of the pin, in the first top rows, but the
router joined both to the wire into the pin through Metal5. While Metal4
is etched, the gate therefore sees both levels' Metal4 and no diffusion.
The partition's own reading cannot see this, since its pin has no wire
beyond it, and many partition inputs reach their first gate only after
300 um or more (sample_in[64] to [70], scan_in[0]).

Release run 4
=============

Each partition input pin but clk_bb now gets an sg13g2_antennanp at the
pin, inside the partition, so that any top wire into the pin joins
diffusion on the partition's side before it reaches a gate. The clock pin
drives the tree's root buffers and takes none.

The diodes were first put in before global routing, beside memory_diodes.
There legalisation found room for them only among the placed input logic,
up to 59 um from their pins, and the hook's own bound failed the stage.

.. code-block:: text

   [INFO FLW-0742] 129 antenna cells beside input pins, the farthest 58.6 um from its pin.
   [ERROR FLW-0743] An input pin's antenna cell stands 58.6 um from the pin, over 20 um.

They now go in after global placement, so that detailed placement makes
room for them, and they are set FIRM after it, since the tree's and the
repairs' legalisation had pushed them up to 82 um away. Buffers put in at
an input later take the diode behind them with the other loads, so the
global route hook returns each diode to its pin's net (three of them, all
behind the bank channel's repeaters) and fails the stage if one stands over
50 um from its pin. The bound stands above the 44.7 um measured, with the
129 diodes of the north edge's dense pin row in two or three rows of cells
just inside the core.

.. code-block:: text

   [INFO FLW-0742] 129 antenna cells at input pins.
   [INFO FLW-0744] 3 antenna cells returned to their input pins' nets, the farthest 44.7 um from its pin.

Release run 4 cloned commit 8627554 into a fresh checkout with an empty
build folder and ran ``make record``, which built both levels and ran each
level's sign-off with ``--record``. Both gave SIGNOFF PASS, and the renewed
record was committed as 2b2d3c0. ``make signoff`` then ran in the same
checkout at that commit, whose flow inputs equal 8627554's, so that no
stage was built again. Its stricter reading found no gate over 200 at
either level, as a reading of each level's GDS had found as soon as it was
built (partition 262 s, top 807 s).

.. code-block:: text

   PASS antenna_strict rake_cluster: 0 gates over 220 of 0 over 200, 328 s
   PASS antenna_strict faial_rake: 0 gates over 220 of 0 over 200, 966 s
   make signoff: every step passed

Extra DRC and density
=====================

``make drc-extra`` ran the top's DRC with the kit's extra rules from a copy
of the top's configuration with ``extra_rules = true`` and ``patience =
12``, with ``-j 4`` and its own output folder. It ran first on the
candidate's top, the only one that existed early enough for its 3 h 20 min
in that session. The release's top differs from it by the memory diodes,
the early derate's repair, the antenna repair of the abstract's gate areas
and the partition's input diodes.

The candidate's run passed, in 11,640 s (3 h 14 min), with no marker counted among the
862 rules. The latch-up part, LU.c and LU.c1, took 11,277 s of it on one
thread.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11640 s
           note: black boxes, not checked inside: rake_cluster (passed in .../signoff/rake_cluster/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck's own output holds one marker that sign-off leaves out, since it
lies inside u_cluster3, a black box whose own DRC with the extra rules
passed. It is a Metal3 shape of 0.57 x 0.20 um, 0.114 um2 against the
minimum area of 0.144 um2 of rule M3.d, at (3193.35, 1155.74) um, within
1 um of the partition's north edge at 1156.68 um, where the top's wires
meet the partition's pins. The partition alone has no such marker, so the
shape may come from the two levels' metal together. It was not followed
further.

The run on run 4's top, the database of record, first began at 02:13
beside run 4's other steps. Five of its six rule parts ended with no
marker, the M3.d shape above included, the last after 12,972 s, but the
latch-up part (LU.c and LU.c1) had not ended after 4 h 20 min when the
machine stopped, so that attempt gave no verdict. The same ``make
drc-extra`` in run 4's checkout, on the same 6_final.gds of the eco
variant that sign-off read, ran again alone from 06:46 and passed in
12,508 s (3 h 28 min), with no marker in the deck's output of any part. The
latch-up part took 12,109 s of it on one thread.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 12508 s
           note: black boxes, not checked inside: rake_cluster (passed in .../signoff/rake_cluster/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   KLayout DRC run for maximum ruleSet completed in 12108.93 seconds

``make density`` ran the kit's density rules first on the partition of
release run 1 (849 s) and the top of run 3 (1,472 s), and again on both
levels of release run 4 (1,163 s and 1,731 s, beside the extra DRC and the
sign-off steps), each as ``signoff run --only drc`` with ``density = true``
in a copy of the level's configuration. In both, no window is over a
maximum at either level, and twelve rules at each level are below their
minima, since the block holds no fill. scripts/density_table.py tabled run
4's figures in the integration datasheet, section Layout density.

.. code-block:: text

   density_table PASS: rake_cluster 0 over a maximum and 12 below a minimum, faial_rake 0 over a maximum and 12 below a minimum; the chip's fill must meet the minima
   BELOW density_table faial_rake M4Fil.h Metal4: 27 windows, worst 1.422% against min 25.00%
   BELOW density_table faial_rake M5Fil.h Metal5: 27 windows, worst 1.276% against min 25.00%

Release bars and hand-off
=========================

In the release checkout at commit ca1d768, on the databases of run 1,
``signoff run --release`` ran once at each level, and both gave SIGNOFF
PASS with their records compared. ``make handoff`` first stopped on the
conditional early derate of the top's constraints, which its SDC writer
refuses as a block that sets constraints. The writer now writes the derate
as a plain command on the view's cell.

In release run 4, at commit 2b2d3c0, ``make handoff`` took 222 s and ``make
handoff-check`` passed its 55 items with no failure in 19 s. Later, ``make
handoff-check-test`` failed its planted copies as it should in 30 s. ``signoff run
--release`` then ran once at each level on run 4's databases, side by side
with ``-j 4`` each and their own output folders, and both gave SIGNOFF PASS
with their records compared.

.. code-block:: text

   handoff_check PASS build/handoff, 0 failures
   SIGNOFF PASS rake_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS faial_rake: 31 passed; not applicable: frozen, rebuilt, faults

The hand-off SDCs of run 4 carry these reference latencies, in ns.

=========  =====  =========  =========  =========
Clock      Mode   Slow       Typ        Fast
=========  =====  =========  =========  =========
clk_bb     func   2.589      1.674      1.159
clk_cfg    func   2.770      1.720      1.153
scan_clk   shift  3.023      1.913      1.300
=========  =====  =========  =========  =========

Figures against release 1.0
===========================

The table gives each level's figures in release 1.0 (runs record "Clean
rebuild and sign-off") and in both release runs of 1.1. Slacks are in ns,
slow / typ / fast, from sign-off. Release 1.0 recorded no typ slacks.

=====================================  =========================  ============================  ============================
Figure                                 Release 1.0                1.1, run 1                    1.1, run 4 (release)
=====================================  =========================  ============================  ============================
rake_cluster setup, func               +1.271 / n/a / +3.230      +1.279 / +2.842 / +3.208      +1.074 / +2.860 / +3.219
rake_cluster setup, shift              +20.148 / n/a / +22.353    +20.177 / +21.558 / +22.362   +20.208 / +21.576 / +22.373
rake_cluster hold, func                +0.368 / n/a / +0.099      +0.265 / +0.238 / +0.075      +0.304 / +0.232 / +0.089
rake_cluster hold, shift               +0.368 / n/a / +0.099      +0.265 / +0.218 / +0.075      +0.304 / +0.205 / +0.089
faial_rake setup, func                 +0.454 / n/a / +2.012      +0.126 / +1.542 / +1.954      +0.090 / +1.570 / +1.964
faial_rake setup, shift                +19.921 / n/a / +22.170    +19.160 / +20.981 / +21.969   +19.169 / +20.982 / +22.002
faial_rake hold, func                  +0.135 / n/a / +0.062      +0.261 / +0.154 / +0.086      +0.187 / +0.116 / +0.055
faial_rake hold, shift                 +0.261 / n/a / +0.062      +0.261 / +0.154 / +0.086      +0.149 / +0.089 / +0.036
flat worst setup / hold                +0.480 / +0.062            +0.127 / +0.077               +0.091 / +0.052
rake_cluster placed cells              18,223                     18,762                        18,866
  without spares and ties              18,223                     18,490                        18,594
faial_rake placed cells                17,474                     19,988                        19,948
  without spares and ties              17,474                     19,750                        19,710
block placed cells                     90,366                     95,036                        95,412
  without spares and ties              90,366                     93,710                        94,086
rake_cluster cell area                 262,161 um2                269,600 um2                   270,035 um2
faial_rake cell area                   263,596 um2                300,967 um2                   300,813 um2
rake_cluster power, workload           48.81 mW                   48.88 mW                      48.92 mW
faial_rake power, whole block          210.53 mW                  212.38 mW                     212.89 mW
IR drop, partition / top               0.19% / 0.13%              0.19% / 0.10%                 0.17% / 0.09%
clk_bb insertion, func / shift, slow   3.08 / 3.45 ns             3.19 / 3.65 ns                3.15 / 3.60 ns
skew in a partition / with memories    0.410 / 0.496 ns           0.456 / 0.625 ns              0.470 / 0.605 ns
stricter antenna, worst ratio          320 (top)                  233.5 (top)                   none over 200
  partition                            none over 200              none over 200                 none over 200
boundary, view against flat            0.47 ns optimistic         0.002 to 0.248 ns             0.013 to 0.244 ns
                                       at most                    pessimistic                   pessimistic
=====================================  =========================  ============================  ============================

The top's setup slack fell from +0.454 to +0.126 ns. Its worst path now
runs from the sample register u_sample_in/sample_word[1] across the strip
to the AGC's low_cycle[2], with 3.2 ns in a string of repair buffers.
Release 1.0's worst path, from a partition's sums to the combiner, now has
0.633 ns in the views (u_cluster1). The top's cell area grew by 14%. The spares and
their ties take 3,099 um2 of it, and the rest is repair buffers, on the
nets to the partition inputs that the views' transition limit of 0.35 ns
calls for and on the nets that the 400 um bound splits. The top holds 1,682
long-wire buffers (cells named wire and max_length). The partition's hold at the fast corner
fell from +0.099 to +0.075 ns with its new diodes and buffers, and its
skew rose from 0.410 to 0.456 ns within the limit of 0.5 ns.

In release run 4 the partition's placement changed with the 129 diodes
among its input logic. Its worst setup path, from the configuration
register u_cfg/rate through placement buffers into finger 2's half sums,
now has +1.074 ns against +1.279. The top's worst setup path runs again
from the sample register, u_sample_in/sample_word[20], to the AGC's
saturated_cycle[2], at +0.090 ns. The floorplan check puts u_sample_in's
centroid at x = 184 um, beside the sample pins on the west edge, and
u_agc's at x = 2,400 um, so the path crosses 2.2 mm of the strip. No
region holds the AGC near the sample register, which would shorten it. The top's hold fell to +0.036 ns at the
input mac_start in the shift mode at the fast corner, a port path whose
budget the shift-mode constraints set, from +0.086 ns. Neither figure
breaks a limit, and both stand in the renewed record.

Wall time
=========

Release run 1 took 111 minutes from the empty folder to the end of
``make signoff``, with the candidate's steps, its extra DRC and other runs
sharing the machine. Release run 4 split the same work in two. Its ``make
record`` built both levels from the empty folder and ran each level's
sign-off once, in 5,660 s, and its ``make signoff``, which built nothing,
took 3,945 s. The extra DRC, the density runs and the release bars shared
the machine with parts of both. The steps' wall times follow
(build/signoff_steps.log). In run 1 the first two include each level's
build.

=====================================  ==========  ==========
Step                                   Run 1       Run 4
=====================================  ==========  ==========
signoff-rake_cluster                   2,470 s     1,154 s
signoff-faial_rake                     2,683 s     841 s
scan-shift                             214 s       268 s
reset-four-state, RTL and netlists     18 s        22 s
top-flat-timing                        144 s       180 s
top-clock-figures                      161 s       185 s
boundary-timing                        99 s        101 s
clock-trunk-arrivals                   150 s       184 s
tm2-spacing                            4 s         5 s
current-density-levels                 32 s        38 s
antenna-strict                         705 s       966 s
=====================================  ==========  ==========

The partition's detailed routing took 19:09 in run 1 and 16:16 in run 4,
and the top's 6:58 and 7:08. Run 3's ``make top-eco`` took 2,037 s. In run
2 ``make handoff`` took 222 s and ``make handoff-check`` 19 s.

Not run or open
===============

- The extra DRC at the top reads the partitions and the memories as black
  boxes. Inside the partition, its own sign-off DRC, which includes the
  extra rules, stands for them. The kit's memories were not checked inside.
- The views read input setup up to 0.244 ns pessimistic at slow, above the
  aim of 0.15 ns.
- The top's own input pins have no diode. Run 4's stricter reading found
  no gate over 200 behind them, but the chip's wires into them were not
  read.
- The bound of 50 um on an input diode's distance from its pin was set
  above the 44.7 um measured. The strict reading of the top is the check
  that the diodes serve.
- Release run 1 moved from commit cdd0dfa to a3243dd while its partition
  was routing. Both commits give the partition the same inputs.
