# =============================================================================
# rake_model.py
# Bit-exact reference model of Faial-RAKE
# =============================================================================

import os
import re

# -----------------------------------------------------------------------------
# Sizes and addresses
# -----------------------------------------------------------------------------

CHIPS_PER_WORD      = 12
CLUSTERS            = 4
PROFILE_FINGERS     = 16
ENTRIES_PER_CLUSTER = PROFILE_FINGERS // CLUSTERS
DFE_TAPS            = 8
MAX_OFFSET          = 23

START_LEAD     = 32
PIPELINE_DEPTH = 15
DRAIN_MARGIN   = 18
CLUSTER_DEPTH  = 8
GAIN_HOLD_LEAD = 2

AGC_WINDOW     = 256
AGC_STEP_DELAY = 4
GAIN_RESET     = 32
GAIN_MAX       = 63

REGISTER_CONTROL       = 0x004
REGISTER_IRQ_ENABLE    = 0x00C
REGISTER_CODE12        = 0x010
REGISTER_CODE6         = 0x014
REGISTER_SCALE         = 0x018
REGISTER_AGC_THRESHOLD = 0x01C
TAP_BASE               = 0x0400
PROFILE_BASE           = 0x0800

REGISTER_MASKS = {
    REGISTER_CONTROL:       0x0000_0001,
    REGISTER_IRQ_ENABLE:    0x0000_001F,
    REGISTER_CODE12:        0x00FF_FFFF,
    REGISTER_CODE6:         0x0000_0FFF,
    REGISTER_SCALE:         0x0000_0F0F,
    REGISTER_AGC_THRESHOLD: 0x1FFF_1FFF,
}

REGISTER_RESETS = {
    REGISTER_AGC_THRESHOLD: 0x1000_0040,
}

LOAD_MODE   = 4
LOAD_CODE12 = 5
LOAD_CODE6  = 6


# -----------------------------------------------------------------------------
# Fingers of the design
# -----------------------------------------------------------------------------

ROOT    = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.environ.get("RAKE_PKG", os.path.join(ROOT, "rtl", "rake_pkg.sv"))


