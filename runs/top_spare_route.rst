.. ============================================================================
.. top_spare_route.rst
.. Spare reconnection routed on the release 1.2 top
.. ============================================================================

================================================
Spare reconnection routed on the release 1.2 top
================================================

.. sectnum::

Run
===

Release 1.3 reconnects spare cells of the routed top and must change no
base layer, no TopMetal layer and no wire of a net outside the patch. The
release's own ECO steps (global_route -start_incremental, the edits,
dbWire_destroy on each changed net, -end_incremental, detailed_route) were
tried first on the eco variant's 6_final.odb of release 1.2 with a dummy
patch. They rerouted 27 nets that the patch does not touch, 23 of them
clock nets such as clk_cfg_root, clk_bb_free0 and the leaf nets of
clk_region[5], and four signal nets of u_dfe and u_profile.
The router repairs violations wherever its first pass finds them, and it
rips up any net in the way, clock trunks included.

The fix routes the changed nets in a session of their own, in which every
other net is a special net whose shapes are special wires. The router never
moves special wiring, so those nets serve as fixed obstacles. That session
reads the DEF, since on the routed database the router stopped at the
stored guides (DRT-0155) and, with those cleared, at the stored access
points (DRT-0300). The changed nets' wiring is written out by opcode and
rebuilt on the release database, where every other net keeps its wire as
it was. A net that only gains loads keeps its wiring too and gains a
branch, routed from the nearest segment of that wiring to the new pins.

The result is a flow variant's 5_route.odb and 5_route.sdc, from which
``do-finish do-gds`` writes 6_final.odb, .v, .def, .spef and .gds, the
partition's GDS merged as in the base flow.

Commands
========

The scripts run as ORFS steps of a variant of their own. The patch is a
Tcl file of make_net, connect_pin and disconnect_pin commands.

.. code-block:: text

   ORFS="make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/faial_rake/config.mk \
         WORK_HOME=$PWD/build/faial_rake NUM_CORES=4 FLOW_VARIANT=spare_route"
   SPARE="SPARE_ROUTE_HOOKS=$PWD/flow/faial_rake \
          SPARE_ROUTE_SOURCE=$PWD/build/faial_rake/results/ihp-sg13g2/faial_rake/eco \
          SPARE_ROUTE_PATCH=$PWD/tests/spare_route/dummy_patch.tcl \
          SPARE_ROUTE_WORK=$PWD/build/faial_rake/spare_route"

   $ORFS run RUN_SCRIPT=$PWD/flow/faial_rake/spare_route_held.tcl RUN_LOG_NAME_STEM=6_spare_held \
     $SPARE SPARE_ROUTE_LAYERS="Metal2 Metal3"
   $ORFS run RUN_SCRIPT=$PWD/flow/faial_rake/spare_route.tcl RUN_LOG_NAME_STEM=6_spare_route $SPARE
   $ORFS do-finish do-gds

   R=build/faial_rake/results/ihp-sg13g2/faial_rake
   python3 scripts/def_route_diff.py --before $R/eco/6_final.def --after $R/spare_route/6_final.def \
     --tech-lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
   $PYTHON_EXE scripts/gds_layer_diff.py --before $R/eco/6_final.gds --after $R/spare_route/6_final.gds

The variables of the two sessions are these.

==========================  ===================================================
Variable                    Meaning
==========================  ===================================================
SPARE_ROUTE_SOURCE          folder of the release's 6_final.odb, .def and .sdc
SPARE_ROUTE_PATCH           patch file
SPARE_ROUTE_LAYERS          lowest and highest routing layer of the ECO
SPARE_ROUTE_WORK            folder of the held session's wiring and reports
SPARE_ROUTE_HOOKS           folder of spare_patch.tcl and spare_wires.tcl
==========================  ===================================================

Patch
=====

The dummy patch in tests/spare_route takes three spare gates near the
middle of the strip, spare_r0_c3_nand2, spare_r0_c3_nor2 and
spare_r1_c3_xor2. Each has both inputs moved from its tie net to nearby
signal nets. The nand2 drives a new net to spare_r0_c3_buf2, and the
buffer drives a new net that takes load C of u_packet_ctrl/_0715_ from
u_packet_ctrl/_0255_. Twelve nets change. Patch A tapped
u_packet_ctrl/net11953 with the nor2, patch B taps net9572 instead, which
runs on Metal4 and Metal5 beside the spares. The long patch in the same
folder moves both inputs of spare_r0_c3_and2 to u_combiner/_0004_ and
u_combiner/_0002_, about 700 um east on Metal2 and Metal3, and changes
three nets.

