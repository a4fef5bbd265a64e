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
+0.37 ns. Global routing ended with overflow and stopped.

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

Next
====

The fixes to try, judged again at global route before detailed routing, are
routing guidance that steers the channel's nets east (a vertical routing
blockage over the stack, or a stronger congestion cost), and, if that is not
enough, moving the lag-0 select and the first window register into the
channel so that fewer nets leave it. The floorplan check still passes, so
both are changes of the flow, not of the plan.

Not checked
===========

No detailed route, hold repair, antenna repair or layout check was run. The
clock tree's insertion delay and skew were not measured.