def package_fingers(path):
    """FINGERS_PER_CLUSTER of a package file, which must give it once as a decimal."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    found = re.findall(r"\blocalparam\s+int\s+FINGERS_PER_CLUSTER\s*=\s*([^;]*);", text)
    if not found:
        raise ValueError("no localparam int FINGERS_PER_CLUSTER in %s" % path)
    if len(found) > 1:
        raise ValueError("FINGERS_PER_CLUSTER is set %d times in %s" % (len(found), path))
    value = found[0].strip()
    if not value.isdigit() or not 1 <= int(value) <= ENTRIES_PER_CLUSTER:
        raise ValueError("FINGERS_PER_CLUSTER is '%s' in %s, not a number from 1 to %d"
                         % (value, path, ENTRIES_PER_CLUSTER))
    return int(value)


try:
    FINGERS_PER_CLUSTER = package_fingers(PACKAGE)
except (OSError, ValueError) as error:
    raise SystemExit("rake_model: cannot read FINGERS_PER_CLUSTER: %s" % error)


def unloaded_entries(fingers_per_cluster=FINGERS_PER_CLUSTER):
    """Profile entries without a finger, which the load skips."""
    return [entry for entry in range(PROFILE_FINGERS)
            if entry % ENTRIES_PER_CLUSTER >= fingers_per_cluster]


def profile_address(link, entry):
    return PROFILE_BASE + 4 * (PROFILE_FINGERS * link + entry)


def tap_address(link, tap):
    """Address of tap b(tap), tap counted from 1."""
    return TAP_BASE + 4 * (DFE_TAPS * link + tap - 1)


# -----------------------------------------------------------------------------
# Number formats
# -----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def shift_right(value, amount):
    """Arithmetic shift, rounding toward minus infinity."""
    return value >> amount


# -----------------------------------------------------------------------------
# Sample word
# -----------------------------------------------------------------------------

def word_chips(word):
    """The 12 chips of a sample word as (I, Q) pairs."""
    chips = []
    for chip in range(CHIPS_PER_WORD):
        byte = (word >> (8 * chip)) & 0xFF
        chips.append((to_signed(byte, 4), to_signed(byte >> 4, 4)))
    return chips


def pack_word(chips):
    word = 0
    for chip, (in_phase, quadrature) in enumerate(chips):
        byte = to_unsigned(in_phase, 4) | (to_unsigned(quadrature, 4) << 4)
        word |= byte << (8 * chip)
    return word


class ChipStream:
    """Chips x[i] of a word sequence; words outside the sequence are 0."""

    def __init__(self, words):
        self.words = [word_chips(word) for word in words]

    def chip(self, index):
        word = index // CHIPS_PER_WORD
        if word < 0 or word >= len(self.words):
            return (0, 0)
        return self.words[word][index % CHIPS_PER_WORD]

    def window(self, reference, delay):
        """y[j] = x[12 n - D + j] for j 0 to 11."""
        first = CHIPS_PER_WORD * reference - delay
        return [self.chip(first + j) for j in range(CHIPS_PER_WORD)]


# -----------------------------------------------------------------------------
# Gain control
# -----------------------------------------------------------------------------

def word_values(word):
    """The 24 I and Q values of a sample word."""
    return [value for chip in word_chips(word) for value in chip]


def saturated_values(word):
    return sum(value in (-8, 7) for value in word_values(word))


def low_values(word):
    return sum(-1 <= value <= 1 for value in word_values(word))


class AgcWindow:
    """One AGC window: its cycles, counts, flag and the gain after its step."""

    def __init__(self, index, saturated, low, flag, gain, held):
        self.index = index
        self.saturated = saturated
        self.low = low
        self.flag = flag
        self.gain = gain
        self.held = held

    @property
    def first(self):
        return AGC_WINDOW * self.index

    @property
    def last(self):
        return self.first + AGC_WINDOW - 1

    @property
    def step(self):
        """Cycle from which the gain step and the flag are seen."""
        return self.last + AGC_STEP_DELAY


def threshold_fields(word):
    """(saturated, low) thresholds of an AGC_THRESHOLD word."""
    return word & 0x1FFF, (word >> 16) & 0x1FFF


def gain_holds(packets, cycles):
    """Cycles [from, to) in which adc_gain holds, one pair a packet."""
    holds = []
    for packet in packets:
        end = cycles if packet.stop is None else packet.idle_cycle()
        holds.append((packet.start + GAIN_HOLD_LEAD, end))
    return holds


def held_at(cycle, holds):
    return any(first <= cycle < end for first, end in holds)


def agc_windows(samples, threshold_word, enable, gain=GAIN_RESET, holds=()):
    """Every whole window of samples whose cycle 0 starts window 0.

    A window whose step falls in a hold leaves the gain unchanged."""
    saturated_threshold, low_threshold = threshold_fields(threshold_word)
    windows = []
    for index in range(len(samples) // AGC_WINDOW):
        words = samples[AGC_WINDOW * index:AGC_WINDOW * (index + 1)]
        saturated = sum(saturated_values(word) for word in words)
        low = sum(low_values(word) for word in words)
        flag = saturated > saturated_threshold
        window = AgcWindow(index, saturated, low, flag, gain, False)
        window.held = held_at(window.step, holds)
        if enable and not window.held:
            if flag:
                gain = max(0, gain - 1)
            elif low > low_threshold:
                gain = min(GAIN_MAX, gain + 1)
        window.gain = gain
        windows.append(window)
    return windows


def hold_margin(window, holds):
    """Cycles from the window's last cycle or step to the nearest hold boundary."""
    edges = [edge for hold in holds for edge in hold]
    if not edges:
        return None
    return min(abs(cycle - edge) for edge in edges for cycle in (window.last, window.step))


def window_word(window):
    """{flag, gain, saturated count, low count} of one window line."""
    return (int(window.flag) << 40) | (window.gain << 32) | (window.saturated << 16) | window.low


# -----------------------------------------------------------------------------
# Link profile
# -----------------------------------------------------------------------------