Results
=======

Every run below started from the same release database. The table gives
the nets outside the patch whose wiring moved, the detailed router's
violations after its first and last pass, the masks that the layer
comparison of the final GDS found changed, and the time of global and
detailed routing together.

=============================  =====  ========  =====  ==========  =======  ====================================  =====
Method                         Patch  Layers    Nets   Router      Antenna  Masks changed                         Route
                                                moved  violations                                                 (s)
=============================  =====  ========  =====  ==========  =======  ====================================  =====
release ECO steps              A      Metal2-5  27     56, 0       0        Metal2 to Metal4, Via1 to Via3 (DEF)  201
held, whole nets               A      Metal2-3  0      8, 0        0        Metal1, Via1, Metal2, Via2, Metal3    25
held, branches                 B      Metal2-3  0      35, 0       0        Via1 to Via4, Metal2 to Metal5        29
held, branches and via up      B      Metal2-3  0      10, 0       0        Via1, Metal2, Via2, Metal3, Via3      26
held, branches and via up      B      Metal2-4  0      13, 0       0        Via1, Metal2, Via2, Metal3, Via3,     21
                                                                            Metal4
held, branches                 long   Metal2-3  0      19, 0       0        Metal2, Via2, Metal3                  29
=============================  =====  ========  =====  ==========  =======  ====================================  =====

Metal2 and Metal3 served. Opening Metal4 to the router put 2 shapes of
3.5 um2 there and changed one mask more. In the third run net9572 had no segment on those
layers near its new load and was routed afresh, which removed its Metal4
and Metal5 wiring and changed Via3, Metal4, Via4 and Metal5. With the
branch ending in a via up to its Metal4 segment, only Via3 was added to
the masks of the local nets. Metal1 changed in the second run alone, by
3 shapes of 0.053 um2, the lower enclosures of moved pin vias.

The fourth run compared as follows. The scripts as committed add the
antenna change of the long taps below and a stop on any violation left by
the router, neither of which acts on this patch.

.. code-block:: text

   cells        278314 before, 0 added, 0 removed, 0 changed, 257828 of them fill cells
   ports        268 before, 0 added, 0 removed, 0 changed
   supply nets  2 before, 0 added, 0 removed, 0 changed
   nets         19624 before, 12 with new pins or new, 0 removed, 0 other nets with changed wiring
   PASS def_route_diff 12 patched nets rewired on 5 layers, every other net, cell, port and supply shape unchanged

   layer                      gds  shapes   area um2  status
   Metal2.drawing          10/0        36     26.511  changed
   Via1.drawing            19/0         8      0.249  changed
   Via2.drawing            29/0        28      1.011  changed
   Metal3.drawing          30/0        15     17.031  changed
   Via3.drawing            49/0         1      0.036  changed
   PASS gds_layer_diff 5 masks changed: Via1 Metal2 Via2 Metal3 Via3, every held layer unchanged

The patched nets' wiring changed as follows in the fourth run. The nets
that gained a branch lost no wire, and the removed wiring is that of the
tie nets and of u_packet_ctrl/_0255_, which lost pins and were routed
afresh.

=========  ======  =====  =======
Layer      Kind    Added  Removed
=========  ======  =====  =======
Metal2     wire    40     24
Metal2     patch   5      11
Metal3     wire    21     11
Metal3     patch   2      1
Via1       via     12     10
Via2       via     18     14
Via3       via     1      0
=========  ======  =====  =======

Placement, the 257,828 fill cells, the ports and both supply nets are
unchanged in the DEF. TopMetal1, TopMetal2, TopVia1, TopVia2 and every base
layer are unchanged in the GDS. check_antennas found no violation on the
whole database, so no jumper repair ran. The flow's final report gives a
worst setup slack of 0.68 ns, as for the release.

The steps of the fourth run took the following times on 4 threads.

==============================  ========
Step                            Time (s)
==============================  ========
read the DEF                    2.6
patch                           7.6
hold 19,620 nets                7.6
global route                    1.0
detailed route                  24.8
held session in all             47
rebuild on the database         10
do-finish                       117
do-gds                          13
DEF comparison                  7
GDS comparison                  29
==============================  ========

