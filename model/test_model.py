# =============================================================================
# test_model.py
# Self-checks of the Faial-RAKE reference model
# =============================================================================

import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rake_model as rm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


class Checker:

    def __init__(self, quiet=False):
        self.quiet = quiet
        self.count = 0
        self.failures = 0

    def expect(self, label, got, want):
        self.count += 1
        if got != want:
            self.failures += 1
            if not self.quiet:
                print("FAIL %s: got %r, want %r" % (label, got, want))


def entries_with(placements):
    """Sixteen disabled entries, then the given (entry, coarse, fine, enable) ones."""
    entries = [rm.ProfileEntry() for _ in range(rm.PROFILE_FINGERS)]
    for entry, coarse, fine, enable in placements:
        entries[entry] = rm.ProfileEntry(weight_i=1, coarse=coarse, fine=fine,
                                         enable=enable)
    return entries


# -----------------------------------------------------------------------------
# Base-delay rule
# -----------------------------------------------------------------------------

def four_fingers(placements):
    return rm.base_delay_rule(entries_with(placements), fingers_per_cluster=4)


def check_base_delay(check):
    # Coarse 10, fine 23 is rule 1, although the 4-bit field cannot hold 23
    load = four_fingers([(0, 10, 23, True)])
    check.expect("fine 23 flagged", load.flags, 0x0001)
    check.expect("fine 23 leaves cluster inactive", load.clusters[0].active, False)
    check.expect("fine 23 lmax", load.lmax, 0)

    load = four_fingers([(0, 11, 11, True), (1, 12, 0, True)])
    cluster = load.clusters[0]
    check.expect("143 and 144 base", cluster.base, 11)
    check.expect("143 and 144 offsets",
                 [finger.offset for finger in cluster.fingers[:2]], [11, 12])
    check.expect("143 and 144 both used",
                 [finger.enable for finger in cluster.fingers[:2]], [True, True])
    check.expect("143 and 144 flags", load.flags, 0)
    check.expect("143 and 144 lmax", load.lmax, 12)

    load = four_fingers([(0, 11, 11, True), (1, 13, 0, True)])
    check.expect("143 and 156 flags", load.flags, 0x0002)
    check.expect("143 and 156 second unused", load.clusters[0].fingers[1].enable, False)
    check.expect("143 and 156 lmax", load.lmax, 11)

    # Cluster 1: D 67, fine 13 flagged, D 78, and a disabled entry of coarse 0
    load = four_fingers([(4, 0, 0, False), (5, 5, 7, True), (6, 4, 13, True), (7, 6, 6, True)])
    cluster = load.clusters[1]
    check.expect("hand cluster base", cluster.base, 5)
    check.expect("hand cluster offsets",
                 [(finger.enable, finger.offset) for finger in cluster.fingers],
                 [(False, 0), (True, 7), (False, 0), (True, 18)])
    check.expect("hand cluster flags", load.flags, 0x0040)
    check.expect("hand cluster lmax", load.lmax, 6)
    check.expect("other clusters inactive",
                 [c.active for c in load.clusters], [False, True, False, False])

    # Base is the coarse delay of the nearest candidate, not its total delay
    load = four_fingers([(8, 30, 1, True), (9, 32, 0, True), (10, 30, 11, True)])
    check.expect("23 apart from fine 1 flagged", load.flags, 0x0200)
    check.expect("23 apart from fine 1 offsets",
                 [load.clusters[2].fingers[i].offset for i in (0, 2)], [1, 11])

    # 23 chips apart from fine 0 spans a word boundary and is used
    load = four_fingers([(12, 10, 0, True), (13, 11, 11, True)])
    check.expect("23 apart from fine 0 used", load.flags, 0)
    check.expect("23 apart from fine 0 offsets",
                 [load.clusters[3].fingers[i].offset for i in (0, 1)], [0, 23])

    entries = entries_with([(3, 0, 15, True), (2, 4, 0, True), (7, 0, 0, True)])
    load = rm.base_delay_rule(entries, fingers_per_cluster=3)
    check.expect("three fingers skip entries 3 and 7", load.flags, 0)
    check.expect("three fingers base", load.clusters[0].base, 4)
    check.expect("three fingers cluster 1 inactive", load.clusters[1].active, False)
    check.expect("three fingers lmax", load.lmax, 4)

    # Entry 5 lies in cluster 1 whatever the finger count
    entries = entries_with([(3, 2, 0, True), (5, 7, 3, True), (6, 8, 2, True)])
    for count, flags, base, lmax in ((3, 0x0000, 7, 8), (4, 0x0000, 7, 8)):
        load = rm.base_delay_rule(entries, fingers_per_cluster=count)
        check.expect("%d fingers cluster 1" % count,
                     (load.flags, load.clusters[1].base, load.lmax,
                      [finger.offset for finger in load.clusters[1].fingers[1:3]]),
                     (flags, base, lmax, [3, 14]))
        check.expect("%d fingers entry 3" % count, load.clusters[0].active, count == 4)

    # An unloaded entry that would be nearest moves no base and raises no flag
    entries = entries_with([(0, 11, 0, True), (1, 12, 11, True), (3, 10, 11, True)])
    check.expect("unloaded nearest entry, three fingers",
                 (rm.base_delay_rule(entries, 3).flags, rm.base_delay_rule(entries, 3).lmax),
                 (0x0000, 12))
    check.expect("unloaded nearest entry, four fingers",
                 (rm.base_delay_rule(entries, 4).flags, rm.base_delay_rule(entries, 4).lmax),
                 (0x0002, 11))

    entries = [rm.ProfileEntry(coarse=1, fine=13, enable=True) for _ in range(16)]
    check.expect("rule 1 on every entry, three fingers",
                 rm.base_delay_rule(entries, 3).flags, 0x7777)
    check.expect("rule 1 on every entry, four fingers",
                 rm.base_delay_rule(entries, 4).flags, 0xFFFF)
    check.expect("unloaded entries of three fingers", rm.unloaded_entries(3), [3, 7, 11, 15])
    check.expect("unloaded entries of four fingers", rm.unloaded_entries(4), [])

    entry = rm.ProfileEntry.from_word(0xBB0C1234)
    check.expect("entry decode",
                 (entry.weight_i, entry.weight_q, entry.coarse, entry.fine,
                  entry.reserved, entry.enable),
                 (0x34, 0x12, 12, 11, 3, True))
    check.expect("entry encode", entry.to_word(), 0xBB0C1234)
    entry = rm.ProfileEntry.from_word(0x00FF8080)
    check.expect("entry negative weights",
                 (entry.weight_i, entry.weight_q, entry.coarse, entry.enable),
                 (-128, -128, 255, False))


