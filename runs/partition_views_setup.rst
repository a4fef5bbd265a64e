.. ============================================================================
.. partition_views_setup.rst
.. Partition views that read setup at the pin's own edge
.. ============================================================================

============================================
Partition views: setup at the pin's own edge
============================================

.. sectnum::

Runs
====

The runs below read the databases of release run 4 and changed none of
them (runs record "Release 1.1 rebuild"). The views were written by
flow/faial_rake/partition_abstract.tcl from that run's sign-off export and
parasitics of the partition, one openroad session a corner with four
threads, into a scratch folder under build/. The sessions of ``make
boundary-timing`` then timed run 4's routed top with those views and flat,
one thread a session. The same sessions with the release views gave run
4's table to the last digit.

Cause
=====

The views of release 1.1 read every setup value at the top's partition
input limit of 0.35 ns. The top's nets deliver far faster edges. At the
first cells inside the partitions the flat sessions give 0.042 to 0.207 ns
at slow, 0.129 ns on average, and at most 0.123 ns at typ and 0.081 ns at
fast. At the views' pins the top-only sessions read the same edges or
ones up to 15 ps faster, the gap being the partition's wire up to its first
cell, which the model adds itself.

The worst pin of the worst group is sample_in[57] of u_cluster0, a falling
edge at slow setup, which the view read 0.244 ns worse than flat (slack
4.870 against 5.114 ns). Inside the partition its path runs through the
hold delay cell hold5824 and the buffer input2098 to u_delay/sample_word[57].
The view's setup value for the pin was 0.211 ns. The flat path over the
same span, counted from the view's data and clock pin times, gives
-0.033 ns. The table splits the difference into its parts, in ns with the
derates, where the partition's clock counts against the value.

==========================================  =======  =======  ==========
Part                                        View     Flat     Pessimism
==========================================  =======  =======  ==========
data path inside, 0.35 against 0.059 ns     0.979    0.822    +0.157
partition clock, ideal against real edge    1.178    1.203    +0.025
setup time of u_delay/sample_word[57]       0.348    0.348    +0.000
derate share of the input delay             0.062    0        +0.062
setup value                                 0.211    -0.033   +0.244
==========================================  =======  =======  ==========

The input edge makes 0.157 ns. Before derates hold5824 takes 0.792 ns at
0.35 ns and 0.642 ns at the pin's 0.059 ns, and the derate share grows with
it by 0.008 ns. At the same edge the partition's wires and cells read within
1 ps of flat, so the views' wire model from pin to first flop costs
nothing here. Where one top net feeds several copies, the views' lumped
pin capacitance slows the top's shared drivers, by 11 ps on sample_in[68]
of u_cluster3, which counts against the view.

The derate share held 0.062 ns that no path owns. The partition's input
delays hang on a register's clock pin, since its SDC sets them at the mean
arrival, so the late derate moved the port's own arrival by 5% of that
register's insertion of 1.241 ns. The share took that move for the path's.
At the top the launch is the top's own path, which the top derates itself.
The same share was 0.040 ns at typ and 0.028 ns at fast.

The model clocks the partition from an ideal edge at clk_bb, while the top's
clock reaches the partitions' first tree buffers with 0.073 ns at slow,
0.055 ns at typ and 0.045 ns at fast. The model therefore reads the
partition's tree 25 ps early at slow, which counts against the view for
setup and for it on hold.

Fix
===

Commit a0130d3 changes only the views' setup values. On run
4's partition the hold values, delay arcs, pin limits, abstract and clock
files come out byte for byte as before.

- Each setup value is a table over the pin's own transition, with 15 points
  from an ideal edge to the limit of 0.35 ns in steps of 25 ps. The flow
  writes the model once at each point and adds that point's derate share.
  A table point takes the largest value of itself and its two neighbours.
- A setup value's derate share leaves out the move of the port's own
  arrival. Hold keeps it.