class ProfileEntry:

    def __init__(self, weight_i=0, weight_q=0, coarse=0, fine=0, enable=False,
                 reserved=0):
        self.weight_i = weight_i
        self.weight_q = weight_q
        self.coarse = coarse
        self.fine = fine
        self.enable = enable
        self.reserved = reserved

    @classmethod
    def from_word(cls, word):
        return cls(weight_i=to_signed(word, 8),
                   weight_q=to_signed(word >> 8, 8),
                   coarse=(word >> 16) & 0xFF,
                   fine=(word >> 24) & 0xF,
                   enable=bool((word >> 31) & 1),
                   reserved=(word >> 28) & 0x7)

    def to_word(self):
        assert 0 <= self.coarse <= 255 and 0 <= self.fine <= 15
        return (to_unsigned(self.weight_i, 8)
                | (to_unsigned(self.weight_q, 8) << 8)
                | (self.coarse << 16)
                | (self.fine << 24)
                | ((self.reserved & 0x7) << 28)
                | (int(self.enable) << 31))

    def total_delay(self):
        return CHIPS_PER_WORD * self.coarse + self.fine


def tap_value(word):
    return to_signed(word, 16)


# -----------------------------------------------------------------------------
# Base-delay rule
# -----------------------------------------------------------------------------

class FingerConfig:

    def __init__(self, weight_i=0, weight_q=0, offset=0, enable=False):
        self.weight_i = weight_i
        self.weight_q = weight_q
        self.offset = offset
        self.enable = enable


class ClusterConfig:

    def __init__(self, base=0, fingers=None, count=FINGERS_PER_CLUSTER):
        self.base = base
        self.fingers = fingers or [FingerConfig() for _ in range(count)]

    @property
    def active(self):
        return any(finger.enable for finger in self.fingers)


class LinkLoad:
    """Result of the packet-start load of one link profile."""

    def __init__(self, clusters, flags, lmax):
        self.clusters = clusters
        self.flags = flags
        self.lmax = lmax


def base_delay_rule(entries, fingers_per_cluster=FINGERS_PER_CLUSTER):
    """Apply the four rules to 16 profile entries, cluster by cluster."""
    clusters = []
    flags = 0
    lmax = 0

    for cluster in range(CLUSTERS):
        candidates = []
        for finger in range(fingers_per_cluster):
            number = ENTRIES_PER_CLUSTER * cluster + finger
            entry = entries[number]
            if not entry.enable:
                continue
            if entry.fine > 11:
                flags |= 1 << number
                continue
            candidates.append((number, finger, entry))

        config = ClusterConfig(count=fingers_per_cluster)
        if candidates:
            nearest = min(candidates, key=lambda item: item[2].total_delay())
            config.base = nearest[2].coarse

        for number, finger, entry in candidates:
            offset = entry.total_delay() - CHIPS_PER_WORD * config.base
            if offset > MAX_OFFSET:
                flags |= 1 << number
                continue
            config.fingers[finger] = FingerConfig(entry.weight_i, entry.weight_q,
                                                  offset, True)
            lmax = max(lmax, entry.coarse)

        clusters.append(config)

    return LinkLoad(clusters, flags, lmax)


# -----------------------------------------------------------------------------
# Despreading
# -----------------------------------------------------------------------------

def code_chip(code, chip):
    value = (code >> (2 * chip)) & 0x3
    if value == 0b01:
        return 1
    if value == 0b11:
        return -1
    return 0


def half_sums(chips, rate6, code12, code6):
    """Half sums (h0, h1), each an (I, Q) pair, of one finger window."""
    halves = []
    for half in range(2):
        sum_i = 0
        sum_q = 0
        for j in range(6):
            if rate6:
                code = code_chip(code6, j)
            else:
                code = code_chip(code12, 6 * half + j)
            in_phase, quadrature = chips[6 * half + j]
            sum_i += code * in_phase
            sum_q += code * quadrature
        halves.append((sum_i, sum_q))
    return halves


def finger_products(chips, finger, rate6, code12, code6):
    """Real parts (r0, r1) of the half sums times the conjugate weight."""
    products = []
    for sum_i, sum_q in half_sums(chips, rate6, code12, code6):
        products.append(sum_i * finger.weight_i + sum_q * finger.weight_q)
    return products


# -----------------------------------------------------------------------------
# Combining and scaling
# -----------------------------------------------------------------------------

def cluster_sums(stream, reference, cluster, rate6, code12, code6):
    """Cluster slot sums (slot 0, slot 1) for one reference word."""
    slot0 = 0
    slot1 = 0
    for finger in cluster.fingers:
        if not finger.enable:
            continue
        delay = CHIPS_PER_WORD * cluster.base + finger.offset
        chips = stream.window(reference, delay)
        first, second = finger_products(chips, finger, rate6, code12, code6)
        if rate6:
            slot0 += first
            slot1 += second
        else:
            slot0 += first + second
    return slot0, slot1