# -----------------------------------------------------------------------------
# Despreading
# -----------------------------------------------------------------------------

CODE12_HAND = 0x459575
CODE6_HAND  = 0xC6D


def hand_words():
    first = [(5, 5)] * 9 + [(7, -8), (-1, 2), (3, 3)]
    second = [(chip - 4, 1) for chip in range(9)] + [(-8, -8)] * 3
    return rm.pack_word(first), rm.pack_word(second)


def check_despreading(check):
    check.expect("code chips 12",
                 [rm.code_chip(CODE12_HAND, chip) for chip in range(12)],
                 [1, 1, -1, 1, 1, 1, 1, 0, 1, 1, 0, 1])
    check.expect("code chips 6",
                 [rm.code_chip(CODE6_HAND, chip) for chip in range(6)],
                 [1, -1, 0, 1, 0, -1])
    check.expect("chip decode", rm.word_chips(0x8F)[0], (-1, -8))

    # Finger D = 3 at reference 1 reads chips 9 to 11 of W0 and 0 to 8 of W1
    stream = rm.ChipStream(list(hand_words()))
    finger = rm.FingerConfig(10, -3, 3, True)
    chips = stream.window(1, 3)
    check.expect("window", chips[:4], [(7, -8), (-1, 2), (3, 3), (-4, 1)])
    check.expect("half sums 12",
                 rm.half_sums(chips, 0, CODE12_HAND, CODE6_HAND), [(-6, -6), (6, 4)])
    check.expect("half sums 6",
                 rm.half_sums(chips, 1, CODE12_HAND, CODE6_HAND), [(6, -10), (-3, 0)])
    check.expect("products 12",
                 rm.finger_products(chips, finger, 0, CODE12_HAND, CODE6_HAND), [-42, 48])
    check.expect("products 6",
                 rm.finger_products(chips, finger, 1, CODE12_HAND, CODE6_HAND), [90, -30])

    cluster = rm.ClusterConfig(0, [finger] + [rm.FingerConfig() for _ in range(3)])
    check.expect("cluster 12", rm.cluster_sums(stream, 1, cluster, 0, CODE12_HAND, 0), (6, 0))
    check.expect("cluster 6", rm.cluster_sums(stream, 1, cluster, 1, 0, CODE6_HAND), (90, -30))

    # Same finger through the partition load bus, reference 2 leaves in cycle 10
    partition = rm.RakeCluster()
    partition.load(0, 10 | (0xFD << 8) | (3 << 16) | (1 << 21))
    partition.load(1, 0x7F7F | (1 << 16))
    partition.load(7, 0xFFFFFF)
    partition.load(rm.LOAD_MODE, 0x100)
    partition.load(rm.LOAD_CODE12, CODE12_HAND)
    partition.load(rm.LOAD_CODE6, CODE6_HAND)
    results = partition.run([0] + list(hand_words()) + [0] * 8)
    check.expect("partition check bits", [r[0] for r in results[:11]], [0] * 10 + [1])
    check.expect("partition sums", results[10], (1, 90, -30))
    check.expect("partition word", rm.cluster_word(*results[10]),
                 (1 << 36) | (((1 << 18) - 30) << 18) | 90)

    # Finger address 3 holds the same finger, used only with four fingers
    for count, want in ((3, (1, 0, 0)), (4, (1, 90, -30))):
        partition = rm.RakeCluster(count)
        partition.load(3, 10 | (0xFD << 8) | (3 << 16) | (1 << 21))
        partition.load(rm.LOAD_MODE, 0x100)
        partition.load(rm.LOAD_CODE6, CODE6_HAND)
        results = partition.run([0] + list(hand_words()) + [0] * 8)
        check.expect("partition address 3, %d fingers" % count, results[10], want)


