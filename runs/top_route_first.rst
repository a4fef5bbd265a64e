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

Whole sign-off of run 2
=======================

``signoff run signoff/faial_rake.toml`` on the database of run 2, with the
output buffers in, passed LVS, IR drop, antennas, routing, the grid and the
clock checks. Four checks failed on their own account.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.34534 ns (at least 0), u_cluster0/sum_slot1[0] to
        u_combiner/combined_slot1[18]$_DFF_P_/D; 5 of 4051 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 15 pins over; worst place7161/X 344.5 fF (at most 300)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0], scan_in[3],
        scan_out[1], scan_out[2]
   fail registers: 39 of 1646 registers' next states differ from the RTL: u_dfe.candidate_slot1[1][10], ...

The setup and capacitance misses come from the sign-off's slow-corner
extraction, about 11% above the flow's. A nand2_1 of the combiner drives
184 fF there with a slew of 1.7 ns. The routed database is now repaired by
the scripted stage ``top-eco``, which reads sign-off's parasitics of the
routed top, repairs capacitance, slew, setup and hold, and routes only the
nets that changed. The scan ports that the stitcher leaves on a flop now get
a buffer of their own in the global placement hook.

The register mismatch was in naming, not in function. The unpacked array
candidate_slot1, written whole each cycle, became a memory in synthesis, and
its two 80-bit wide ports named the registers candidate_slot1[0..1][0..79].
The candidates are now packed arrays (commit 782a6d7), which keep one name
per bit. The bench, coverage and both mutant sets pass on the new RTL.

Run 3 (commit 782a6d7) and its ECO
==================================

The third run routed clean from synthesis on. Against sign-off's parasitics
of that database the ECO stage found the figures below, and fixed them with
27 buffers, 9 resized cells and 7 hold buffers. 193 nets lost their wires and
were routed again, ending with no violation and no antenna miss.

.. code-block:: text

   worst slack max -0.28
   tns max -1.29
   [INFO RSZ-0036] Found 37 capacitance violations.
   [INFO RSZ-0038] Inserted 27 buffers in 43 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0731] 193 nets changed by repair and routed again.
   [INFO DRT-0199]   Number of violations = 0.

The repair buffers of that ECO came out up to 33% over the capacitance
limit once routed (sg13g2_buf_1 on bus branches of over 1 mm), so the ECO
now keeps 40% margins on capacitance and slew and leaves out sg13g2_buf_1
and sg13g2_buf_2. With those settings (commit 2962993) it inserted 108
buffers, resized 77 cells and added 7 hold buffers, routing 582 nets again
to no violation.

Whole sign-off of the ECO database
==================================

``signoff run signoff/faial_rake.toml`` on the database of commit 2962993
passed every check in 13 min with twelve cores.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   SIGNOFF PASS faial_rake: 30 passed; not applicable: frozen, rebuilt, faults, record

The kit's extra DRC rules are left out at the top, since they had not ended
after 90 minutes on the 6 mm2 die. The project's checks then ran on the
same database. Flat timing passed in all six sessions, and the clock figures
passed but one.

.. code-block:: text

   FIGURE clk_bb_insertion_ns                      3.1128
   FIGURE clk_bb_skew_ns                           1.0253
   FIGURE clk_bb_skew_registers_ns                 0.4869
   FIGURE clk_bb_gated_share_pct                   95.5177
   NOTE clk_bb earliest sink 1.9360 ns at u_capture/g_bank[1].u_sram/u_macro/A_CLK,
        latest 2.9613 ns at u_cluster1/u_delay/read_word[9]$_DFF_P_/CLK

The tree builder clocks the top's memories about 0.7 ns before the
registers around them, so skew counted with the memory clock pins missed
0.8 ns at the slow corner (0.73 ns at the typical and 0.55 ns at the fast
corner).

Run 4 (commit 6f18dad)
======================

The post-tree padding now covers each top memory's clock pin, with four to
six sg13g2_buf_4 stages. After one ECO round sign-off found one pin still
over its capacitance limit, since the round's buffers moved other wires.

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place7179/X 350.5 fF (at most 300)

The ECO stage now runs two rounds, each against sign-off's parasitics of the
database before it. The second round inserted 16 buffers and one hold buffer
and routed 79 nets again, and the whole sign-off then passed.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS faial_rake: 30 passed; not applicable: frozen, rebuilt, faults, record
   FIGURE clk_bb_skew_ns                           0.5222
   FIGURE clk_bb_insertion_ns                      3.1357

Flat timing, the clock figures, scan shift, the four-state reset run,
TopMetal2 spacing and current density all pass on this database.

The before-and-after figures of the top follow, at the slow corner.

=======================================  ============  ============  ==============  ==============
Figure                                   Run 1         Run 2         Run 3 with ECO  Run 4, 2 ECOs
=======================================  ============  ============  ==============  ==============
router violations                        0             0             0               0
setup, sign-off extraction               not run       -0.345 ns     +0.531 ns       +0.222 ns
hold, sign-off, all corners              not run       no miss       +0.072 ns       +0.083 ns
capacitance and slew misses, sign-off    not run       15 pins       0               0
cells left off the supplies              57            0             0               0
skew with memories, flat                 not run       not run       1.025 ns        0.522 ns
clk_bb insertion, flat                   not run       not run       3.11 ns         3.14 ns
GDS                                      merge failed  written       written         written
=======================================  ============  ============  ==============  ==============

Not run: the kit's extra DRC rules at the top, the strict antenna deck, and
``make signoff`` as one command from a clean checkout.