def combine(stream, reference, clusters, rate6, code12, code6):
    """Y of both slots over the active clusters."""
    total0 = 0
    total1 = 0
    for cluster in clusters:
        if not cluster.active:
            continue
        slot0, slot1 = cluster_sums(stream, reference, cluster, rate6, code12, code6)
        total0 += slot0
        total1 += slot1
    return total0, total1


def scale(combined, combine_shift):
    return saturate(shift_right(combined, combine_shift), 16)


# -----------------------------------------------------------------------------
# Equalizer
# -----------------------------------------------------------------------------

class Equalizer:
    """Decision-feedback equalizer with history cleared at packet start."""

    def __init__(self, taps):
        assert len(taps) == DFE_TAPS
        self.taps = list(taps)
        self.history = [0] * DFE_TAPS

    def decide(self, scaled):
        feedback = sum(tap * past for tap, past in zip(self.taps, self.history))
        metric = scaled - feedback
        decision = 1 if metric >= 0 else -1
        self.history = [decision] + self.history[:-1]
        return decision, metric


def soft_value(metric, soft_shift):
    return saturate(shift_right(metric, soft_shift), 6)


def fec_word(slots):
    """Pack {fec_valid, fec_bit, fec_soft} from (decision, soft) per slot, or None."""
    valid = 0
    bits = 0
    soft = 0
    for slot, result in enumerate(slots):
        if result is None:
            continue
        decision, value = result
        valid |= 1 << slot
        if decision > 0:
            bits |= 1 << slot
        soft |= to_unsigned(value, 6) << (6 * slot)
    return (valid << 14) | (bits << 12) | soft


# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------

class StimulusLine:

    def __init__(self, sample=0, start=0, stop=0, link=0, rate6=0):
        self.sample = sample
        self.start = start
        self.stop = stop
        self.link = link
        self.rate6 = rate6

    def pack(self):
        return ((self.rate6 & 1) << 103
                | (self.link & 0x1F) << 98
                | (self.stop & 1) << 97
                | (self.start & 1) << 96
                | self.sample)

    @classmethod
    def unpack(cls, value):
        return cls(sample=value & ((1 << 96) - 1),
                   start=(value >> 96) & 1,
                   stop=(value >> 97) & 1,
                   link=(value >> 98) & 0x1F,
                   rate6=(value >> 103) & 1)


class Packet:
    """One accepted packet with the settings read at its start."""

    def __init__(self, start, link, rate6, load, taps, code12, code6, scale_word):
        self.start = start
        self.stop = None
        self.link = link
        self.rate6 = rate6
        self.load = load
        self.taps = taps
        self.code12 = code12
        self.code6 = code6
        self.combine_shift = scale_word & 0xF
        self.soft_shift = (scale_word >> 8) & 0xF
        self.results = []

    @property
    def lmax(self):
        return self.load.lmax

    def first_reference(self):
        return self.start + START_LEAD + self.lmax

    def last_reference(self):
        if self.stop is None:
            return None
        return self.stop + self.lmax

    def idle_cycle(self):
        return self.stop + self.lmax + DRAIN_MARGIN