# -----------------------------------------------------------------------------
# Package
# -----------------------------------------------------------------------------

def package_result(text):
    """Finger count read from a package text, or the error it raises."""
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "rake_pkg.sv")
        with open(path, "w") as handle:
            handle.write(text)
        try:
            return rm.package_fingers(path)
        except ValueError:
            return "error"


def check_package(check):
    check.expect("package read", rm.package_fingers(rm.PACKAGE), rm.FINGERS_PER_CLUSTER)
    check.expect("default count of the rule",
                 len(rm.base_delay_rule(entries_with([])).clusters[0].fingers),
                 rm.FINGERS_PER_CLUSTER)
    check.expect("default count of the partition",
                 rm.RakeCluster().fingers_per_cluster, rm.FINGERS_PER_CLUSTER)

    line = "  localparam int FINGERS_PER_CLUSTER = %s;\n"
    check.expect("package of 3", package_result(line % "3"), 3)
    check.expect("package with a comment",
                 package_result("// " + line % "4" + line % "3" + "/*\n" + line % "2" + "*/\n"), 3)
    check.expect("package without the parameter", package_result("package rake_pkg;\n"), "error")
    check.expect("package with two", package_result(line % "3" + line % "4"), "error")
    check.expect("package of 5", package_result(line % "5"), "error")
    check.expect("package of 0", package_result(line % "0"), "error")
    check.expect("package with an expression", package_result(line % "2 + 1"), "error")


# -----------------------------------------------------------------------------
# Scaling, equalizer and outputs
# -----------------------------------------------------------------------------

def check_saturation(check):
    check.expect("sat16 high", [rm.saturate(v, 16) for v in (32767, 32768)], [32767, 32767])
    check.expect("sat16 low", [rm.saturate(v, 16) for v in (-32768, -32769)],
                 [-32768, -32768])
    check.expect("scale high", [rm.scale(v, 1) for v in (65535, 65536)], [32767, 32767])
    check.expect("scale low", [rm.scale(v, 1) for v in (-65536, -65538)], [-32768, -32768])
    check.expect("scale floor", [rm.scale(v, 4) for v in (-1, -16, -17, 17)], [-1, -1, -2, 1])
    check.expect("scale largest Y", rm.scale(393216, 15), 12)
    check.expect("soft edges",
                 [rm.soft_value(v, 3) for v in (255, 256, -256, -257, -1)],
                 [31, 31, -32, -32, -1])
    check.expect("soft unshifted", [rm.soft_value(v, 0) for v in (31, 32, -32, -33)],
                 [31, 31, -32, -32])


