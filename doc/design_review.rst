.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

=========================
Faial-RAKE design review
=========================

.. sectnum::

Method
======

The plan was reviewed against the requirements alone by working concrete
cases through it: ordinary operation, limits and mode changes, and the
timing, area and clock budgets. Each finding below has a failing case, a
severity, the fix that the specification now carries, and the bench run or
implementation run that covers it. Bench runs are named by their plusargs in
``designs/faial_rake.json`` and ``designs/rake_cluster.json``.

Findings on the plan
====================

The first review found the faults below.

=====  =====================================================  ========  ===========================================================  ======================================================
Item   Failing case                                           Severity  Fix                                                          Covered by
=====  =====================================================  ========  ===========================================================  ======================================================
R1     In the 6-chip mode the pair at the partial-sum stage   serious   The partial-sum stage adds only taps whose decisions are     faial_rake_tb test=review (review_r1, both rates,
       needs taps 3 to 5 from the pair decided in that same             two or more cycles old, the candidate stage adds the         all eight taps nonzero) and test=workload
       cycle, so b3 = 0.3 and b4 = 0.2 flip decisions.                  previous cycle's, and the decision stage only selects.
R2     A closed cluster's held sum enters the next packet's   serious   The combiner adds only the packet's active clusters, the     faial_rake_tb test=review (review_r2: full link, then
       combine, and closing at mac_stop loses the last                  regions drain after mac_stop, and the DFE history is         a two-cluster packet, every decision checked)
       decisions.                                                       cleared at packet start.
R3     An AXI access to a closed region never completes.      serious   A pending access opens its region until the handshake is     faial_rake_tb test=registers (tables written and read
                                                                        back at idle.                                                with no packet) and test=capture
R4     The history ring reads the row being written at one    serious   The macros serve lags 1 to 255, lag 0 comes from a register  rake_cluster_tb test=delays (base 0, 1, 254, 255) and
       end of the delay range.                                          beside the write port, and the wrapper asserts that the      faial_rake_tb test=delays, with the wrapper assertion
                                                                        ports never meet on one row.
R5     Loading ends after the packet's first samples.         serious   All clusters record from mac_start, and the first word is    faial_rake_tb test=workload (first valid decision at
                                                                        exactly 32 cycles after mac_start (interface                 cycle s + 47 + Lmax)
                                                                        specification, section "Start, words and stop").
R6     Leaf clock gates without a test enable stop in shift.  serious   No Yosys clockgate pass, leaf gates only as rake_clock_gate  scan shift simulation through every chain (layout)
                                                                        with test_mode on SCE.
R7     A partition reset registered on the gated clock never  serious   rst_n, scan_en and test_mode cross the boundary              faial_rake_tb test=reset_bb (reset mid-packet with
       reaches a closed cluster.                                        unregistered.                                                a cluster closed) and the four-state reset simulation
R8     Trunk-clocked gate enable flops break the skew         serious   Enable flops sit beside their gates on the ungated top       clock tree skew and insertion measurement, gate-enable
       target by 2.3 ns.                                                branch at the mean arrival.                                  slack at the slow corner (layout)
R9     The base at the smallest coarse delay disables a       minor     Fine offsets are 0 to 11, the base is the coarse delay of    faial_rake_tb test=review (review_r9: 23 chips apart
       finger one chip from its neighbour.                              the finger with the smallest total delay, and offsets come   both used, 24 apart the later flagged)
                                                                        from total delays.
=====  =====================================================  ========  ===========================================================  ======================================================

Findings of the second review
=============================

A second reading of the plan found the cases below. Each was settled in the
interface specification and is covered as stated.

=====  =====================================================  ========  ===========================================================  ======================================================
Item   Failing case                                           Severity  Fix                                                          Covered by
=====  =====================================================  ========  ===========================================================  ======================================================
S1     A mac_start during the previous packet's drain clears  serious   The controller accepts mac_start only when idle, from        faial_rake_tb test=requests (start during the drain,
       the valid pipeline and DFE history, and about 165                cycle p + Lmax + 18, and flags an earlier one in             then a legal start at exactly p + Lmax + 18)
       cycles of decisions are lost.                                    STATUS.start_ignored.
