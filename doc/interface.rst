.. ============================================================================
.. interface.rst
.. Ports, registers and behaviour seen at the boundary
.. ============================================================================

=====================================
Faial-RAKE interface specification
=====================================

.. sectnum::

Faial-RAKE takes one word of 12 complex chip samples per clk_bb cycle,
despreads it in up to 16 rake fingers, combines the fingers and equalizes the
result in an eight-tap decision-feedback equalizer (DFE). This document gives
what is seen at the ports and registers of the top level ``faial_rake`` and of
the partition ``rake_cluster``, with the numbers that verification needs.

Cycles are counted in clk_bb. "Cycle c" is the period that ends at rising edge
c + 1. An input in cycle c is sampled at edge c + 1, and a registered output
that changes at edge c + 1 is said to be in cycle c + 1.

Top-level ports
===============

Every port is synchronous to the clock in the table. The budgets are referred
to the mean clock arrival at the block's registers.

=====================  =====  =====  ========  =========  ==============================
Port                   Dir    Bits   Clock     Edge       Use
=====================  =====  =====  ========  =========  ==============================
clk_bb                 in     1      source    north      datapath clock, 120 MHz
clk_cfg                in     1      source    north      register clock, 60 MHz
scan_clk               in     1      source    north      scan clock, 25 MHz
rst_bb_n               in     1      clk_bb    north      clk_bb domain reset, low
rst_cfg_n              in     1      clk_cfg   north      clk_cfg domain reset, low
test_mode              in     1      static    north      scan clocking and reset bypass
scan_en                in     1      scan_clk  north      scan shift enable
scan_in                in     12     scan_clk  north      scan chain inputs
scan_out               out    12     scan_clk  north      scan chain outputs
adc_sample             in     96     clk_bb    west       12 chip samples a cycle
adc_gain               out    6      clk_bb    west       gain code to the ADC
mac_start              in     1      clk_bb    east       packet start pulse
mac_stop               in     1      clk_bb    east       packet stop pulse
mac_link_id            in     5      clk_bb    east       link of the packet
mac_rate               in     1      clk_bb    east       1 for 6-chip symbols
fec_valid              out    2      clk_bb    east       slot valid
fec_bit                out    2      clk_bb    east       hard decision per slot
fec_soft               out    12     clk_bb    east       soft value per slot
s_axi_awaddr           in     13     clk_cfg   north      AXI4-Lite write address
s_axi_awvalid          in     1      clk_cfg   north
s_axi_awready          out    1      clk_cfg   north
s_axi_wdata            in     32     clk_cfg   north
s_axi_wstrb            in     4      clk_cfg   north
s_axi_wvalid           in     1      clk_cfg   north
s_axi_wready           out    1      clk_cfg   north
s_axi_bresp            out    2      clk_cfg   north
s_axi_bvalid           out    1      clk_cfg   north
s_axi_bready           in     1      clk_cfg   north
s_axi_araddr           in     13     clk_cfg   north      AXI4-Lite read address
s_axi_arvalid          in     1      clk_cfg   north
s_axi_arready          out    1      clk_cfg   north
s_axi_rdata            out    32     clk_cfg   north
s_axi_rresp            out    2      clk_cfg   north
s_axi_rvalid           out    1      clk_cfg   north
s_axi_rready           in     1      clk_cfg   north
cfg_irq                out    1      clk_cfg   north      interrupt, high level
=====================  =====  =====  ========  =========  ==============================

The port budgets follow.

==================  ===========================  ==============================
Interface           Ports                        Budget
==================  ===========================  ==============================
ADC                 adc_sample, adc_gain         5.4 ns input and output delay
MAC                 mac_*                        4.2 ns input delay
FEC                 fec_*                        3.3 ns output delay
register port       s_axi_*, cfg_irq             7.5 ns on clk_cfg
scan, shift mode    scan_*, test_mode            16 ns on scan_clk
==================  ===========================  ==============================

Every input is driven by sg13g2_buf_2 and every output is loaded with 15 fF.

Clocks and modes
================

clk_bb has a period of 8.333 ns. clk_cfg has a period of 16.666 ns, and its
rising edges coincide with every second rising edge of clk_bb. Paths between
the two are timed as synchronous paths. scan_clk has a period of 40 ns and is
used in the test modes only.