def check_equalizer(check):
    # b1 = 100, b2 = -50; u = Z - b1 d(k-1) - b2 d(k-2), worked by hand
    equalizer = rm.Equalizer([100, -50, 0, 0, 0, 0, 0, 0])
    results = [equalizer.decide(z) for z in (200, -30, 40, -60, -150)]
    check.expect("dfe metrics", [metric for _, metric in results], [200, -130, 190, -210, 0])
    check.expect("dfe decisions", [decision for decision, _ in results], [1, -1, 1, -1, 1])
    check.expect("dfe soft", [rm.soft_value(metric, 3) for _, metric in results],
                 [25, -17, 23, -27, 0])

    equalizer = rm.Equalizer([0, 0, 0, 0, 0, 0, 0, -7])
    metrics = [equalizer.decide(z)[1] for z in [5] * 8 + [-3]]
    check.expect("dfe eighth tap", metrics[8], 4)
    check.expect("dfe cleared history", metrics[:8], [5] * 8)

    check.expect("fec two slots", rm.fec_word([(1, 31), (-1, -32)]), 0xD81F)
    check.expect("fec one slot", rm.fec_word([(-1, -1), None]), 0x403F)
    check.expect("fec idle", rm.fec_word([None, None]), 0)


# -----------------------------------------------------------------------------
# Packet sequence
# -----------------------------------------------------------------------------

def small_top():
    top = rm.RakeTop()
    top.write(rm.REGISTER_CODE12, 0x555555)
    top.write(rm.REGISTER_CODE6, 0x555)
    top.write(rm.REGISTER_SCALE, 0x0302)
    top.write(rm.profile_address(2, 5), rm.ProfileEntry(40, 0, 2, 0, True).to_word())
    top.write(rm.profile_address(2, 6), rm.ProfileEntry(0, 0, 3, 9, True).to_word())
    top.write(rm.tap_address(2, 1), 0xFFFF0000 | 20)
    return top


def check_packet_sequence(check):
    cycles = 160
    lines = [rm.StimulusLine(sample=0x11 * (1 << (8 * (c % 12)))) for c in range(cycles)]

    # s = 3, p = 40 and Lmax = 3 give references 38 to 43 and idle from 61
    lines[3] = rm.StimulusLine(lines[3].sample, start=1, stop=1, link=2, rate6=0)
    lines[20].stop = 1
    lines[34].start = 1
    lines[40].stop = 1
    lines[45].stop = 1
    lines[60].start = 1
    lines[61].start = 1
    lines[61].link = 2
    lines[61].rate6 = 1
    lines[98].stop = 1
    top = small_top()
    expected = top.run(lines)

    first, second = top.packets
    check.expect("packets", len(top.packets), 2)
    check.expect("first packet", (first.start, first.stop, first.lmax), (3, 40, 3))
    check.expect("second packet", (second.start, second.stop, second.rate6), (61, 98, 1))
    check.expect("flags", (top.start_ignored, top.stop_ignored), (True, True))
    check.expect("finger flags", top.finger_flags, 0)
    valid = [c for c, word in enumerate(expected) if word]
    check.expect("first packet decisions", valid[:6], [53, 54, 55, 56, 57, 58])
    check.expect("second packet first decision", valid[6], 61 + 47 + 3)
    check.expect("second packet last decision", valid[-1], 98 + 15 + 3)
    check.expect("second packet count", len(valid) - 6, 98 - 61 - 32 + 1)
    check.expect("12-chip valid", {expected[c] >> 14 for c in valid[:6]}, {1})
    check.expect("6-chip valid", {expected[c] >> 14 for c in valid[6:]}, {3})
    check.expect("scale read", (first.combine_shift, first.soft_shift), (2, 3))
    check.expect("taps read", first.taps, [20, 0, 0, 0, 0, 0, 0, 0])

    # Word c carries I = 1, Q = 1 on chip c mod 12 only
    combined = [result[2] for result in first.results]
    check.expect("first packet Y", combined, [40] * 6)