Both changes keep the views safe for the same reason. Each setup value now
stands where the partition's own timing puts it at the pin's edge, with the
partition's derates on the partition's path alone. Since the value moves
one way within a step, the top's interpolation between two points reads at
least the partition's value at any edge up to the limit. The pins keep
their max_transition of 0.35 ns, which sign-off's electrical check holds
the top to.

Hold keeps the share because the model's ideal clock edge flatters hold.
A trial that left the share out of hold as well read hold at slow up to
7 ps better than flat (sample, least -0.007 ns), and 1 ps better at typ.

The steps add pessimism of their own. The model was written once more at
the 14 midpoints between table points, and the tables read 1 to 16 ps
above the partition's value there at slow (median 13 ps), 2 to 15 ps at typ
and 1 to 13 ps at fast, none below at any of the 3,598 midpoints of a
corner.

.. code-block:: text

   [INFO FLW-0932] 257 setup tables of 15 points and 256 hold values of the slow view carry the derates, the largest by 0.202 ns.
   [INFO FLW-0938] Setup of the slow view grows by up to 0.177 ns from an ideal edge to 0.35 ns.

A corner's session now takes about 45 s, against 11 s before.

Results
=======

The table gives the pessimism of every group, flat slack less view slack
over the pins of all four copies in ns, with the release views (1.1) and
the new ones, from the same top and flat sessions.

======  =====  ========  ====  =========  =========  =========  =========  =========  =========
Corner  Check  Group     Pins  Most 1.1   Most new   Typ 1.1    Typ new    Least 1.1  Least new
======  =====  ========  ====  =========  =========  =========  =========  =========  =========
slow    setup  sample    384   +0.244     +0.051     +0.193     +0.039     +0.147     +0.036
slow    setup  load      112   +0.240     +0.041     +0.189     +0.039     +0.148     +0.036
slow    setup  sum       144   +0.083     +0.083     +0.045     +0.045     +0.037     +0.037
slow    setup  scan_in   8     +0.204     +0.033     +0.167     +0.028     +0.159     +0.024
slow    setup  scan_out  8     +0.026     +0.026     +0.026     +0.026     +0.025     +0.025
slow    hold   sample    384   +0.135     +0.135     +0.091     +0.091     +0.055     +0.055
slow    hold   load      112   +0.133     +0.133     +0.101     +0.101     +0.061     +0.061
slow    hold   sum       144   +0.065     +0.065     +0.059     +0.059     +0.029     +0.029
slow    hold   scan_in   8     +0.110     +0.110     +0.107     +0.107     +0.079     +0.079
slow    hold   scan_out  8     +0.102     +0.102     +0.100     +0.100     +0.099     +0.099
typ     setup  sample    384   +0.196     +0.036     +0.156     +0.026     +0.127     +0.022
typ     setup  load      112   +0.194     +0.027     +0.160     +0.026     +0.128     +0.023
typ     setup  sum       144   +0.056     +0.056     +0.033     +0.033     +0.025     +0.025
typ     setup  scan_in   8     +0.156     +0.018     +0.130     +0.012     +0.128     +0.009
typ     setup  scan_out  8     +0.028     +0.028     +0.028     +0.028     +0.027     +0.027
typ     hold   sample    384   +0.084     +0.084     +0.059     +0.059     +0.039     +0.039
typ     hold   load      112   +0.084     +0.084     +0.065     +0.065     +0.042     +0.042
typ     hold   sum       144   +0.038     +0.038     +0.035     +0.035     +0.019     +0.019
typ     hold   scan_in   8     +0.076     +0.076     +0.074     +0.074     +0.057     +0.057
typ     hold   scan_out  8     +0.054     +0.054     +0.053     +0.053     +0.052     +0.052
fast    setup  sample    384   +0.154     +0.027     +0.121     +0.017     +0.104     +0.016
fast    setup  load      112   +0.147     +0.019     +0.126     +0.017     +0.107     +0.016
fast    setup  sum       144   +0.036     +0.036     +0.024     +0.024     +0.022     +0.022
fast    setup  scan_in   8     +0.121     +0.008     +0.105     +0.004     +0.101     +0.003
fast    setup  scan_out  8     +0.025     +0.025     +0.025     +0.025     +0.025     +0.025
fast    hold   sample    384   +0.055     +0.055     +0.040     +0.040     +0.029     +0.029
fast    hold   load      112   +0.051     +0.051     +0.043     +0.043     +0.031     +0.031
fast    hold   sum       144   +0.024     +0.024     +0.022     +0.022     +0.013     +0.013
fast    hold   scan_in   8     +0.054     +0.054     +0.052     +0.052     +0.043     +0.043
fast    hold   scan_out  8     +0.030     +0.030     +0.030     +0.030     +0.029     +0.029
======  =====  ========  ====  =========  =========  =========  =========  =========  =========

