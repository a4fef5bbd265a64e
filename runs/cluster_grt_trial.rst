.. ============================================================================
.. cluster_grt_trial.rst
.. First clock tree and global route of the partition
.. ============================================================================

=====================================
Partition clock tree and global route
=====================================

.. sectnum::

Run
===

The three-finger partition of commit b9db796 was taken through the clock
tree (``make cluster-cts``) and then global routing (ORFS ``do-5_1_grt``),
with four threads, to judge the floorplan before any detailed routing.

Result
======

The clock tree stage closed setup at the slow corner with a worst slack of
+0.37 ns. Global routing ended with overflow and stopped, before the fix below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          136799         46097           33.70%             0 /  1 / 874
   Metal3          158413         45195           28.53%             0 /  0 /  0
   Metal4          137164         13002            9.48%             0 /  1 / 380
   Metal5          161717          4625            2.86%             0 /  0 /  0
   Total           594093        108919           18.33%             0 /  2 / 1254
   [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
=========

Usage is low overall, and every one of the 1,254 overflowing cells is a
vertical cell of capacity 0 with one net in it. All lie over the macro stack,
between x = 0 and 800 um and y = 200 and 500 um, which is banks 1 and 2. The
nets are the read data of banks 0 and 1 and their pin nets, for example
``u_delay/read_word[41]`` and ``u_delay/g_bank[1].u_history/net5027``.

Banks 0 and 1 face each other across the 70 um channel, where their read
registers sit. Those registers feed the window logic in the north part of
the partition, and the router takes them straight north over banks 1 and 2.
The macros leave no vertical capacity on Metal2 and Metal4, and Metal5 runs
horizontally, so the only legal path is east through the channel and north
in the east channel, which the plan reserves for these wires. The router's
extra iterations did not move the nets there.

Fix
===

The router searches for a detour only within half the grid's width around
a net's box, about 450 um here. All 33 failing nets have their channel pins
west of x = 345 um, so the search box stops short of the east channel, which
begins at x = 713 um. Nets further east found the detour.

A hook before global routing (``flow/rake_cluster/global_route.tcl``) now
puts a repeater at the east mouth of the bank channel on every net with a pin
in the channel and a pin north of the stack, 108 nets in all. Each half of a
net then routes inside its own box, east along the channel and north in the
east channel, as the plan intends. A placement region for the pin registers
was measured and not needed, since 63 of the 64 read capture registers of
banks 0 and 1 already sit in the channel. The other router (``-use_cugr``)
left 113 units of overflow.

=================  ===================  ===================
Layer              Before               After
=================  ===================  ===================
Metal2             0 / 1 / 874          0 / 0 / 0
Metal3             0 / 0 / 0            0 / 0 / 0
Metal4             0 / 1 / 380          0 / 0 / 0
Metal5             0 / 0 / 0            0 / 0 / 0
total overflow     1,254                0
worst slack        +0.37 ns (tree)      +0.69 ns (route)
=================  ===================  ===================

The global route stage then repaired 28 slew violations with 31 buffers and
37 hold endpoints with 33 buffers (worst -0.064 ns, at an address pin of
bank 1), and its antenna repair left no violation.

Open
====

Six of the repeaters are sg13g2_buf_16 cells on clock nets of the channel's
sinks, which adds one buffer and the east-channel detour to their clock
path. The clock tree should reach the channel by that path itself, and the
skew these repeaters add has not been measured.

Not checked
===========

No detailed route, hold repair, antenna repair or layout check was run. The
clock tree's insertion delay and skew were not measured.