class WrittenTop(rm.RakeTop):
    """RakeTop whose register writes land in given cycles of the stimulus."""

    def __init__(self, writes):
        super().__init__()
        self.writes = sorted(writes)

    def start_packet(self, cycle, line):
        while self.writes and self.writes[0][0] <= cycle:
            _, address, data = self.writes.pop(0)
            self.write(address, data)
        return super().start_packet(cycle, line)


def check_idle_start(check):
    cycles = 160
    lines = [rm.StimulusLine(sample=0x11 * (1 << (8 * (c % 12)))) for c in range(cycles)]

    # s = 3, p = 40 and Lmax = 3, so cycle 61 is the first idle one
    lines[3] = rm.StimulusLine(lines[3].sample, start=1, link=2, rate6=1)
    lines[40].stop = 1
    lines[61] = rm.StimulusLine(lines[61].sample, start=1, link=2, rate6=1)
    lines[98].stop = 1
    writes = [(10, rm.REGISTER_CODE12, 0xAAAAAA), (10, rm.REGISTER_CODE6, 0x5A5),
              (10, rm.REGISTER_SCALE, 0x0201)]

    top = WrittenTop(writes)
    top.memory = dict(small_top().memory)
    expected = top.run(lines)
    first, second = top.packets
    check.expect("start at p + Lmax + 18 accepted", (second.start, top.start_ignored), (61, False))
    check.expect("first packet keeps its settings", (first.code12, first.code6, first.combine_shift),
                 (0x555555, 0x555, 2))
    check.expect("idle start reads the new settings",
                 (second.code12, second.code6, second.combine_shift, second.soft_shift),
                 (0xAAAAAA, 0x5A5, 1, 2))

    unchanged = small_top().run(lines)
    differ = [c for c in range(61, cycles) if expected[c] != unchanged[c]]
    check.expect("new settings change the second packet's decisions", len(differ) > 0, True)

    lines[60].start = 1
    top = WrittenTop(writes)
    top.memory = dict(small_top().memory)
    top.run(lines)
    check.expect("start one cycle earlier ignored",
                 (top.packets[1].start, top.start_ignored), (61, True))


# -----------------------------------------------------------------------------
# Gain control
# -----------------------------------------------------------------------------

def counted_word(saturated, low):
    """Word with the given numbers of saturated and low values, the rest 3."""
    values = [7 if i % 2 else -8 for i in range(saturated)] + [(i % 3) - 1 for i in range(low)]
    values += [3] * (2 * rm.CHIPS_PER_WORD - len(values))
    return rm.pack_word([(values[2 * chip], values[2 * chip + 1])
                         for chip in range(rm.CHIPS_PER_WORD)])


