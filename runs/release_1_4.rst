.. ============================================================================
.. release_1_4.rst
.. Release 1.4 rebuild of the top from mended RTL
.. ============================================================================

===================
Release 1.4 rebuild
===================

.. sectnum::

Runs
====

Release 1.4 mends the packet settings of a packet that starts in the first
idle cycle. Its RTL holds the STATUS saturation flag of release 1.3 in rtl/
and the mend, and the top was implemented again from it by the unchanged
flow. The partition's sources did not change. One release run built both
levels from an empty build folder in a clean checkout and signed them off.

=============  ==========  ==============================================================
Run            Commit      What it did
=============  ==========  ==============================================================
release run    fc4e4ab     both levels from an empty build folder (``make top-eco``),
                           then ``make record`` at fc4e4ab and ``make signoff``,
                           ``make handoff`` and ``signoff run --release`` at 4c0b807
extra runs     fc4e4ab     ``make drc-extra`` and ``make density`` on a copy of the
                           release run's databases and partition sign-off
=============  ==========  ==============================================================

Cause and fix
=============

The interface specification, section Start, words and stop, accepts a
mac_start in cycle p + Lmax + 18, the first idle cycle, and section
Packet-start load reads CODE12, CODE6 and SCALE in the start's cycle s. A
packet started exactly in that cycle took the values that the packet
before it had read, so a change of the codes or the scale written during
that packet was missed.

The packet controller's copies of the three registers follow the register
port while the controller is idle and freeze at an accepted start. The
state register runs one cycle behind the MAC pins, so in cycle p + Lmax + 18
it still reads DRAIN with drain_end set, and the copies did not take that
cycle's values. In the next cycle the accepted start froze them at the values
of the previous packet's start. Rate, link, tables, Lmax, FINGER_FLAGS and an
armed capture come from other registers and were taken correctly.

The copies now also follow in the cycle of drain_end.

.. code-block:: text

   rake_packet_ctrl.sv   assign settings_follow = !busy && !accept;                  before
                         assign settings_follow = (!busy || drain_end) && !accept;   after

The other registers of the packet controller that meet the state register
were read for the same fault. The STATUS events and the accepting logic
read it against the registered MAC pins, which run one cycle behind as
well. The table accesses and the capture arm are held or taken by accept
in cycle s + 1, which a start in the first idle cycle raises as any later
start does, so neither waits for the state register to read IDLE.

The reference model already gave the rule. Its new self-check starts a
second packet in cycle p + Lmax + 18 after the three registers were
written during the first, and finds the new values read and a start one
cycle earlier ignored. The check fails on a model that keeps the first
packet's CODE6.

The bench's test=requests now runs the case three times, changing CODE12
(12-chip), CODE6 (6-chip) and SCALE in turn at s + 3 of a 40-word packet,
and starts the next packet on the same link at exactly p + Lmax + 18. Every
output of the second packet is compared with the bench's prediction from
the new value, which differs from the old value's prediction in 40, 40 and
22 of its 40 words. On the RTL before the mend the run failed 40, 40 and 39
checks, and with the mend it passes. The run grew from 3,371 to 4,427
cycles.

Sign-off's bench check on a scratch copy with the line before the mend
failed that run alone.

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 23 s
           fail run/test=requests: BENCH FAIL
   119 checks failed in test requests

Release run
===========

The release run used a clean clone with an empty build folder and 8
threads for the top's stages and sign-off, 4 for the partition's. The extra
DRC and density runs read a copy of the release run's databases and of its
first partition sign-off in a checkout of their own, since the top's DRC
treats the partitions as black boxes only where a passing partition run
stands, and ``make signoff`` rewrites that run.

=========================================  ========  =========  ==========================================
Step                                       Commit    Time (s)   Outcome
=========================================  ========  =========  ==========================================
``make top-eco``, both levels from empty   fc4e4ab   3,657      both databases of record
``make record``                            fc4e4ab   1,949      both levels SIGNOFF PASS, record renewed,
                                                                partition rows unchanged
``make signoff``                           4c0b807   3,425      every step passed, both levels SIGNOFF
                                                                PASS, no stage rebuilt
``make handoff``, ``make handoff-check``   4c0b807   238        both passed, and handoff-check-test
``signoff run --release``, both levels     4c0b807   338, 789   SIGNOFF PASS at both levels
``make density``                           fc4e4ab   2,824      no window over a maximum, 12 minima at
                                                                each level
``make drc-extra`` on the top              fc4e4ab   11,566     drc passed, 3 of 3 items, no marker in
                                                                any deck
=========================================  ========  =========  ==========================================

The commits after fc4e4ab add the bench case, the model check and
documents, and change no input of a flow stage, so ``make signoff`` at
4c0b807 rebuilt nothing. Its top sign-off ran the new bench case on the
RTL and on both netlists.

The extra DRC's latch-up part (LU.c and LU.c1) took 3 h 7 min of its
3 h 13 min, as on release 1.3's top.

