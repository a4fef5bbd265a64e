# =============================================================================
# test_model.py
# Self-checks of the Faial-RAKE reference model
# =============================================================================

import os
import sys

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

def check_base_delay(check):
    # Coarse 10, fine 23 is rule 1, although the 4-bit field cannot hold 23
    load = rm.base_delay_rule(entries_with([(0, 10, 23, True)]))
    check.expect("fine 23 flagged", load.flags, 0x0001)
    check.expect("fine 23 leaves cluster inactive", load.clusters[0].active, False)
    check.expect("fine 23 lmax", load.lmax, 0)

    load = rm.base_delay_rule(entries_with([(0, 11, 11, True), (1, 12, 0, True)]))
    cluster = load.clusters[0]
    check.expect("143 and 144 base", cluster.base, 11)
    check.expect("143 and 144 offsets",
                 [finger.offset for finger in cluster.fingers[:2]], [11, 12])
    check.expect("143 and 144 both used",
                 [finger.enable for finger in cluster.fingers[:2]], [True, True])
    check.expect("143 and 144 flags", load.flags, 0)
    check.expect("143 and 144 lmax", load.lmax, 12)

    load = rm.base_delay_rule(entries_with([(0, 11, 11, True), (1, 13, 0, True)]))
    check.expect("143 and 156 flags", load.flags, 0x0002)
    check.expect("143 and 156 second unused", load.clusters[0].fingers[1].enable, False)
    check.expect("143 and 156 lmax", load.lmax, 11)

    # Cluster 1: D 67, fine 13 flagged, D 78, and a disabled entry of coarse 0
    load = rm.base_delay_rule(entries_with([(4, 0, 0, False), (5, 5, 7, True),
                                            (6, 4, 13, True), (7, 6, 6, True)]))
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
    load = rm.base_delay_rule(entries_with([(8, 30, 1, True), (9, 32, 0, True),
                                            (10, 30, 11, True)]))
    check.expect("23 apart from fine 1 flagged", load.flags, 0x0200)
    check.expect("23 apart from fine 1 offsets",
                 [load.clusters[2].fingers[i].offset for i in (0, 2)], [1, 11])

    # 23 chips apart from fine 0 spans a word boundary and is used
    load = rm.base_delay_rule(entries_with([(12, 10, 0, True), (13, 11, 11, True)]))
    check.expect("23 apart from fine 0 used", load.flags, 0)
    check.expect("23 apart from fine 0 offsets",
                 [load.clusters[3].fingers[i].offset for i in (0, 1)], [0, 23])

    entries = entries_with([(3, 0, 15, True), (2, 4, 0, True), (7, 0, 0, True)])
    load = rm.base_delay_rule(entries, fingers_per_cluster=3)
    check.expect("three fingers skip entries 3 and 7", load.flags, 0)
    check.expect("three fingers base", load.clusters[0].base, 4)
    check.expect("three fingers cluster 1 inactive", load.clusters[1].active, False)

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


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def check_case_files(check):
    if not os.path.isdir(CASES):
        return
    for name in sorted(os.listdir(CASES)):
        folder = os.path.join(CASES, name)
        for file_name in os.listdir(folder):
            with open(os.path.join(folder, file_name)) as handle:
                check.expect(name + " header " + file_name,
                             "model/generate_cases.py" in handle.readline(), True)
        params = read_hex(os.path.join(folder, "params.hex"))
        stimulus = read_hex(os.path.join(folder, "stimulus.hex"))
        expected = read_hex(os.path.join(folder, "expected.hex"))
        if name.startswith("cluster_"):
            loads = read_hex(os.path.join(folder, "load.hex"))
            cluster = rm.RakeCluster()
            for word in loads:
                cluster.load((word >> 24) & 7, word & 0xFF_FFFF)
            model = [rm.cluster_word(*r) for r in cluster.run(stimulus)]
            check.expect(name + " params", params, [len(loads), len(stimulus)])
        else:
            writes = read_hex(os.path.join(folder, "setup.hex"))
            top = rm.RakeTop()
            for word in writes:
                top.write(word >> 32, word & 0xFFFF_FFFF)
            lines = [rm.StimulusLine.unpack(word) for word in stimulus]
            model = top.run(lines)
            valid = [c for c, word in enumerate(model) if word >> 14]
            decisions = sum(bin(word >> 14).count("1") for word in model)
            check.expect(name + " params", params,
                         [len(writes), len(lines), top.packets[0].lmax,
                          top.packets[0].start, decisions, valid[0]])
        check.expect(name + " lengths", len(expected), len(stimulus))
        check.expect(name + " expected", model == expected, True)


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
    return probe.failures == 2


def main():
    check = Checker()
    for step in (check_base_delay, check_despreading, check_saturation,
                 check_equalizer, check_packet_sequence, check_case_files):
        before = check.failures
        start = check.count
        step(check)
        print("%-24s %3d checks  %s" % (step.__name__, check.count - start,
                                         "ok" if check.failures == before else "FAILED"))
    check.expect("checker rejects a wrong expectation", check_fails_on_bad_input(), True)
    print("%-24s %3d checks  %s" % ("check_fails_on_bad_input", 1,
                                     "ok" if check.failures == 0 else "FAILED"))
    print("%d checks, %d failures" % (check.count, check.failures))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
