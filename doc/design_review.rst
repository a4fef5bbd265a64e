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

Findings on release 1.1
=======================

A reading of release 1.1 as the chip's integration and a physical design
reviewer would read it found the faults below. Release 1.2 fixes them on the
same RTL in a new layout of the top, and each is covered by a check that
``make signoff``, ``make handoff-check`` or ``make test`` runs, or by a
recorded run. K7 and K8 were found in the trial builds and the first
sign-off of release 1.2.

=====  =====================================================  ========  ===========================================================  ======================================================
Item   Failing case                                           Severity  Fix                                                          Covered by
=====  =====================================================  ========  ===========================================================  ======================================================
K1     The top's worst setup path (+0.090 ns) runs 2.2 mm     serious   Each top unit has a window derived from its data flow, and   ``make top-check-floorplan`` (unit_windows) in ``make
       from the sample register at the west pins to the                 the floorplan holds the sample register and the AGC within   signoff`` and its break test in ``make test``, which
       AGC east of the middle through long-wire buffers,                400 um of the ADC pins through global placement.             moves the AGC 2 mm east
       since no region holds the AGC by its data.
K2     IR drop is read with every TopMetal2 strap of the      serious   The top is fed at both ends of each TopMetal2 strap and the  ``make power-sources-check`` and ``make ir-sum`` in
       top and every TopMetal1 strap of the partition                   partition where the top's straps join its own through vias,  ``make signoff``, with their tests
       held ideal, so 0.09% and 0.17% show only the drop                as the sign-off configurations' supply sources. The sum of
       below the pin layer.                                             both levels' drops is held to 3% per rail.
K3     The top's hand-off LEF pins carry no antenna values    serious   Each top input pin but clk_bb and clk_cfg gets a diode       ``make handoff-check`` (LEF antenna items) and its
       and its inputs no diode, so the chip's router                    at the pin, and both hand-off LEFs give every signal pin     test, ``make antenna-strict`` in ``make signoff``
       cannot judge its wires into them.                                its gate and diffusion areas from the database.
K4     The partition's views read up to 0.244 ns              minor     Each input's setup value is tabled over the pin's own        ``make boundary-timing`` in ``make signoff``, runs
       pessimistic at slow setup on the sample inputs,                  transition from an ideal edge to 0.35 ns, and the derate     record "Partition views: setup at the pin's own edge"
       over the aim of 0.15 ns.                                         share leaves out the input delay's reference register.
K5     The top's cell area grew 14% over release 1.0,         minor     ``make top-repair-buffers`` reports the nets that carry      ``make top-repair-buffers``, runs record "Release 1.2
       mostly in repair buffers, 1,682 of them on long                  long-wire buffers by unit. After K1 they number 1,793 on     rebuild", section Repair buffers
       wires.                                                           620 nets, each set by the 400 um repair bound, so none
                                                                        could be removed and the area fell by 956 um2 only.
K6     The README's routed picture shows filler only, and     minor     Both pictures are drawn from the 1.2 database, the routed    ``make top-final-image`` and ``make top-image``
       the placed picture is release 1.0's.                             one with the top's units coloured by module.
K7     The ECO's fanout and slew repair, barred from the      serious   The ECO keeps the delay cells out of design and setup        runs record "Release 1.2 rebuild", trial 2
       two weakest buffers, took delay cells instead and                repair and gives them back to hold repair, and repairs
       strung two on a sample word net, 1.12 and 1.34 ns.               setup to +0.5 ns against sign-off's parasitics.
K8     The boundary check's flat session referred the port    minor     The flat session reads the constraints with the register     ``make boundary-timing`` and its test, which fails on a
       budgets to a register 16 ps later than the top-only              that the top-only session chose.                             flat session without the top-only session's register
       session did, since its mean counts the partitions'
       registers, so paths from the scan ports read the
       views up to 14 ps optimistic.
=====  =====================================================  ========  ===========================================================  ======================================================

Findings on release 1.2
=======================

A reading of release 1.2 as the chip's processor and its integration would
read it found L1 and L2. Release 1.3 answers L1 with a change of function,
made as a metal-only ECO on release 1.2's top, and runs L2. L3 to L7 were
found while that change was built and reviewed.

=====  =====================================================  ========  ===========================================================  ======================================================
Item   Failing case                                           Severity  Fix                                                          Covered by
=====  =====================================================  ========  ===========================================================  ======================================================
L1     The processor has no record of ADC clipping. The AGC   serious   STATUS[4] (saturation, W1C) is set by every window whose     faial_rake_tb test=agc (saturation part) and the 11
       lowers adc_gain at a window's end and leaves no                  saturated count exceeds the threshold, whatever the AGC's    planted faults of the new logic in ``make test``;
       trace, and with the AGC disabled or the gain at 0                state, and IRQ_ENABLE[4] puts it on cfg_irq. It was first    sign-off's rtl and equiv checks
       saturated samples go unseen.                                     made as a spare cell ECO and is now part of the RTL.
L2     The kit's extra DRC rules were not run on release      minor     ``make drc-extra`` ran on the ECO'd top of release 1.3,      runs record "Release 1.3 metal-only ECO" (passed,
       1.2's top, only on release 1.1's.                                started as soon as its GDS existed.                          no marker, 4 h 3 min)
L3     The flow's own ECO route, run on the routed top for    serious   The changed nets are routed alone on Metal2 and Metal3 with  ``make saturation-masks`` (no net outside the patch
       the patch, rerouted 62 nets, 30 of them outside the              every other net held as special wiring, and their wiring is  moves, no held layer changes) and its break test,
       patch and most of those clock nets (the clk_bb trunk             written onto the release database.                           sign-off's frozen check (placement, clock tree,
       root, clk_cfg_root, region leaves), and changed                                                                               TopMetal layers)
       eight masks up to Metal5.
L4     The held route ended with 10 shorts, and then one      serious   A spare xor2 tied high stands in for the inverter under the  the ECO stage, which stops on any violation that the
       more, since six spare outputs lie under other nets'              clock trunk, and the four small nets over the other outputs  router leaves, and the released nets listed by
       Metal2, one of them under the clk_bb trunk.                      are released and routed again on Metal2 and Metal3.          ``make saturation-masks``
L5     Two taps of the first patch would have driven nine     minor     The strobe is tapped ahead of its fanout buffer, and the     sign-off's electrical check on the ECO'd top
       pins, over Liberty's fanout of 8 (the byte strobe                IRQ_ENABLE read takes a spare mux2 on the inverted select,
       after its fanout buffer and one IRQ_ENABLE select).              which drives one pin.
L6     Sign-off's mutant draw put none of its 50 mutants in   minor     Eleven faults planted in the new logic run in CI, and two    ``make test`` (faults of the top), review draws in the
       the new logic, and a review draw (seed 3) left the               more draws were reviewed. The clk_bb reset test now runs     runs record "Release 1.3 metal-only ECO"
       AGC's window_open held at 1 alive.                               saturated samples into the reset, which catches it.
L7     The specification gave no delay from a STATUS or       minor     The register table's note gives one or two clk_bb cycles     faial_rake_tb test=agc (cfg_irq within three cycles,
       IRQ_ENABLE change to cfg_irq.                                    to the next clk_cfg edge.                                    low before the step)
=====  =====================================================  ========  ===========================================================  ======================================================