S2     An asynchronous reset assertion reaches address and    serious   Each reset is sampled and asserted synchronously. Requests,  faial_rake_tb test=reset_both (each cycle of a table
       data flops before the request flop, and the other                memory enables and gate enables are blocked at the third     access in flight, tables read back)
       domain writes a wrong table entry.                               edge, and the registers reset at the fifth.
S3     The AGC changes the gain mid-packet while the DFE      serious   adc_gain holds from cycle s + 2 until the controller is      faial_rake_tb test=agc
       taps are fixed, and fingers combine samples taken at             idle again.
       two gains.
S4     The first valid decision belongs to a different word   serious   The first decision is that of the first word W(s+32) for     faial_rake_tb test=delays and test=workload
       for each profile, and no port marks the boundary.                every profile, and the last that of W(p), delayed by Lmax.
S5     The preamble capture has no trigger tied to the        serious   An AXI write arms the capture, which stores W(s+32) to       faial_rake_tb test=capture
       packet, and its region closes during the capture.                W(s+287) after the next mac_start with its region open
                                                                        until the last row is written.
=====  =====================================================  ========  ===========================================================  ======================================================

Findings on release 1.0
=======================

A reading of release 1.0 as the chip's integration would read its hand-off
found the faults below. Release 1.1 fixes them on the same RTL, and each is
covered by a check that ``make signoff``, ``make handoff-check`` or
``make test`` runs, or by a recorded run.

=====  =====================================================  ========  ===========================================================  ======================================================
Item   Failing case                                           Severity  Fix                                                          Covered by
=====  =====================================================  ========  ===========================================================  ======================================================
H1     A logic fix after tape-out needs new cells, and        serious   Both levels place clusters of spare gates and scan flops on  floorplan checks (spare_cells, spare_spread) and their
       neither level has a spare cell, so no metal-only                 a grid after global placement, inputs tied, outputs open.    break tests in ``make test``
       ECO is possible.
H2     The partition's views read input setup up to 0.47 ns   serious   The views read setup at the top's transition limit of        ``make boundary-timing`` in ``make signoff``, failing
       better than flat timing at the slow corner, so a                 0.35 ns on every input pin, which they carry as the pins'    a view over 10 ps better than flat at any pin group,
       top path into a partition could pass sign-off and                limit, and hold at an ideal edge, and their check arcs       copy, corner and check, and its break test with a view
       fail on silicon.                                                 include the 5% derates. The top derates their delay arcs     50 ps optimistic at one pin
                                                                        to 0.90 early.
H3     Two gates of the top, below capture memory 0, stand    serious   Repair splits nets over 400 um, and antenna repair runs      ``make antenna-strict`` in ``make signoff`` at both
       alone on Metal3 wires of 0.74 mm from repair                     again after global routing and after the ECO's reroute with  levels, failing above a ratio of 220, and its test
       buffers, at antenna ratios of 271 and 320 against                a ratio margin of 30%. A memory input on a net that spans
       200, which the kit's deck passes.                                over 150 um gets a diode beside its pin, and each partition
                                                                        input pin but the clock gets one at the pin.
H4     The kit's extra rules ran only on an earlier top,      minor     ``make drc-extra`` and ``make density`` run them. The extra  runs record "Release 1.1 rebuild", section Extra DRC
       and metal density was never checked.                             rules passed on the 1.1 top's database of record with no     and density
                                                                        marker. Density ran on both levels of the release.
H5     The hand-off SDC carries the slow corner's             minor     One SDC per mode and corner, each with that corner's         ``make handoff-check`` and its test
       reference latency only, so a tool that reads it                  latency.
       at the fast corner times hold at the slow arrival.
H6     The hand-off GDS defines 44 standard cells twice,      minor     The merged GDS keeps the kit's definition of each cell       ``make handoff-check`` and its test
       once from the kit and once from the partition's                  only.
       GDS, which a chip's merge may reject.
=====  =====================================================  ========  ===========================================================  ======================================================