class RakeTop:
    """Register tables, packet controller and datapath of faial_rake."""

    def __init__(self, fingers_per_cluster=FINGERS_PER_CLUSTER):
        self.fingers_per_cluster = fingers_per_cluster
        self.memory = {}
        self.start_ignored = False
        self.stop_ignored = False
        self.finger_disabled = False
        self.finger_flags = 0
        self.packets = []

    def write(self, address, data):
        address &= 0x1FFC
        if address in REGISTER_MASKS:
            data &= REGISTER_MASKS[address]
        elif not TAP_BASE <= address < 0x1000:
            return
        self.memory[address] = data & 0xFFFF_FFFF

    def read(self, address):
        address &= 0x1FFC
        return self.memory.get(address, REGISTER_RESETS.get(address, 0))

    def start_packet(self, cycle, line):
        entries = [ProfileEntry.from_word(self.read(profile_address(line.link, entry)))
                   for entry in range(PROFILE_FINGERS)]
        load = base_delay_rule(entries, self.fingers_per_cluster)
        taps = [tap_value(self.read(tap_address(line.link, tap)))
                for tap in range(1, DFE_TAPS + 1)]
        self.finger_flags = load.flags
        if load.flags:
            self.finger_disabled = True
        return Packet(cycle, line.link, line.rate6, load, taps,
                      self.read(REGISTER_CODE12), self.read(REGISTER_CODE6),
                      self.read(REGISTER_SCALE))

    def control(self, lines):
        """Packet controller over the stimulus, one line a cycle."""
        self.packets = []
        packet = None
        for cycle, line in enumerate(lines):
            if packet is not None and packet.stop is not None:
                if cycle >= packet.idle_cycle():
                    packet = None

            if packet is None:
                if line.start:
                    packet = self.start_packet(cycle, line)
                    self.packets.append(packet)
                if line.stop:
                    self.stop_ignored = True
                continue

            if line.start:
                self.start_ignored = True
            if line.stop:
                if packet.stop is None and cycle >= packet.start + START_LEAD:
                    packet.stop = cycle
                else:
                    self.stop_ignored = True

    def run(self, lines):
        """Expected fec word of every cycle."""
        self.control(lines)
        stream = ChipStream([line.sample for line in lines])
        expected = [0] * len(lines)

        for packet in self.packets:
            equalizer = Equalizer(packet.taps)
            reference = packet.first_reference()
            last = packet.last_reference()
            while reference + PIPELINE_DEPTH < len(lines):
                if last is not None and reference > last:
                    break
                combined = combine(stream, reference, packet.load.clusters,
                                   packet.rate6, packet.code12, packet.code6)
                slots = [None, None]
                for slot in range(2 if packet.rate6 else 1):
                    scaled = scale(combined[slot], packet.combine_shift)
                    decision, metric = equalizer.decide(scaled)
                    soft = soft_value(metric, packet.soft_shift)
                    slots[slot] = (decision, soft)
                    packet.results.append((reference, slot, combined[slot], scaled,
                                           metric, decision, soft))
                expected[reference + PIPELINE_DEPTH] = fec_word(slots)
                reference += 1

        return expected

    def agc(self, lines):
        """AGC windows of the stimulus, with line 0 the first cycle after the clk_bb reset."""
        controller = RakeTop(self.fingers_per_cluster)
        controller.memory = dict(self.memory)
        controller.control(lines)
        return agc_windows([line.sample for line in lines],
                           self.read(REGISTER_AGC_THRESHOLD),
                           bool(self.read(REGISTER_CONTROL) & 1),
                           holds=gain_holds(controller.packets, len(lines)))


# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

class RakeCluster:
    """Configuration and sums of one rake_cluster partition."""

    def __init__(self, fingers_per_cluster=FINGERS_PER_CLUSTER):
        self.fingers_per_cluster = fingers_per_cluster
        self.cluster = ClusterConfig(count=fingers_per_cluster)
        self.rate6 = 0
        self.code12 = 0
        self.code6 = 0

    def load(self, address, data):
        if address < self.fingers_per_cluster:
            self.cluster.fingers[address] = FingerConfig(
                weight_i=to_signed(data, 8),
                weight_q=to_signed(data >> 8, 8),
                offset=(data >> 16) & 0x1F,
                enable=bool((data >> 21) & 1))
        elif address == LOAD_MODE:
            self.cluster.base = data & 0xFF
            self.rate6 = (data >> 8) & 1
        elif address == LOAD_CODE12:
            self.code12 = data & 0xFF_FFFF
        elif address == LOAD_CODE6:
            self.code6 = data & 0xFFF

    def run(self, samples):
        """(check, slot 0, slot 1) of every cycle; the load ended before cycle 0."""
        stream = ChipStream(samples)
        results = []
        for cycle in range(len(samples)):
            reference = cycle - CLUSTER_DEPTH
            if reference - self.cluster.base - 2 < 0:
                results.append((0, 0, 0))
                continue
            slot0, slot1 = cluster_sums(stream, reference, self.cluster,
                                        self.rate6, self.code12, self.code6)
            results.append((1, slot0, slot1))
        return results


def cluster_word(check, slot0, slot1):
    return (check << 36) | (to_unsigned(slot1, 18) << 18) | to_unsigned(slot0, 18)


def load_word(address, data):
    return ((address & 0x7) << 24) | (data & 0xFF_FFFF)