In the functional mode (``func``) test_mode and scan_en are 0. In the shift
mode (``shift``) both are 1, scan_clk clocks every register of both domains,
every clock gate is open, and each reset synchronizer output is replaced by
its reset pin. In the capture mode (``capture``) test_mode is 1 and scan_en
is 0, as the section Scan capture gives. The block has 12 scan chains, two in
each partition and four at the top. Chain k runs from scan_in[k] to
scan_out[k]. Chains 0 to 3 are at the top, and chains 4 + 2c and 5 + 2c are
in partition u_cluster\ *c*.

Sample word and chips
=====================

The word in adc_sample in cycle n is called W\ :sub:`n`. It holds 12 chips.
Chip k (0 to 11) lies in bits [8k+7:8k], with the in-phase value I in bits
[8k+3:8k] and the quadrature value Q in bits [8k+7:8k+4]. Both are two's
complement numbers from -8 to 7. Chip k of W\ :sub:`n` has the chip index
12n + k, and x[i] denotes the complex chip of index i.

Datapath
========

Link profile
------------

A link has 16 profile entries, one for each finger, and 8 DFE taps. Profile
entry p (0 to 15) belongs to finger p mod 4 of cluster p div 4. Each entry is
one 32-bit word in the following format.

=========  ==========  =========================================
Bits       Field       Meaning
=========  ==========  =========================================
[7:0]      weight_i    real part of the weight, two's complement
[15:8]     weight_q    imaginary part, two's complement
[23:16]    coarse      coarse delay L in words, 0 to 255
[27:24]    fine        fine offset F in chips, 0 to 11
[30:28]    reserved    stored and read back, not used
[31]       enable      finger is used
=========  ==========  =========================================

A tap entry holds the tap value b\ :sub:`i` in bits [15:0] as a two's
complement number. Bits [31:16] are stored and not used.

Base-delay rule
---------------

The load at packet start applies these rules to each cluster, in order.

1. An entry with enable set and fine greater than 11 is disabled and flagged.
2. An entry with enable set that was not disabled by rule 1 is a candidate.
   Its total delay is D = 12L + F chips.
3. The cluster's base B is the coarse delay of the candidate with the smallest
   total delay. A cluster without a candidate is inactive.
4. Each candidate's window offset is w = D - 12B. A candidate with w greater
   than 23 is disabled and flagged. The others are the enabled fingers.

A flagged entry sets its bit in FINGER_FLAGS and sets STATUS.finger_disabled.
A cluster is active when it has at least one enabled finger. Lmax is the
largest coarse delay over all enabled fingers of the link, or 0 when there is
none. When FINGERS_PER_CLUSTER is 3, entries 3, 7, 11 and 15 are not loaded,
never flagged and never enabled.

For example, an entry of coarse 10 and fine 13 is flagged by rule 1, since
that delay is entered as coarse 11 and fine 1. Entries of coarse 11 and fine
11 (D = 143) and coarse 12 and fine 0 (D = 144) in one cluster give B = 11 and
offsets 11 and 12, so both are used. Entries of coarse 11 and fine 11 and
coarse 13 and fine 0 (D = 156) give offsets 11 and 24, so the second is
flagged.

Despreading
-----------

The chips of finger f for reference word n are y\ :sub:`j` = x[12n - D + j]
for j from 0 to 11. The codes are registers. Chip j of CODE12 is bits
[2j+1:2j] (j from 0 to 11) and chip j of CODE6 is bits [2j+1:2j] (j from 0 to
5). A code value of 01 means +1, 11 means -1, and 00 and 10 mean 0.

Each finger forms two half sums of I and of Q, each over six chips.

==============  ============================  ================================
Rate            Half sum h0                   Half sum h1
==============  ============================  ================================
12-chip         sum of c12[j] y[j], j 0..5    sum of c12[j] y[j], j 6..11
6-chip          sum of c6[j] y[j], j 0..5     sum of c6[j] y[j+6], j 0..5
==============  ============================  ================================

Each half gives the real part of the product with the conjugate weight,
r = h\ :sub:`I` weight_i + h\ :sub:`Q` weight_q.

Combining and scaling
---------------------

A cluster sums over its enabled fingers. In the 12-chip mode slot 0 is the sum
of r0 + r1 and slot 1 is 0. In the 6-chip mode slot 0 is the sum of r0 and
slot 1 the sum of r1. The combiner adds slot by slot over the active clusters
of the packet only, which gives Y. The DFE input is

   Z = sat16(Y >>> SCALE.combine_shift)

