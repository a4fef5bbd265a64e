.. ============================================================================
.. cluster_signoff_first.rst
.. First routed partition and its whole sign-off run
.. ============================================================================

=========================================
Partition route and first whole sign-off
=========================================

.. sectnum::

Run
===

``make cluster-final`` took the three-finger partition of commit 1b051eb,
with fill cells and no decaps, through detailed routing, fill and the GDS
merge with eight threads. ``signoff run signoff/rake_cluster.toml`` then ran
every check on the routed database and GDS (15 min 54 s with eight cores).

Result
======

The detailed route ended clean, and sign-off passed every check but hold,
slew, the unlisted reset crossing and the missing run record.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   fail hold/func/fast_1p32V_m40C: -0.096995 ns (at least 0), u_delay/sample_word[44]$_DFF_P_/Q
        to u_delay/g_bank[1].u_history/u_macro/A_DIN[12]; 19 of 2946 endpoints miss
   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_delay/g_bank[1].u_history/u_macro/A_DIN[15]
        1.136 ns (at most 0.5952)
   fail unlisted/func: 156 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_sum.sum_slot1[9]

The figures of record follow.

=======================================  ====================
Figure                                   Value
=======================================  ====================
setup slack, slow corner                 +1.296 ns
hold slack, fast and slow corners        -0.097, -0.079 ns
router violations, DRC, LVS              0, 0, pass
static IR drop                           0.19% (2.3 mV)
power on the workload                    48.4 mW
clock latency, slow corner               1.594 ns
clock skew                               0.442 ns
clock-pin slew, typical                  72 ps
utilization with fill cells excluded     54.6%
=======================================  ====================

Diagnosis
=========

All hold and slew misses are on the data inputs of bank 1. Those nets run
from the sample register north of the stack through the repeater at the east
mouth of the bank channel and back west along the channel, up to 700 um. A
buf_4 repeater gives 1.1 ns of slew there after routing, and the hold repair
at global route, with a margin of 0.05 ns, fell 0.097 ns short once the
routed parasitics were read.

The reset crossing is the partition's rst_n, which the top's
``rake_reset_sync`` asserts and releases at clock edges. It is now listed as
scheme "other" with that reason, and the check passes.

Fix
===

The data repeaters became sg13g2_buf_8, repair keeps a slew margin of 20%,
and hold repair a margin of 0.15 ns. The second whole run, on the partition
rebuilt with these settings, passed hold and slew.

.. code-block:: text

   SIGNOFF FAIL rake_cluster (not signed off): 26 passed; failed: slack; open: electrical, record
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

The slack failure there is only the pending row that no longer had a miss
under it. The last electrical item is new to view: the chains are stitched
after the flow has buffered the ports, so each scan output is driven by the
chain's last flop, which also feeds logic. The global placement hook now
puts a sg13g2_buf_2 between each chain end and its port.

The third whole run, on commit 96960d5 with the scan buffers and with
``--record``, gave SIGNOFF PASS, and its figures are in runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS rake_cluster: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=======================================  ============  ============  ============
Figure                                   First run     Second run    Third run
=======================================  ============  ============  ============
setup slack, slow corner                 +1.296 ns     +1.123 ns     +1.271 ns
hold slack, worst corner                 -0.097 ns     +0.117 ns     +0.099 ns
slew misses at bank 1 inputs             5 pins        0             0
scan outputs without a buffer            2             2             0
router violations, DRC, LVS              0, 0, pass    0, 0, pass    0, 0, pass
static IR drop                           0.19%         0.18%         0.19%
power on the workload                    48.4 mW       48.8 mW       48.8 mW
clock latency, slow corner               1.594 ns      1.644 ns      1.645 ns
clock skew                               0.442 ns      0.417 ns      0.410 ns
=======================================  ============  ============  ============

Not checked
===========

The flat timing across the hierarchy, the project's own clock, scan and
current-density scripts, and the top's routing are not run. The partition's
skew figure covers the partition alone.
