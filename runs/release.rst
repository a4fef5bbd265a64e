.. ============================================================================
.. release.rst
.. Release bars of both levels on the databases of record
.. ============================================================================

=====================================
Release bars
=====================================

.. sectnum::

Runs
====

``signoff run --release`` ran once at each level, side by side with six
threads each, in the checkout of commit 287af77 on the databases that the
clean rebuild made (runs record "Clean rebuild and sign-off"). Each run had
its own output folder, so that the sign-off runs of ``make signoff`` stayed
as they were. Both gave SIGNOFF PASS, the partition's in 238 s and the
top's in 747 s.

A release of over 10,000 cells leaves out the kit's extra DRC rules, so the
partition's release DRC took 230 s against 988 s in its ``make signoff``
run, which includes them.

Closing lines
=============

The partition's run closed as follows.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 9 s
   PASS  coverage     3 of 3 items passed, 14 s
   PASS  bench        6 of 6 items passed, 14 s
   PASS  equiv        6 of 6 items passed, 14 s
   PASS  crossings    3 of 3 items passed, 22 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 57 s
   PASS  parasitics   3 of 3 items passed, 71 s
   PASS  electrical   19 of 19 items passed, 72 s
   PASS  slack        39 of 39 items passed, 72 s
   PASS  corners      12 of 12 items passed, 72 s
   PASS  macros       7 of 7 items passed, 97 s
   PASS  constrained  19 of 19 items passed, 99 s
   PASS  clocks       10 of 10 items passed, 99 s
   PASS  gatesim      6 of 6 items passed, 99 s
   PASS  exceptions   3 of 3 items passed, 100 s
   PASS  sdc          20 of 20 items passed, 100 s
   PASS  power        3 of 3 items passed, 121 s
   PASS  routing      6 of 6 items passed, 129 s
   PASS  lvs          10 of 10 items passed, 226 s
   PASS  rtl          6 of 6 items passed, 228 s
   PASS  drc          3 of 3 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 234 s
   PASS  ir           2 of 2 items passed, 236 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rake_cluster: 30 passed; not applicable: frozen, rebuilt, levels, f

The top's run closed as follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  placement    3 of 3 items passed, 27 s
   PASS  antenna      1 of 1 items passed, 78 s
   PASS  crossings    4 of 4 items passed, 86 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  bench        17 of 17 items passed, 173 s
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  electrical   19 of 19 items passed, 182 s
   PASS  slack        39 of 39 items passed, 182 s
   PASS  routing      6 of 6 items passed, 211 s
   PASS  corners      12 of 12 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 227 s
   PASS  clocks       13 of 13 items passed, 289 s
   PASS  constrained  19 of 19 items passed, 290 s
   PASS  gatesim      24 of 24 items passed, 307 s
   PASS  exceptions   3 of 3 items passed, 344 s
   PASS  sdc          22 of 22 items passed, 345 s
   PASS  power        4 of 4 items passed, 349 s
   PASS  macros       15 of 15 items passed, 353 s
   PASS  ir           2 of 2 items passed, 450 s
   PASS  lvs          12 of 12 items passed, 587 s
   PASS  mutants      2 of 2 items passed, 604 s
   PASS  rtl          7 of 7 items passed, 611 s
   PASS  drc          3 of 3 items passed, 744 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS faial_rake: 31 passed; not applicable: frozen, rebuilt, faults

Notes and what was not checked
==============================

The runs' notes name what they left out. Those that bear on the release
follow.

- The kit's extra DRC rules ran in neither release run. The partition's
  ``make signoff`` run includes them, and the top's own run is in the runs
  record "Top DRC with the kit's extra rules".
- Metal density was not checked at either level.
- The top is timed by the partition's Liberty views as given. Flat timing
  covers the paths across the partition edges (runs record "Clean rebuild
  and sign-off", section Boundary paths).
- The antenna check could not judge the partition's inputs at the top, since
  the partition's LEF carries no ANTENNAGATEAREA. The stricter antenna deck
  has not been run.
- Equivalence at the top is not a full proof for 29 of 6,282 compare points,
  which rest on 20,000 random cycles. It compared with scan_en at 0 and left
  out scan_out[3:0], which the scan-shift run covers.
- Power activity comes from a run without cell delays, so glitch power is
  left out.
