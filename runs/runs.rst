.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

=================
Faial-RAKE runs
=================

Each row is one flow run that decided something. Timing is at the slow
corner (1.08 V, 125 C), with placement parasitics and ideal clocks up to
placement. Routed top runs give the flow's final report for run 1 and
sign-off's extraction before the ECO for runs 2 and 3, as their record states. Area is the
standard cell area after scan replacement, at the floorplan for the partition
and after placement for the top, and sign-off's cell area for routed runs.
Hold is the worst hold slack over every mode and corner. Overflow and DRC count stay empty
until a run reaches global and detailed routing.

=================================  ========  ============  ===========  ========  =========  ========  ========  =========  ===========
Record                             Commit    Level         Stage        WNS (ns)  TNS (ns)   Hold      Overflow  DRC count  Area (um2)
=================================  ========  ============  ===========  ========  =========  ========  ========  =========  ===========
cluster_place_four_fingers         4750d03   rake_cluster  3_place      0.000     0.000      not run   not run   not run    292,135
cluster_place_three_fingers        f4310f1   rake_cluster  3_place      0.000     0.000      not run   not run   not run    231,884
top_place_first (run 1)            f4310f1   faial_rake    3_4 failed   n/a       n/a        not run   not run   not run    n/a
top_place_first (run 2)            f4310f1   faial_rake    3_3 failed   n/a       n/a        not run   not run   not run    n/a
top_place_first (run 3)            cce2a84   faial_rake    3_place      0.000     0.000      not run   not run   not run    218,728
gatesim_synth                      b9db796   both          1_synth      n/a       n/a        n/a       n/a       n/a        n/a
cluster_grt_trial                  b9db796   rake_cluster  5_1 failed   0.000     0.000      not run   1,254     not run    231,884
cluster_grt_trial (fix)            1b051eb   rake_cluster  5_1_grt      0.000     0.000      repaired  0         not run    231,884
cluster_signoff_first (run 1)      1b051eb   rake_cluster  6_final      0.000     0.000      -0.097    0         0          258,570
cluster_signoff_first (run 3)      96960d5   rake_cluster  6_final      0.000     0.000      +0.099    0         0          262,161
top_route_first (run 1)            3cdc68d   faial_rake    6_final      -0.60     -2.76      +0.07     0         not run    n/a
top_route_first (run 2)            c6b2474   faial_rake    6_final      -0.345    -0.83      +0.07     0         not run    n/a
top_route_first (run 3)            782a6d7   faial_rake    6_final      -0.28     -1.29      +0.01     0         not run    n/a
top_route_first (ECO, sign-off)    2962993   faial_rake    eco 6_final  +0.531    0.000      +0.072    0         0          261,811
top_route_first (run 4, sign-off)  6f18dad   faial_rake    eco 6_final  +0.222    0.000      +0.083    0         0          264,699
clean_rebuild (run 1)              141414f   rake_cluster  6_final      +1.271    0.000      +0.099    0         0          262,161
clean_rebuild (run 2)              6ad79be   faial_rake    eco 6_final  +0.454    0.000      +0.062    0         0          263,596
top_drc_extra                      6f18dad   faial_rake    eco 6_final  n/a       n/a        n/a       n/a       0          n/a
release_1_1 (candidate)            9b96ad0   rake_cluster  6_final      +1.249    0.000      +0.091    0         0          270,333
release_1_1 (candidate)            e136a96   faial_rake    eco 6_final  +0.049    0.000      +0.039    0         0          300,824
release_1_1 (run 1)                a3243dd   rake_cluster  6_final      +1.279    0.000      +0.075    0         0          269,600
release_1_1 (run 1)                a3243dd   faial_rake    eco 6_final  +0.126    0.000      +0.086    0         0          300,967
release_1_1 (run 3)                6084c49   faial_rake    eco 6_final  +0.126    0.000      +0.086    0         0          300,967
release_1_1 (run 4, release)       8627554   rake_cluster  6_final      +1.074    0.000      +0.089    0         0          270,035
release_1_1 (run 4, release)       8627554   faial_rake    eco 6_final  +0.090    0.000      +0.036    0         0          300,813
release_1_1 (run 4, extra DRC)     8627554   faial_rake    eco 6_final  n/a       n/a        n/a       n/a       0          n/a
top_repair_buffers                 8627554   faial_rake    eco 6_final  n/a       n/a        n/a       n/a       n/a        300,813
release_1_2 (trial 1)              32e0762   faial_rake    eco 6_final  +0.212    0.000      +0.074    0         not run    n/a
release_1_2 (trial 2)              4ea3946   faial_rake    eco 6_final  +0.221    0.000      +0.074    0         not run    n/a
release_1_2 (trial 3)              485ddef   faial_rake    5_1 failed   n/a       n/a        not run   not run   not run    n/a
release_1_2 (trial 4)              398c6d1   faial_rake    eco 6_final  +0.501    0.000      +0.092    0         0          299,857
release_1_2 (release run)          398c6d1   rake_cluster  6_final      +1.074    0.000      +0.089    0         0          270,035
release_1_2 (release run)          398c6d1   faial_rake    eco 6_final  +0.501    0.000      +0.092    0         0          299,857
release_1_3 (trial 1)              b16827e   faial_rake    ECO 6_final  +0.500    0.000      +0.095    0         0          299,857
release_1_3 (trial 2)              3f4ebb2   faial_rake    ECO failed   n/a       n/a        not run   0         10         n/a
release_1_3 (trial 3)              19b0f2a   faial_rake    ECO stopped  n/a       n/a        not run   0         1          n/a
release_1_3 (trial 4)              28bbe82   faial_rake    ECO 6_final  +0.478    0.000      +0.092    0         0          299,857
release_1_3 (release run)          7bd0aa0   faial_rake    ECO 6_final  +0.478    0.000      +0.092    0         0          299,857
release_1_3 (extra DRC)            28bbe82   faial_rake    ECO 6_final  n/a       n/a        n/a       n/a       0          n/a
release_1_4 (release run)          fc4e4ab   rake_cluster  6_final      +1.074    0.000      +0.089    0         0          270,035
release_1_4 (release run)          fc4e4ab   faial_rake    eco 6_final  +0.296    0.000      +0.114    0         0          303,937
release_1_4 (extra DRC)            fc4e4ab   faial_rake    eco 6_final  n/a       n/a        n/a       n/a       0          n/a
release_1_5 (trial 1)              5c3063c   rake_cluster  5_1 failed   n/a       n/a        not run   76        not run    n/a
release_1_5 (trial 2)              bb99758   rake_cluster  6_final      +0.807    0.000      +0.056    0         0          270,130
release_1_5 (release run)          b8a3f5a   rake_cluster  6_final      +0.568    0.000      +0.066    0         0          269,939
release_1_5 (release run)          b8a3f5a   faial_rake    eco 6_final  +0.410    0.000      +0.073    0         0          303,034
release_1_5 (extra DRC)            b8a3f5a   faial_rake    eco 6_final  n/a       n/a        n/a       n/a       0          n/a
=================================  ========  ============  ===========  ========  =========  ========  ========  =========  ===========