No pin of any group, copy, corner or check reads better than flat, and
every row of the per-copy table passes. The largest setup pessimism falls
from 0.244 to 0.051 ns at slow. Hold, the sums and the scan outputs are
unchanged to the last digit. The worst view path into a partition, the
sample inputs of u_cluster3 at slow setup, gains from +0.705 to +0.880 ns
against +0.921 ns flat.

.. code-block:: text

   slow    setup  sample    u_cluster3  96    0.880    0.921    -0.041      +0.051   +0.039   +0.036   pass
   BOUNDARY compare slow, typ, fast PASS
   breaking scan_in[1], scan_in pins of u_cluster3, fast setup, pessimism 0.0028 ns
   boundary_timing failed every broken input as it should

The least pessimism, +0.003 ns at fast setup on scan_in[1], is not the
view's alone. The scan inputs start at top ports, whose input delays hang
on a register near the mean arrival, and the flat session's mean includes
the partitions' registers. The flat launch therefore comes 16 to 17 ps later
than the top-only session's at every corner, and that much of the view's
pessimism on scan_in does not show.

``signoff run signoff/faial_rake.toml --only timing`` on run 4's top, with
the new views in place of the release views, passed in 68 s. The
functional slacks and every hold slack stay as recorded, since their worst
paths lie in the top. Setup in the shift mode, whose worst path enters a
partition, grows from +19.169 to +19.308 ns at slow, from +20.982 to
+21.102 ns at typ and from +22.002 to +22.087 ns at fast.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 43 s
           note: timed by the project's Liberty views as given, not flat: rake_cluster
   figures: period_ns=8.333 setup_slack_ns=0.09021 hold_slack_ns=0.036312 timed_endpoints=9128 exceptions=9 excepted_endpoints=1552 max_delays_ns=64.999
   SIGNOFF PARTIAL faial_rake (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

Yosys read the new views and ABC mapped a small design against them beside
the cell library, as synthesis of the top does. The placed partition that
CI reads (``ABSTRACT_STAGE = 3_place``) gave its slow views in 25 s.

Not run or open
===============

- The top was not rebuilt with the new views, so its repair, record and
  boundary figures with them wait for that build. The shift-mode setup
  figures of the record move as above.
- The boundary check times the functional mode only.
- The tables are safe only while each setup value moves one way within a
  25 ps step. The midpoints of run 4's partition bore that out, and no
  other partition was read.
- Hold is still read at an ideal data edge with the derate share of the
  input delay, and the model's ideal clock edge stays optimistic for hold
  by about 25 ps at slow, which that share covers.
- The scan_in group's 16 ps offset between the two sessions' launches
  comes from the check, not the views. A rebuilt top that moves the mean
  register could leave that group near the check's bound of 10 ps.
- ``make test`` and ``make signoff`` were not run.
- The hand-off Liberty of the partition (``make handoff``) comes from its
  own script, at an ideal edge and without the derates, and was not
  changed. At slow it reads the falling setup of sample_in[57] as
  -0.142 ns, where the new view reads -0.028 ns at an ideal edge.
- The integration datasheet (section Partition timing views) and the
  design review (finding H2) describe the views of release 1.1.