def check_gain_control(check):
    word = rm.pack_word([(7, -8), (6, -7), (1, -1), (0, 2)] + [(3, -3)] * 8)
    check.expect("saturated values", rm.saturated_values(word), 2)
    check.expect("low values", rm.low_values(word), 3)
    check.expect("all saturated", rm.saturated_values(counted_word(24, 0)), 24)
    check.expect("counted word", (rm.saturated_values(counted_word(5, 7)),
                                  rm.low_values(counted_word(5, 7))), (5, 7))

    one = [counted_word(1, 0)] * rm.AGC_WINDOW
    threshold = (4096 << 16) | 256
    windows = rm.agc_windows(one * 2 + one[:40], threshold, True)
    check.expect("whole windows only", len(windows), 2)
    check.expect("window steps", [window.step for window in windows], [259, 515])
    check.expect("count equal to the threshold",
                 [(window.saturated, window.flag, window.gain) for window in windows],
                 [(256, False, 32), (256, False, 32)])
    windows = rm.agc_windows(one, (4096 << 16) | 255, True)
    check.expect("count over the threshold", (windows[0].flag, windows[0].gain), (True, 31))
    windows = rm.agc_windows(one, (4096 << 16) | 255, False, gain=20)
    check.expect("flag with the AGC disabled", (windows[0].flag, windows[0].gain), (True, 20))
    windows = rm.agc_windows(one * 2, (4096 << 16) | 255, True, gain=1)
    check.expect("flag at gain 0", [(w.flag, w.gain) for w in windows], [(True, 0), (True, 0)])

    both = [counted_word(2, 10)] * rm.AGC_WINDOW
    windows = rm.agc_windows(both, (100 << 16) | 100, True)
    check.expect("saturated before low", (windows[0].flag, windows[0].gain), (True, 31))
    windows = rm.agc_windows(both, (100 << 16) | 512, True, gain=63)
    check.expect("low at gain 63", (windows[0].flag, windows[0].gain), (False, 63))
    windows = rm.agc_windows(both, (2560 << 16) | 512, True)
    check.expect("low count equal to its threshold", windows[0].gain, 32)

    windows = rm.agc_windows(one * 3, (4096 << 16) | 255, True, holds=[(250, 300)])
    check.expect("held window", [(w.flag, w.held, w.gain) for w in windows],
                 [(True, True, 32), (True, False, 31), (True, False, 30)])
    check.expect("hold margin", rm.hold_margin(windows[1], [(250, 300)]), 211)
    check.expect("window word", rm.window_word(windows[1]), (1 << 40) | (31 << 32) | (256 << 16))

    top = rm.RakeTop()
    check.expect("AGC_THRESHOLD reset", rm.threshold_fields(top.read(rm.REGISTER_AGC_THRESHOLD)),
                 (64, 4096))
    top.write(rm.REGISTER_IRQ_ENABLE, 0xFFFF_FFFF)
    top.write(rm.REGISTER_CONTROL, 0xFFFF_FFFF)
    check.expect("IRQ_ENABLE and CONTROL masks",
                 (top.read(rm.REGISTER_IRQ_ENABLE), top.read(rm.REGISTER_CONTROL)), (0x1F, 1))

    # s = 100 and p = 400 with Lmax 3 hold the gain in cycles 102 to 420
    top = small_top()
    top.write(rm.REGISTER_CONTROL, 1)
    lines = [rm.StimulusLine(sample=counted_word(1, 0)) for _ in range(3 * rm.AGC_WINDOW)]
    lines[100].start = 1
    lines[100].link = 2
    lines[400].stop = 1
    top.run(lines)
    check.expect("gain holds of a packet", rm.gain_holds(top.packets, len(lines)), [(102, 421)])
    top.write(rm.REGISTER_AGC_THRESHOLD, 255)
    windows = top.agc(lines)
    check.expect("packet holds the first window", [(w.flag, w.held, w.gain) for w in windows],
                 [(True, True, 32), (True, False, 31), (True, False, 30)])
    check.expect("packets kept after the AGC", len(top.packets), 1)


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def run_top(folder, fingers_per_cluster=rm.FINGERS_PER_CLUSTER):
    writes = read_hex(os.path.join(folder, "setup.hex"))
    top = rm.RakeTop(fingers_per_cluster)
    for word in writes:
        top.write(word >> 32, word & 0xFFFF_FFFF)
    lines = [rm.StimulusLine.unpack(word) for word in read_hex(os.path.join(folder, "stimulus.hex"))]
    return top, top.run(lines)


def run_windows(folder):
    """Window words of a case by the model, with line 0 the first window's first cycle."""
    top = rm.RakeTop()
    for word in read_hex(os.path.join(folder, "setup.hex")):
        top.write(word >> 32, word & 0xFFFF_FFFF)
    lines = [rm.StimulusLine.unpack(word) for word in read_hex(os.path.join(folder, "stimulus.hex"))]
    return top, top.agc(lines)


def run_cluster(folder, fingers_per_cluster=rm.FINGERS_PER_CLUSTER):
    cluster = rm.RakeCluster(fingers_per_cluster)
    for word in read_hex(os.path.join(folder, "load.hex")):
        cluster.load((word >> 24) & 7, word & 0xFF_FFFF)
    stimulus = read_hex(os.path.join(folder, "stimulus.hex"))
    return [rm.cluster_word(*result) for result in cluster.run(stimulus)]


