.. ============================================================================
.. top_repair_buffers.rst
.. Repair buffers of the release 1.1 top
.. ============================================================================

=====================================
Repair buffers of the release 1.1 top
=====================================

.. sectnum::

Run
===

The top's cell area rose from 263,596 um2 in release 1.0 to 300,813 um2 in
release 1.1, and the runs record "Release 1.1 rebuild" puts the rise, less
3,099 um2 of spares and their ties, on repair buffers. Release 1.2 places
each unit of the top in a window by its data flow. ``make
top-repair-buffers`` gives the figures before that change, read from the
database of record of release run 4, the eco variant's 6_final.odb, built
at commit 8627554. It took 3 s.

The report sorts the top's standard cells by kind from the last part of
each instance name, where the flow's repair steps leave their prefixes. It
then follows each long-wire buffer, named wire or max_length, back through
every buffer the flow put in, to the cell, partition pin or port that drives
its logical net, and forward to the loads that are not such buffers. Antenna
diodes are not loads. The unit of a pin is the first hierarchy level of its
instance, a partition pin by its bus, such as u_cluster3/sample_in, or a
top port. A net's length is the Manhattan distance from its driver pin to
its farthest load pin.

.. code-block:: text

   placed, all but fill            19,948      300,813
   repair_buffers faial_rake: 1,679 long-wire buffers on 611 nets in 75 groups, 575 nets over 400 um, table .../repair_groups.tsv

Placed cells and cell area equal sign-off's figures for run 4. The runs
record gives 1,682 long-wire buffers for release 1.1, against 1,679 here.

Cells
=====

The standard cells of the top divide as follows.

=========================  ==========  ============
Cells                      Count       Area (um2)
=========================  ==========  ============
all standard cells         277,447     1,223,884
fill                       257,499     923,071
tap                        0           0
antenna diodes             854         4,648
spares and their ties      238         3,099
other ties                 1,681       12,200
the rest, the function     17,175      280,865
=========================  ==========  ============

The function's cells divide by the kind of their name as follows. Logic is
every cell with a name from synthesis or the RTL.

==================  ========  ============  ==========================================
Kind                Cells     Area (um2)    Put in by
==================  ========  ============  ==========================================
wire                1,610     26,305        repair_design, long wires
max_length          69        1,250         repair_design, wire length bound
split               0         0             repair_timing, load splitting
rebuffer            51        521           repair_timing, rebuffering
hold                583       9,511         hold repair
place               2,357     22,998        timing-driven global placement
fanout              309       2,268         repair_design, fanout
load_slew           90        867           repair_design, slew and load
input_port          184       1,344         input port buffers and scan_in buffers
output_port         68        501           output port buffers and scan_out buffers
partition_output    152       3,585         buffers at the partition outputs
clock_tree          611       22,633        clock tree, trunk and padding
other               0         0             none of the above
logic               11,091    189,082       synthesis and RTL
==================  ========  ============  ==========================================

Long-wire buffers
=================

The 15 groups with the most long-wire buffers follow, by driving unit and
the units of the loads. The longest route is that of the group's longest
net, from its driver to its farthest load, in um from the die's south-west
corner, and it names the farthest load's unit where that is not the
driver's.

====================  ================================  =====  =====  =======  =======  ==============================================
Driver                Loads                             Nets   Over   Long-    Longest  Longest route
                                                               400    wire     (um)
                                                               um     buffers
====================  ================================  =====  =====  =======  =======  ==============================================
u_sample_in           u_agc, u_capture, u_sample_in     95     95     655      3,298    (37, 1298) to u_cluster3/sample_in
                      and the four partitions'                                          (3193, 1156), 3,156 east
                      sample_in
u_capture             u_capture                         62     49     104      1,584    (1761, 1435) to (204, 1461), 1,557 west
u_profile             u_profile                         55     41     84       1,086    (1968, 1235) to (3012, 1192), 1,044 east
u_profile             u_profile, u_cluster3/load_data   23     23     63       1,530    (2172, 1219) to u_cluster3/load_data
                                                                                        (3638, 1156), 1,467 east
u_cluster3/sum_slot1  u_combiner                        18     18     56       1,278    (3660, 1156) to u_combiner (2417, 1192),
                                                                                        1,242 west
u_profile             u_profile, u_cluster0/load_data   24     24     55       1,238    (1993, 1192) to u_cluster0/load_data
                                                                                        (791, 1156), 1,202 west
u_cluster3/sum_slot0  u_combiner                        18     18     52       1,269    (3651, 1156) to u_combiner (2433, 1208),
                                                                                        1,218 west
u_axi                 u_axi, u_profile                  28     28     52       901      (2072, 1502) to u_profile (2932, 1461),
                                                                                        860 east
u_combiner            u_combiner                        51     51     51       656      (1674, 1185) to (2315, 1200), 641 east
u_capture             u_packet_ctrl                     32     32     50       1,041    (867, 1416) to u_packet_ctrl (1901, 1408),
                                                                                        1,034 east
u_cluster0/sum_slot0  u_combiner                        18     18     36       1,067    (824, 1156) to u_combiner (1866, 1181),
                                                                                        1,042 east
u_cluster0/sum_slot1  u_combiner                        18     18     35       1,192    (838, 1156) to u_combiner (1994, 1192),
                                                                                        1,156 east
u_profile             u_profile, u_dfe                  18     18     34       686      (2078, 1303) to u_dfe (2719, 1348),
                                                                                        641 east
u_agc                 u_agc, u_packet_ctrl,             5      5      27       1,915    (1808, 1393) to port adc_gain (0, 1286),
                      port adc_gain                                                     1,808 west
port scan_en          every unit and the four           1      1      26       2,061    (1686, 1591) to u_cluster3/scan_en
                      partitions' scan_en                                               (3313, 1156), 1,627 east, 435 south
====================  ================================  =====  =====  =======  =======  ==============================================

The sample word alone carries 655 of the 1,679 long-wire buffers. Its 95
nets run from the sample register beside the west edge to the AGC, the
capture logic and all four partitions, up to u_cluster3 in the east, with
a buffer every 452 um of net length, close to the repair bound of 400 um.
The profile tables' load data to the outer partitions and the outer
partitions' sums to the combiner, which sits above u_cluster1 and
u_cluster2, carry 297 more. Nets inside a unit need them too, since a net
of the capture logic spans up to 1,557 um along its three memories and one
of the combiner 641 um. Of the 611 nets, 575 are over 400 um by the measure
above.

Not checked
===========

- Release 1.0's database was not read, so the rise in cell area is not
  divided by kind, and release 1.0 has no figures here.
- A net's length is a straight distance between pins, not its routed
  length. The 36 nets within 400 um that carry long-wire buffers were not
  followed further.
- The kinds rest on the flow's name prefixes. A buffer under a new prefix
  counts as other, which held no cell in run 4.
- ``make top-repair-buffers-test`` failed a copy of the database cut short
  and a missing one, as it should. It is not part of ``make test``, since
  CI builds no routed top.
