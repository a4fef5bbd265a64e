.. ============================================================================
.. gatesim_synth.rst
.. Gate-level simulation of the synthesized netlists
.. ============================================================================

====================================
Gate-level runs on synthesized nets
====================================

.. sectnum::

Runs
====

``signoff run --only gatesim`` ran the benches on the synthesized netlists of
both levels (partition commit f4310f1, top commit cce2a84), from three random
start states and from all ones, with cells from Liberty and no delay.

Failures
========

Each level failed one run from every start, while the same runs pass on RTL.

.. code-block:: text

   fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
     ERROR cycle 692: sums -917, -1336, expected -1008, -648
   fail synth/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
     ERROR cycle 4215: overlapping read and write answered OKAY and OKAY, read 47e13ac6, entry was 00000000

Diagnosis
=========

Both faults were in the benches, and the RTL failed the same way once it was
started from the same fill values. RTL and netlist agreed register by
register around the failing cycles.

The partition bench drove idle sample words through a ``?:`` that reads an
associative array. The simulator evaluated the read outside the ``?:`` and
created the missing entry, filled with the start value, so two words that
the bench meant as zero entered the history ring. They reached the first two
sums checked after a configuration with base 25. The reads now stay inside
``if`` statements.

The top bench compared an overlapping table read with the shadow value of an
entry that had never been written, which it took as zero, while the memory
holds its start value. The test now writes a known value first.

Result
======

After the fixes every run passes on the synthesized netlists of both levels
from all four starts.

=============  ======================  ======================
Level          Before                  After
=============  ======================  ======================
rake_cluster   2 of 3 runs pass        3 of 3 runs pass
faial_rake     11 of 12 runs pass      12 of 12 runs pass
=============  ======================  ======================

Not checked
===========

The final netlists do not exist yet, so gate-level runs after layout are
open.