where >>> is an arithmetic shift right (rounding toward minus infinity) and
sat16 clips to -32768 to 32767.

Equalizer
---------

The symbols of a packet are numbered from 0 in time order. In the 12-chip mode
reference word n gives one symbol. In the 6-chip mode it gives two, slot 0
first. For symbol k,

   u\ :sub:`k` = Z\ :sub:`k` - sum over i = 1..8 of b\ :sub:`i` d\ :sub:`k-i`

where d\ :sub:`j` is +1 or -1 for j >= 0, and 0 for j < 0, since the DFE
history is cleared at the start of each packet. The decision is
d\ :sub:`k` = +1 when u\ :sub:`k` >= 0, and -1 otherwise. Tap b\ :sub:`i` is
entry 8 x link + i - 1 of the tap table.

Outputs
-------

In a slot whose fec_valid bit is 1, fec_bit is 1 for a decision of +1 and 0
for -1, and the 6-bit soft value, in fec_soft[6s+5:6s] for slot s, is
sat6(u >>> SCALE.soft_shift), clipped to -32 to 31. In a slot whose fec_valid
bit is 0, fec_bit and fec_soft are 0. In the 12-chip mode fec_valid is 01 for
each valid symbol. In the 6-chip mode it is 11.

Packet sequence
===============

Start, words and stop
---------------------

The MAC gives mac_start high for one cycle, with mac_link_id and mac_rate
valid in that cycle. A mac_start in cycle s is accepted when the packet
controller is idle. The packet's first word is W\ :sub:`s+32`, so the MAC
gives mac_start exactly 32 cycles before the first word whose decision it
needs. mac_link_id and mac_rate are read only in the cycle of an accepted
mac_start.

The MAC gives mac_stop high for one cycle in the cycle of the packet's last
word. A mac_stop in cycle p is accepted when p >= s + 32 and no stop was
accepted yet. The packet's words are W\ :sub:`s+32` to W\ :sub:`p`.

The decision for the word of reference n leaves at the fec outputs in cycle
n + 15. The valid reference words are n = s + 32 + Lmax to p + Lmax, so every
word of the packet yields exactly one decision (12-chip) or two (6-chip), in
order and without gaps, whatever the profile. The first valid decision is in
cycle s + 47 + Lmax and the last in cycle p + 15 + Lmax. The decision latency,
counted from the cycle in which a word is at adc_sample to the cycle in which
its decision is at the fec outputs, less Lmax, is 15 cycles.

The packet controller is idle again from cycle p + Lmax + 18. A mac_start in
cycle p + Lmax + 18 or later is accepted.

Requests that meet
------------------

The outcome is fixed wherever two requests meet, as follows.

=============================================  =======================================================
Case                                           Outcome
=============================================  =======================================================
mac_start while not idle (loading, in a        ignored and STATUS.start_ignored set, with the packet
packet or draining)                            in progress and all its decisions unaffected
mac_stop while idle or draining                ignored, STATUS.stop_ignored set
mac_stop before cycle s + 32                   ignored, STATUS.stop_ignored set
mac_start and mac_stop in one cycle, idle      start accepted, stop ignored and flagged
mac_start and mac_stop in one cycle, active    stop accepted, start ignored and flagged
mac_link_id or mac_rate change mid-packet      no effect, since both are read at the accepted start only
any mac_* input during a clk_bb reset          ignored, no flag
=============================================  =======================================================

Packet-start load
-----------------

After an accepted mac_start in cycle s, the 16 profile entries and 8 taps of
the link are read and sent to the clusters and the DFE. The load owns both
tables from cycle s + 1 until cycle s + 28 and has ended by cycle s + 28. An
AXI access to a table that is due in that time waits until the load has
ended. An AXI write that is served in cycle s or earlier is seen by the load,
and one served later is seen by the next packet's load. CODE12, CODE6 and
SCALE are also read in cycle s, and later writes to them apply to the next
packet.

Capture
-------

Writing 1 to CAPTURE.arm arms the preamble capture. An armed capture starts at
the next accepted mac_start (cycle s) at which no capture is in progress, and
stores the 256 words W\ :sub:`s+32` to W\ :sub:`s+287` in capture rows 0 to
255, whatever the packet's length. The capture is in progress from cycle
s + 1 until row 255 is written, and then sets STATUS.capture_done. Word row r
is read from the three 32-bit locations at 0x1000 + 0x400 m + 4r, where bank m
(0 to 2) holds bits [32m+31:32m] of the word.