The top's record in runs/signoff.csv was renewed by ``make record
RECORD_LEVELS=faial_rake`` on the database of clean_rebuild run 2, since
the partition views written from sign-off's parasitics moved its setup slack
from +0.222 to +0.454 ns and its excepted endpoints from 1,542 to 1,540
(runs record "Clean rebuild and sign-off"). The partition's rows stayed.

The record in runs/signoff.csv was renewed three times for release 1.1
(runs record "Release 1.1 rebuild"). ``make record`` on the candidate build
renewed both levels, since the spare cells, the new views and the repair
bound moved the cell area, slacks, power and wire length of both. The
partition's rows then passed the release run's record check, 16 of 16, and
were kept. The top's rows were renewed from the database of release run 1,
whose excepted endpoints were 1,554 against the candidate's 1,544 after the
memory diodes joined, and again from the database of run 3, after the
abstract's antenna values changed the top's antenna repair.

The record was renewed at both levels once more by ``make record`` in
release run 4 (runs record "Release 1.1 rebuild", section Release run 4),
since the partition's input-pin diodes moved its setup slack from +1.249 to
+1.074 ns and the top's hold slack from +0.086 to +0.036 ns, with the cell
area, power, wire length and endpoint counts of both levels. The message
of commit 2b2d3c0, which holds that record, calls the run release run 2.

The runs record "Supply feed points" holds no flow run. Its sign-off ir
checks fed both levels of release run 4 at their feed points, and renew no
row of runs/signoff.csv, which records no IR figure.

The record was renewed at both levels by ``make record`` in the release run
of release 1.2 (runs record "Release 1.2 rebuild"). The partition's rows
came out as before. The top's moved with the new floorplan, the tabled
views and the deeper ECO: setup slack from +0.090 to +0.501 ns, hold slack
from +0.036 to +0.092 ns, cell area from 300,813 to 299,857 um2, power from
212.89 to 212.14 mW, and its wire length and endpoint counts.

The record was renewed at both levels by ``make record`` in the release run
of release 1.3 (runs record "Release 1.3 metal-only ECO"). The partition's
rows came out as before. The top's moved with the spare cell ECO: setup
slack from +0.501 to +0.478 ns on the same sample bus path, timed endpoints
from 9,135 to 9,147 and excepted ones from 1,566 to 1,574 with the two new
flops, power from 212.144 to 212.155 mW, wire length from 1.50371 to 1.50882
m, and synthesised cells from 11,722 to 11,676, since files.synth is now the
synthesis of the patched RTL. The ECO rows give the routed ECO stage,
variant saturation, whose DRC count is the held route's violations.

The record was renewed at both levels by ``make record`` in the release run
of release 1.4 (runs record "Release 1.4 rebuild"). The partition's rows
came out as before. The top's moved with its new layout from the mended
RTL: setup slack from +0.478 to +0.296 ns, now on the DFE feedback loop,
hold slack from +0.092 to +0.114 ns, cell area from 299,857 to 303,937 um2,
power from 212.155 to 212.531 mW, wire length from 1.50882 to 1.52551 m,
timed endpoints from 9,147 to 9,142, excepted ones from 1,574 to 1,564, and
synthesised cells from 11,676 to 11,793.

The runs records "STATUS saturation flag, spare patch" and "Spare
reconnection routed on the release 1.2 top" read release 1.2's database and
renew no row.

The runs records "Partition views: setup at the pin's own edge" and "Repair
buffers of the release 1.1 top" hold no flow run either. They read release
run 4's databases and renew no row.

The record was renewed at both levels by ``make record`` in the release run
of release 1.5 (runs record "Release 1.5 rebuild"), since both levels are
new layouts from the spaced banks. The partition's setup slack moved from
+1.074 to +0.568 ns, its hold slack from +0.089 to +0.066 ns, its cell area
from 270,035 to 269,939 um2, its power from 48.920 to 48.958 mW and its wire
length from 0.84072 to 0.86676 m. The top's setup slack moved from +0.296
to +0.410 ns, its hold slack from +0.114 to +0.073 ns, its cell area from
303,937 to 303,034 um2, its power from 212.531 to 212.525 mW, its wire
length from 1.52551 to 1.52474 m, its timed endpoints from 9,142 to 9,145
and its excepted ones from 1,564 to 1,570.