.. code-block:: text

   signoff run build/signoff_variants/drc_extra/faial_rake.toml --only drc -j 4 --out build/signoff/top_drc_extra
   PASS  drc          3 of 3 items passed, 11560 s
   SIGNOFF PASS rake_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS faial_rake: 32 passed; not applicable: frozen, rebuilt
   setup/func/slow_1p08V_125C  0.29583 ns, u_dfe/decision[1]$_DFF_P_/Q to u_dfe/candidate_slot1[37]$_DFF_P_/D
   PASS coverage  7223 scan flops, 7223 on chains, 78 spare flops apart
   PASS clk_bb_gated_share_pct  95.50% of 7051 flip-flops behind a clock gate against at least 90%
   PASS ir_sum VDD 8.698 mV, 0.725% of 1.2 V, limit 3% (36.0 mV)
   PASS tm2_spacing 0 violations of TM2.bR (space 5 um beside lines over 5 um wide running over 50 um) among 2678 TopMetal2 shapes, 52 wide

Worst path
==========

The top's worst setup path is now the DFE's one-cycle feedback loop, at
+0.296 ns, where release 1.3's was the sample bus to u_cluster3 at +0.478
ns. The decision register drives four buffers in a row across the unit,
and an sg13g2_xnor2_1 further on drives 57 fF at a slew of 0.76 ns, which
costs 0.64 ns. The timing ECO repairs setup to +0.5 ns against sign-off's
parasitics, but its second round started at +0.24 ns in the flow's own
reading and ended with this gate in place. The path meets timing at every
corner with OCV and the 250 ps uncertainty, so no further round was run.

.. code-block:: text

   1   5.8431   0.0555   0.1719   4.9471 ^ u_dfe/place7890/X (sg13g2_buf_1)
   1  57.2560   0.7576   0.6372   5.5842 ^ u_dfe/_06399_/Y (sg13g2_xnor2_1)
   3  25.3574   0.0730   0.3429   5.9272 ^ u_dfe/place7821/X (sg13g2_buf_8)

Release 1.4 against release 1.3
===============================

The table compares the release runs of both releases. Slacks are in ns at
the slow, typical and fast corners, and the partition's figures are
unchanged to the last digit.

===================================  =============================  =============================
Figure                               Release 1.3                    Release 1.4
===================================  =============================  =============================
top setup, func                      +0.478 / +1.555 / +1.949       +0.296 / +1.469 / +1.882
top setup, shift                     +19.101 / +20.896 / +21.908    +19.179 / +20.976 / +21.968
top hold, func                       +0.233 / +0.146 / +0.092       +0.200 / +0.182 / +0.117
top hold, shift                      +0.233 / +0.146 / +0.092       +0.321 / +0.203 / +0.114
flat worst setup and hold            +0.516, +0.084                 +0.296, +0.099
clk_bb insertion, func and shift     3.16, 3.62 ns                  3.19, 3.59 ns
skew, hierarchy and partition        0.614, 0.470 ns                0.641, 0.470 ns
clk_bb flops behind a gate           95.50% of 7,051                95.50% of 7,051
scan flops on chains                 7,223                          7,223
power, workload                      212.16 mW                      212.53 mW
IR at feed points, top VDD and VSS   0.560%, 0.558%                 0.560%, 0.558%
summed IR, VDD and VSS               0.725%, 0.704%                 0.725%, 0.704%
current density, top and partition   0.235, 0.327 of limit          0.232, 0.327 of limit
view pessimism                       +0.009 to +0.134 ns            +0.009 to +0.153 ns
top wire length, vias                1,508,815 um, 119,731          1,525,509 um, 120,793
top placed cells                     20,477                         20,704
spare cells used at the top          14 of 168                      none
===================================  =============================  =============================

Failed, not run and open
========================

- The top's setup slack fell from +0.478 to +0.296 ns, on the DFE loop
  above. No third ECO round was run for it.
- The views read up to 0.153 ns pessimistic, at slow-corner hold on the
  sample pins, 3 ps over the aim of 0.15 ns.
- The release run built both levels at fc4e4ab, and ``make signoff`` ran at
  4c0b807 in the same checkout. No flow input changed in between.
- The metal-only ECO of release 1.3 and its checks were not run on this
  release. They stand outside the build and run at commit 299b087.
- The interface specification gives the cycle in which a start reads
  CODE12, CODE6 and SCALE, but not in which clk_bb cycle a clk_cfg write
  to them counts as made. The bench case writes them well before the next
  start, and no test places such a write within a few cycles of it.
- The standard mutant draw at the top left one survivor, packet_code6[7]
  flipped while the copy holds, which no port shows (Faial-RAKE
  specification, section Mutants and coverage). The review draws of
  release 1.3 left five survivors in older logic that have no test yet:
  region_enable of rake_clock never reset, !quiesce stuck at 1 in
  rake_axi's start_write, a weight_q bit stuck in cluster_cfg, load_step
  in rake_profile and table_go in rake_packet_ctrl.
- The open points of release 1.3 stay: the IR solver's lumped partition
  current, 42 short nets with long-wire buffers, the boundary check in the
  functional mode only, and the partition's hand-off Liberty at an ideal
  input edge for hold.