def check_case_files(check, cases):
    check.expect("case folder " + cases, os.path.isdir(cases), True)
    if not os.path.isdir(cases):
        return
    for name in sorted(os.listdir(cases)):
        folder = os.path.join(cases, name)
        for file_name in os.listdir(folder):
            with open(os.path.join(folder, file_name)) as handle:
                check.expect(name + " header " + file_name,
                             "model/generate_cases.py" in handle.readline(), True)
        params = read_hex(os.path.join(folder, "params.hex"))
        stimulus = read_hex(os.path.join(folder, "stimulus.hex"))
        expected = read_hex(os.path.join(folder, "expected.hex"))
        if name.startswith("cluster_"):
            loads = read_hex(os.path.join(folder, "load.hex"))
            model = run_cluster(folder)
            check.expect(name + " params", params, [len(loads), len(stimulus)])
        else:
            writes = read_hex(os.path.join(folder, "setup.hex"))
            top, model = run_top(folder)
            valid = [c for c, word in enumerate(model) if word >> 14]
            decisions = sum(bin(word >> 14).count("1") for word in model)
            wanted = [len(writes), len(stimulus), top.packets[0].lmax,
                      top.packets[0].start, decisions, valid[0]]
            if os.path.exists(os.path.join(folder, "windows.hex")):
                windows = read_hex(os.path.join(folder, "windows.hex"))
                wanted.append(len(windows))
                check.expect(name + " windows",
                             windows == [rm.window_word(w) for w in run_windows(folder)[1]], True)
            check.expect(name + " params", params, wanted)
        check.expect(name + " lengths", len(expected), len(stimulus))
        check.expect(name + " expected", model == expected, True)


def enabled_offsets(packet):
    return {finger.offset for cluster in packet.load.clusters
            for finger in cluster.fingers if finger.enable}


def active_clusters(packet):
    return [cluster.active for cluster in packet.load.clusters]


def check_case_promises(check, cases):
    """Each case still does what its name says with the package's finger count."""
    if not os.path.isdir(cases):
        return
    fingers = rm.FINGERS_PER_CLUSTER

    top, _ = run_top(os.path.join(cases, "workload"))
    packet = top.packets[0]
    check.expect("workload fingers",
                 (packet.rate6, sum(f.enable for c in packet.load.clusters for f in c.fingers)),
                 (1, rm.CLUSTERS * fingers))
    check.expect("workload every cluster active", all(active_clusters(packet)), True)
    check.expect("workload taps nonzero", all(packet.taps), True)
    check.expect("workload sustained", packet.stop - packet.start - rm.START_LEAD + 1 >= 400, True)

    top, _ = run_top(os.path.join(cases, "rate12"))
    codes = [rm.code_chip(top.packets[0].code12, chip) for chip in range(12)]
    check.expect("rate12 rate", [packet.rate6 for packet in top.packets], [0])
    check.expect("rate12 zero encodings",
                 ((top.packets[0].code12 >> 8) & 3, (top.packets[0].code12 >> 16) & 3), (0, 2))
    check.expect("rate12 zero chips", (codes[4], codes[8]), (0, 0))

    top, _ = run_top(os.path.join(cases, "delays"))
    check.expect("delays lmax", [packet.lmax for packet in top.packets], [0, 1, 254, 255])
    check.expect("delays offsets 0 and 23",
                 all({0, 23} <= enabled_offsets(packet) for packet in top.packets[1:]), True)

    top, _ = run_top(os.path.join(cases, "review_r1"))
    check.expect("review_r1 rates", [packet.rate6 for packet in top.packets], [1, 0])
    check.expect("review_r1 taps", all(all(packet.taps) for packet in top.packets), True)

    top, _ = run_top(os.path.join(cases, "review_r2"))
    check.expect("review_r2 clusters", [active_clusters(packet) for packet in top.packets],
                 [[True] * 4, [True, True, False, False]])

    top, _ = run_top(os.path.join(cases, "review_r9"))
    packet = top.packets[0]
    check.expect("review_r9 flags", packet.load.flags, 0x4620)
    check.expect("review_r9 23 apart used",
                 sorted(f.offset for f in packet.load.clusters[0].fingers if f.enable), [0, 11, 23])
    check.expect("review_r9 lmax", packet.lmax, 30)

    top, _ = run_top(os.path.join(cases, "requests"))
    check.expect("requests packets and flags",
                 (len(top.packets), top.start_ignored, top.stop_ignored), (3, True, True))

    top, windows = run_windows(os.path.join(cases, "saturation"))
    threshold, _ = rm.threshold_fields(top.read(rm.REGISTER_AGC_THRESHOLD))
    packets, _ = run_top(os.path.join(cases, "saturation"))
    holds = rm.gain_holds(packets.packets, len(read_hex(os.path.join(cases, "saturation", "stimulus.hex"))))
    check.expect("saturation AGC enabled", top.read(rm.REGISTER_CONTROL), 1)
    check.expect("saturation counts below, equal to and above the threshold",
                 [any(w.saturated < threshold for w in windows),
                  any(w.saturated == threshold for w in windows),
                  any(w.saturated > threshold for w in windows)], [True] * 3)
    check.expect("saturation flags in held and free windows",
                 ({w.held for w in windows if w.flag}, any(w.held and not w.flag for w in windows)),
                 ({True, False}, True))
    check.expect("saturation gain steps down and up",
                 sorted({b.gain - a.gain for a, b in zip(windows, windows[1:])}), [-1, 0, 1])
    check.expect("saturation hold margins",
                 min(rm.hold_margin(w, holds) for w in windows) >= 8, True)
    check.expect("saturation flag once idle",
                 any(w.flag and w.step >= holds[-1][1] for w in windows), True)

    # Without four fingers, some case must fail if unloaded entries were used
    if fingers == rm.ENTRIES_PER_CLUSTER:
        return
    changed_words = []
    changed_flags = []
    for name in sorted(os.listdir(cases)):
        folder = os.path.join(cases, name)
        if name.startswith("cluster_"):
            if run_cluster(folder) != run_cluster(folder, rm.ENTRIES_PER_CLUSTER):
                changed_words.append(name)
            continue
        top, model = run_top(folder)
        loaded_top, loaded = run_top(folder, rm.ENTRIES_PER_CLUSTER)
        mask = sum(1 << entry for entry in rm.unloaded_entries())
        check.expect(name + " no unloaded flag",
                     [packet.load.flags & mask for packet in top.packets], [0] * len(top.packets))
        if model != loaded:
            changed_words.append(name)
        if [p.load.flags for p in top.packets] != [p.load.flags for p in loaded_top.packets]:
            changed_flags.append(name)
    check.expect("unloaded entries change a top case",
                 any(not name.startswith("cluster_") for name in changed_words), True)
    check.expect("unloaded entries change FINGER_FLAGS", bool(changed_flags), True)
    check.expect("unloaded addresses change a cluster case",
                 any(name.startswith("cluster_") for name in changed_words), True)