Sign-off
========

Sign-off's routing, antenna, LVS and DRC checks ran on the fourth run's
database and GDS with the following command, in 1,934 s on 4 jobs.

.. code-block:: text

   signoff run signoff/faial_rake.toml --only drc,lvs,antenna,routing -D variant=spare_branch_up \
     --out build/signoff_spare -j 4

LVS compared 278,314 instances, 19,908 nets and 268 ports of the top and
found no open and no short, so every branch and new net is connected as
the patched database says. The routing and antenna checks passed. DRC
failed on 4,136 markers of rule M2.b and 16 of rule NW.b, every one at
y = 366.6 um inside the four partitions, where the layer comparison finds
the layout identical to the release's. LVS gave an error on the inside of
rake_cluster, since this build folder holds no sign-off of the partition.
The release's sign-off, which had that, passed DRC on a checked layout of
97.7 MB, against 125.5 MB here.

Long taps
=========

The long patch's branches run about 700 um on Metal3. In the held session
check_antennas read a cumulative ratio of 779 against a limit of 200 on
such a branch, and three rounds of jumper repair did not mend it. The
branch ends there on a pin of the session, not at its net's driver. On the
release database the whole nets met the rule, with no violation in the
design. The held session now checks only the nets that it routes whole,
and the branches are judged on the whole net.

Checks on bad inputs
====================

Both comparisons failed on broken copies of the second run's results. The
GDS copy had its first TopMetal2 shape in the top cell moved by 1 um
(scripts/break_gds_layer.py), and the DEF copy a fill cell and the first
point of u_agc/_0255_ moved by one site (scripts/break_def_route.py).

.. code-block:: text

   TopMetal2.drawing      134/0         1     10.000  HELD, changed
   FAIL gds_layer_diff held layers changed: TopMetal2.drawing

   cells        278314 before, 0 added, 0 removed, 1 changed, 257828 of them fill cells
     held net moved: u_agc/_0255_
   FAIL def_route_diff cells changed, 1 nets outside the patch changed their wiring

The patch's commands stopped the held session on a patch that connects a
net that does not exist and on one that makes a net that exists.

.. code-block:: text

   [ERROR FLW-1104] The patch names net u_packet_ctrl/no_such_net, which is not in the design.
   [ERROR FLW-1106] The patch makes net u_packet_ctrl/loading, which exists already.

Traps
=====

Each of these stopped or misled a run.

- The spare cells and their tie nets are dont-touch, and odb refuses to
  disconnect their pins (ODB-0370). The patch runs with the marks lifted,
  and they are set again afterwards.
- OpenROAD's make_net appends a serial number to the name (eco_probe
  became eco_probe12535). A later connect_pin to the name then only warns
  (STA-0143), and the patch does less than it says. The patch's commands
  are wrapped so that they create the exact name and stop on any unknown
  net or pin.
- connect_pin reads u_packet_ctrl/loading as a path through a hierarchy
  that the flat netlist lacks, and warns (STA-0143). The wrapper tries the
  name with its divider escaped.
- detailed_route -bottom_routing_layer is an error in this OpenROAD
  (DRT-0509). set_routing_layers limits both routers.
- The wire path iterator passes over the router's patch rectangles, 26,239
  of 261,424 held shapes. The decoder's getRect cannot be called from Tcl,
  so their offsets are read from the wire's data.
- The router extends both ends of a special box of shape type NONE by half
  its width. Held shapes are of type IOWIRE.
- check_antennas in the held session counts a branch without its net's
  driver. Branches are checked on the release database instead.
- Without the partition's own sign-off in the build folder, sign-off's DRC
  checks inside the partitions and its LVS gives an error on them.
- A branch anchored on an existing pin of its net left 6 to 8 violations
  after 40 passes, and one anchored on a whole segment left 7 after 23.
  The net's own via held there counts as another net's. The anchor pin now
  stops 1 um short of the segment's ends.

Unchecked
=========

Sign-off timing was not run on the ECO's database. Whether the M2.b and
NW.b markers inside the partitions also show on the release's layout in
this build folder was not checked, and neither was the partition's own
sign-off. The router checked the branches against every held shape, but
the ends of each anchor segment are not held in that session, so a
same-net rule between a branch and those ends is seen by the kit's deck
alone, which found nothing at the top strip. Jumper repair ran only on
the branches' false violations and has mended no real one. The real patch
has not been routed.