An AXI read of the capture buffer that is served while a capture is in
progress is answered with SLVERR. CAPTURE.arm reads 1 from the write until the capture
starts. Writing 1 to it while armed or in progress has no further effect.
An arm write answered in cycle s + 2 or earlier is used by a start in cycle
s, and one answered later by the next start.

Gain control
------------

The AGC counts, over windows of 256 cycles that follow one another from the
end of the clk_bb reset, the I and Q values of every chip in adc_sample that
are saturated (-8 or 7) and that are low (-1, 0 or 1), 24 values a cycle. At
the end of a window, if the AGC is enabled, the gain is lowered by one (not
below 0) when the saturated count exceeds AGC_THRESHOLD.saturated, and
otherwise raised by one (not above 63) when the low count exceeds
AGC_THRESHOLD.low. With the AGC disabled, the gain follows AGC_GAIN.

Every window whose saturated count exceeds AGC_THRESHOLD.saturated sets
STATUS.saturation, whether the AGC is enabled or not, whether the gain is
held and whether it is already at 0. The bit is set at the same clock edge
at which such a window would lower the gain, 4 cycles after the last cycle
of the window, and it is set between packets, with every region closed, as
well as during a packet. A count equal to the threshold sets nothing.

The first window starts in the first cycle after the clk_bb reset ends, and
a gain step appears at adc_gain 4 cycles after the last cycle of its window.

adc_gain holds its value in every cycle from s + 2, after an accepted
mac_start in cycle s, to cycle p + Lmax + 18. A window whose gain step would
fall in that time leaves the gain unchanged, and a manual gain written
meanwhile appears in cycle p + Lmax + 19.

With the AGC disabled and no packet, adc_gain shows a written AGC_GAIN value
from the cycle in which the write is answered. When a CONTROL write disables
the AGC, adc_gain shows the manual gain from the cycle after the write is
answered, and when a clk_cfg reset does, from the cycle after the one that
begins at the fifth rising edge at which rst_cfg_n is sampled low.

Register port
=============

Protocol
--------

The register port is an AXI4-Lite slave on clk_cfg with 32-bit data and a
13-bit byte address. It serves one access at a time. When a write (address and
data both valid) and a read are offered in the same cycle, the write is
served first. Address bits [1:0] are ignored. Byte strobes apply to registers
and tables. A response of SLVERR (10) marks an error, and OKAY (00) the rest.

Address map
-----------

The address map follows.

==================  ============  ====================================  ===========
Address             Region        Contents                              Access
==================  ============  ====================================  ===========
0x0000 - 0x002F     registers     see the register table                per register
0x0030 - 0x03FF     none          unmapped                              SLVERR
0x0400 - 0x07FC     taps          tap entry 8 x link + i - 1            read, write
0x0800 - 0x0FFC     profiles      profile entry 16 x link + p           read, write
0x1000 - 0x1BFC     capture       bank m, row r at 0x1000+0x400m+4r     read only
0x1C00 - 0x1FFF     none          unmapped                              SLVERR
==================  ============  ====================================  ===========

A write to the capture region is answered with SLVERR and changes nothing.

Registers
---------

The registers follow. Fields not listed read 0 and ignore writes, and an
offset from 0x000 to 0x02F that holds no register reads 0, ignores writes and
answers OKAY. A write to a read-only register or field is answered with OKAY
and changes nothing. The domain column gives the clock of the register that
holds the field.

=======  ==============  =======  ======  ========  ======  =============================================
Offset   Name            Bits     Reset   Domain    Access  Meaning
=======  ==============  =======  ======  ========  ======  =============================================
0x000    ID              [31:0]   0x5241  clk_cfg   RO      0x52414B45
                                  4B45
0x004    CONTROL         [0]      0       clk_cfg   RW      agc_enable
0x008    STATUS          [0]      0       clk_bb    W1C     start_ignored
                         [1]      0       clk_bb    W1C     stop_ignored
                         [2]      0       clk_bb    W1C     finger_disabled
                         [3]      0       clk_bb    W1C     capture_done
                         [4]      0       clk_bb    W1C     saturation
                         [8]      0       clk_bb    RO      packet_active (controller not idle)
                         [9]      0       clk_bb    RO      capture_armed
                         [10]     0       clk_bb    RO      capture_busy