# -----------------------------------------------------------------------------
# Checker
# -----------------------------------------------------------------------------

def check_fails_on_bad_input():
    """A wrong expectation must be reported as a failure."""
    probe = Checker(quiet=True)
    probe.expect("sat16 of 32768 kept, wrong on purpose", rm.saturate(32768, 16), 32768)
    probe.expect("base of 143 and 144 is 12, wrong on purpose",
                 rm.base_delay_rule(entries_with([(0, 11, 11, True),
                                                  (1, 12, 0, True)])).clusters[0].base, 12)
    probe.expect("window at its threshold flagged, wrong on purpose",
                 rm.agc_windows([counted_word(1, 0)] * rm.AGC_WINDOW, 256, True)[0].flag, True)
    return probe.failures == 3


def main():
    cases = sys.argv[1] if len(sys.argv) > 1 else CASES
    print("FINGERS_PER_CLUSTER %d from %s, cases in %s"
          % (rm.FINGERS_PER_CLUSTER, os.path.relpath(rm.PACKAGE, ROOT), os.path.relpath(cases, ROOT)))
    steps = [(step.__name__, step)
             for step in (check_package, check_base_delay, check_despreading, check_saturation,
                          check_equalizer, check_packet_sequence, check_idle_start,
                          check_gain_control)]
    steps.append(("check_case_files", lambda check: check_case_files(check, cases)))
    steps.append(("check_case_promises", lambda check: check_case_promises(check, cases)))

    check = Checker()
    for name, step in steps:
        before = check.failures
        start = check.count
        step(check)
        print("%-24s %3d checks  %s" % (name, check.count - start,
                                         "ok" if check.failures == before else "FAILED"))
    check.expect("checker rejects a wrong expectation", check_fails_on_bad_input(), True)
    print("%-24s %3d checks  %s" % ("check_fails_on_bad_input", 1,
                                     "ok" if check.failures == 0 else "FAILED"))
    print("%d checks, %d failures" % (check.count, check.failures))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