0x00C    IRQ_ENABLE      [4:0]    0       clk_cfg   RW      enables of STATUS[4:0] onto cfg_irq
0x010    CODE12          [23:0]   0       clk_cfg   RW      12-chip code, 2 bits a chip
0x014    CODE6           [11:0]   0       clk_cfg   RW      6-chip code, 2 bits a chip
0x018    SCALE           [3:0]    0       clk_cfg   RW      combine_shift
                         [11:8]   0       clk_cfg   RW      soft_shift
0x01C    AGC_THRESHOLD   [12:0]   64      clk_cfg   RW      saturated
                         [28:16]  4096    clk_cfg   RW      low
0x020    AGC_GAIN        [5:0]    32      clk_bb    RW      reads adc_gain, a write sets the manual
                                                            gain, which adc_gain takes only while the
                                                            AGC is disabled
0x024    FINGER_FLAGS    [15:0]   0       clk_bb    RO      entries flagged by the last load
0x028    CAPTURE         [0]      0       clk_bb    W1S     arm, reads 1 while armed
=======  ==============  =======  ======  ========  ======  =============================================

An ignored mac_start or mac_stop in cycle c sets its STATUS bit in cycle
c + 2, a load writes FINGER_FLAGS and sets STATUS.finger_disabled in cycle
s + 27, and a capture sets STATUS.capture_done in cycle s + 290. A STATUS
bit that is set by an event in the same cycle as a write of 1 clears it
stays set. cfg_irq is high while any STATUS[4:0] bit and its
IRQ_ENABLE bit are both 1. It is a clk_cfg register, so it follows a change
of either bit at the next rising edge of clk_cfg, one or two clk_bb cycles
later.

Clock regions seen from the port
--------------------------------

The tables, the capture buffer and the clk_bb registers sit behind regional
clock gates that are closed between packets. An access to them opens the
region while it is pending, and the region closes once the handshake is back
at idle. Every access completes whether or not a packet is running.

Resets
======

Each domain has its own active-low reset pin. A reset pin is sampled by its
domain's clock, so the clock must run while the pin is low. The domain first
blocks its requests to the other domain, its memory enables and its clock
gate enables at the third rising edge at which its pin is sampled low, and
resets its registers at the fifth. Its reset ends at the fifth rising edge at
which its pin is sampled high, and from the next cycle the domain accepts
transfers. The minimum reset is 4 cycles of the
domain's clock: 33.3 ns for rst_bb_n and 66.7 ns for rst_cfg_n.

At power-up both pins must be asserted, and rst_cfg_n must be low for at
least its minimum length before rst_bb_n rises. After that either pin may
be asserted and released at any time, in any order.

A clk_bb reset alone aborts a packet in progress with no further decision,
closes every region, disarms and stops the capture, and sets the clk_bb
registers (STATUS, AGC_GAIN, FINGER_FLAGS, CAPTURE) and adc_gain to their
reset values. fec_valid is 0 from the fifth rising edge at which rst_bb_n is
sampled low. Until that edge the packet's decisions continue. The tables and the capture buffer keep their contents, and the clk_cfg
registers keep theirs. An AXI access to a clk_bb resource (a table, the
capture buffer or a clk_bb register) that is issued while the clk_bb domain
is in reset is answered with SLVERR and has no effect. An access is issued
at the clk_cfg edge at which the idle port first samples its valid signals.
One issued at or before the edge at which the clk_bb reset ends is answered
with SLVERR and has no effect. An access in progress when a clk_bb reset
begins is either completed or answered with SLVERR with no effect. mac_*
inputs are ignored until the reset ends.

A clk_cfg reset alone returns the AXI port to idle with no response to an
access in progress, sets the clk_cfg registers to their reset values and
lowers cfg_irq. A table write that was already performed stays. A packet in
progress continues with the settings that it read at its start. From the
third rising edge at which rst_cfg_n is sampled low until its reset ends,
awready, wready and arready are 0.

Scan capture
============

Mode
----

The capture mode is the cycle of a scan test between two shifts, in which
every register takes its functional next value. test_mode stays at 1 for the
whole test and changes only while rst_bb_n and rst_cfg_n are both low. A
reset pin changes only while scan_clk is low. The capture mode differs from
the functional mode as follows.

==========================  ==========================  ==============================
Item                        Functional mode             Capture mode
==========================  ==========================  ==============================
clock of both domains       clk_bb and clk_cfg          scan_clk
regional and leaf gates     opened by their enables     open
quiesce after a pin falls   third rising edge           at once, with no edge
reset after a pin falls     fifth rising edge           at once, with no edge
reset end after a pin       fifth rising edge           at once
rises
==========================  ==========================  ==============================

clk_bb and clk_cfg have no effect in this mode. Every register of both
domains takes every rising edge of scan_clk, so a cycle of either domain is
one scan_clk cycle. scan_in is not used, and scan_out has no specified value.

Resets
------

While its pin is low a domain is in reset and quiesced. The outcomes at the
ports follow.

=========  ===============================================================
Pin        Outcome
=========  ===============================================================
rst_bb_n   From the fall of the pin until it rises, adc_gain is 32 and
           fec_valid, fec_bit and fec_soft are 0. An access to a clk_bb
           resource that is issued meanwhile is answered with SLVERR and
           has no effect, and accesses to the clk_cfg registers are served.
           Once the pin rises, STATUS, AGC_GAIN, FINGER_FLAGS and CAPTURE
           read their reset values. The clk_cfg registers and the tables
           keep their contents.
rst_cfg_n  From the fall of the pin until it rises, awready, wready,
           arready, bvalid, rvalid and cfg_irq are 0, and an access in
           progress gets no response. Once the pin rises, the clk_cfg
           registers read their reset values. The clk_bb domain runs on,
           and the clk_bb registers and the tables keep their contents.
=========  ===============================================================

The cycle in which a pin rises is the domain's first cycle out of reset. An
access offered in that cycle is served in the same number of cycles as in
any later cycle.

Register port and gain
----------------------

The register port serves accesses as the section Register port gives, with
scan_clk as its clock. The clk_cfg registers, the clk_bb registers and the
tables are read and written as in the functional mode. With
CONTROL.agc_enable at 0 and no packet, adc_gain shows a value written to
AGC_GAIN from the cycle in which the write is answered.

The AGC follows the section Gain control in scan_clk cycles. Its first window
starts in the cycle in which rst_bb_n rises.

Packets
-------

The MAC holds mac_start and mac_stop at 0 in the capture mode, and
fec_valid, fec_bit and fec_soft are then 0. A packet has no specified
outcome in this mode, since the open leaf gates let the finger configuration
and the DFE taps take their load inputs at every edge, not only during the
packet-start load.

Partition ``rake_cluster``
==========================

Ports
-----

The partition's ports follow. All are on the north edge.

=============  =====  =====  ============================================
Port           Dir    Bits   Use
=============  =====  =====  ============================================
clk_bb         in     1      gated clk_bb from the partition's gate
rst_n          in     1      synchronized clk_bb reset, low
test_mode      in     1      static test mode
scan_en        in     1      scan shift enable
scan_in        in     2      scan chain inputs
scan_out       out    2      scan chain outputs
sample_in      in     96     sample word, registered inside
load_valid     in     1      load bus word valid
load_addr      in     3      load bus address
load_data      in     24     load bus data
sum_slot0      out    18     cluster sum, slot 0, registered
sum_slot1      out    18     cluster sum, slot 1, registered
=============  =====  =====  ============================================

Load bus
--------

A load word in cycle t is registered at the partition's input and written
into its configuration at edge t + 2. The addresses follow.

=======  =======  =================================================
Address  Name     Data
=======  =======  =================================================
0 - 3    finger   [7:0] weight_i, [15:8] weight_q, [20:16] offset w
                  (0 to 23), [21] enable
4        mode     [7:0] base B, [8] rate (1 for 6-chip)
5        code12   [23:0] CODE12
6        code6    [11:0] CODE6
=======  =======  =================================================

A disabled finger contributes 0. Finger addresses at or above
FINGERS_PER_CLUSTER and address 7 are ignored.

Timing
------

The partition writes every sample word into its history, one row a clock,
whenever its clock runs. The word in sample_in in cycle t is its reference
word t, and its sums leave in sum_slot0 and sum_slot1 in cycle t + 8. They
follow the datapath rules above with the partition's own base and offsets,
once the history holds the words in sample_in from cycle t - B - 2 to t and
the last load word came in cycle t - 2 or earlier.

In the top level, W\ :sub:`n` is in each partition's sample_in in cycle n + 1,
and the partitions' sums for reference word n reach the combiner in cycle
n + 9.
