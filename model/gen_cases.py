import itertools
import pathlib
import sys

import numpy

from casework import EXACT_LEAD, GENERATED, RELEASE, Case, CaseError, write_lines
from trig_model import (ABOVE, BELOW, FALLING, FRAME_AFTER_RESET, FRAME_AT_ISSUE, FRAME_CALIBRATE, FRAME_LANDS, LANES,
                        RISING, SPINE, STATUS_DONE, STATUS_IN_RESET, STATUS_NO_REGISTER, ModelError, Options,
                        channel_records, interpolate, update_lane)

ROOT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

LOW = 1000
HIGH = 3000
DEFAULT_UPPER = 2064
DEFAULT_LOWER = 2032

CTRL = 0x00
HOLDOFF_LO = 0x01
HOLDOFF_HI = 0x02
COINC_WINDOW = 0x03
SEQ = 0x04
SEQ_WINDOW = 0x05
SPINE_STATUS = 0x08
EVENTS = 0x09

WINDOW_LO = 0x01
WINDOW_HI = 0x02
MIN_COUNT = 0x03
FLOOR = 0x04
INIT_MID = 0x05
TOP = 0x08
BASE = 0x09
UPPER = 0x0A
LOWER = 0x0B
STATUS = 0x0C

FIRST_WINDOW = RELEASE + 130
FIRST_CYCLE = RELEASE + 18


def node(channel):
    return channel + 1


def spine_control(rise=1, fall=0, coinc=0, sequence=0, source=0x1, coinc_mask=0):
    return rise | fall << 1 | coinc << 2 | sequence << 3 | source << 4 | coinc_mask << 8


# WAVEFORMS

def busy_words(generator, count):
    samples = []
    high = False
    while len(samples) < count * LANES:
        length = int(generator.integers(1, 4))
        if high:
            run = [int(generator.integers(2200, 3900))] * length
        else:
            run = [int(generator.integers(100, 1900))] * length
        if length == 3 and generator.random() < 0.3:
            run[0] = int(generator.integers(2032, 2065))
        samples += run
        high = not high
    return numpy.array(samples[:count * LANES]).reshape(count, LANES)


def split_word(low, high, first_high):
    return [low] * first_high + [high] * (LANES - first_high)


def steps(edges, start_level, changes):
    flat = numpy.full(edges * LANES, start_level, dtype=numpy.int32)
    for edge, lane, level in sorted(changes):
        flat[edge * LANES + lane:] = level
    return flat.reshape(edges, LANES)


def sample_for_fraction(slope, threshold, before, fraction):
    samples = range(threshold + 1, 4096) if slope == RISING else range(threshold - 1, -1, -1)
    for sample in samples:
        if interpolate(slope, threshold, before, sample) == fraction:
            return sample
    raise CaseError(f"no sample after {before} gives fraction {fraction} at {threshold}")


# Each histogram block of 16 cycles samples every lane of its words once, so rotating the words of a
# block whose words are all equal keeps every count. Rotating channel c by (c - block) mod 4 lanes gives
# the earliest crossing of each such block to one channel after the other.
def rotated_copy(case, source, start, stop, first_window):
    for channel in range(4):
        if channel == source:
            continue
        case.stimulus.data[channel, start:stop] = case.stimulus.data[source, start:stop]
        case.stimulus.valid[channel, start:stop] = case.stimulus.valid[source, start:stop]
    for block_start in range(first_window + (start - first_window) // LANES * LANES, stop, LANES):
        if block_start < start or block_start + LANES > stop:
            continue
        block = case.stimulus.data[source, block_start:block_start + LANES]
        if not case.stimulus.valid[source, block_start:block_start + LANES].all() or (block != block[0]).any():
            continue
        word = block[0].copy()
        number = (block_start - first_window) // LANES
        for channel in range(4):
            shift = (channel - number) % 4
            case.stimulus.data[channel, block_start:block_start + LANES] = numpy.roll(word, shift)


# SPINE TEST WORDS
# Crossings are pulses from a resting level, one sample wide, so every word starts and ends at rest.

class SlotWords:
    def __init__(self, slopes):
        self.slopes = slopes
        self.words = [[LOW if slope == RISING else HIGH] * LANES for slope in slopes]

    def pulse(self, channel, lane, fraction):
        slope = self.slopes[channel]
        rest = self.words[channel][-1]
        threshold = DEFAULT_UPPER if slope == RISING else DEFAULT_LOWER
        self.words[channel][lane] = sample_for_fraction(slope, threshold, rest, fraction)

    def store(self, case, edge):
        for channel in range(4):
            case.words(channel, edge, [self.words[channel]])


def event_at(result, edge):
    found = [word for event_edge, word in result.events if event_edge == edge]
    if not found:
        return None
    word = found[0]
    return word >> 60 & 3, word >> 8 & 15, word & 255


def require_outcomes(result, outcomes, name):
    for edge, expected in outcomes:
        found = event_at(result, edge)
        require(found == expected, f"{name}: slot at {edge} gives {found}, expected {expected}")


# CASE CHECKS

def crossings_per_word(case, channel, start, stop):
    counts = {}
    for edge, lane, slope, *_ in case.result.channels[channel].crossings:
        if start <= edge < stop:
            counts.setdefault(edge, [0, 0])[slope] += 1
    return counts


def require(condition, message):
    if not condition:
        raise CaseError(message)


# CASES

def workload():
    case = Case("workload", 4700)
    case.write(300, SPINE, CTRL, spine_control(rise=1, fall=1, source=0xF))
    start, stop = 800, 3800
    generator = numpy.random.default_rng(1)
    for channel in range(4):
        case.hold(channel, RELEASE, start, LOW)
        case.words(channel, start, busy_words(generator, stop - start))
        case.hold(channel, stop, case.stimulus.edges, LOW)
    for index, channel in enumerate(range(4)):
        case.read(2700 + 350 * index, node(channel), STATUS, mask=0x0005)
    case.read(4100, SPINE, EVENTS)
    case.read(4450, SPINE, SPINE_STATUS)

    def check(case, result):
        for channel in range(4):
            counts = crossings_per_word(case, channel, start, stop)
            require(len(counts) == stop - start and min(min(c) for c in counts.values()) >= 2,
                    "workload: a word with fewer than two crossings of a slope")
        edges = [edge for edge, _ in result.events]
        require(edges[:stop - start] == list(range(start, stop)) and edges[-1] <= stop, "workload: not one event every slot")
    case.checks.append(check)
    return case


def latency():
    case = Case("latency", 7000)
    case.write(300, SPINE, CTRL, spine_control(rise=1, fall=1, source=0xF))
    changes = {channel: [] for channel in range(4)}
    level = {channel: LOW for channel in range(4)}
    crossings = []
    for index in range(48):
        channel = index % 4
        edge = 800 + 120 * index
        lane = (5 * index + index // 16) % LANES
        level[channel] = HIGH if level[channel] == LOW else LOW
        changes[channel].append((edge, lane, level[channel]))
        crossings.append(edge)
    for channel in range(4):
        words = steps(case.stimulus.edges, LOW, changes[channel])
        case.words(channel, RELEASE, words[RELEASE:])
    case.read(6700, SPINE, EVENTS)

    def check(case, result):
        require([edge for edge, _ in result.events] == crossings, "latency: one event per isolated crossing")
    case.checks.append(check)
    return case


def holdoff():
    case = Case("holdoff", 12300)
    traffic = [(400, 1200), (2050, 2800), (3650, 4650), (5500, 7000), (7850, 12100)]
    words = numpy.array([split_word(LOW, HIGH, 1 + (edge * 7) % 15) for edge in range(case.stimulus.edges)])
    for start, stop in traffic:
        case.words(0, start, words[start:stop])
    # Two of the low halves are staged during traffic, with a write to another spine register before
    # the commit, and the committed halves are read back during traffic.
    settings = [(1250, 1600, 54, None), (2400, 3200, 1000, (2850, COINC_WINDOW, 0x155)), (4700, 5050, 16000, None),
                (5600, 5950, 100, None), (6600, 7400, 0x10000, (7050, SEQ_WINDOW, 0x200))]
    for staged, committed, samples, between in settings:
        case.write(staged, SPINE, HOLDOFF_LO, samples & 0xFFFF)
        if between:
            case.write(between[0], SPINE, between[1], between[2])
        case.write(committed, SPINE, HOLDOFF_HI, samples >> 16)
    for issue, address in [(4000, HOLDOFF_LO), (9000, HOLDOFF_LO), (9300, HOLDOFF_HI), (9600, COINC_WINDOW),
                           (9900, SEQ_WINDOW)]:
        case.read(issue, SPINE, address)
    case.read(12050, SPINE, EVENTS)

    def check(case, result):
        holdoffs = [[0], [54], [1000], [16000, 100], [0x10000]]
        for (start, stop), samples in zip(traffic, holdoffs):
            times = [word & ((1 << 60) - 1) for edge, word in result.events if start <= edge < stop]
            require(len(times) >= 2, "holdoff: a phase with fewer than two events")
            gaps = [later - earlier for earlier, later in zip(times, times[1:])]
            require(gaps[0] >= 256 * samples[0] and min(gaps[1:] or [gaps[0]]) >= 256 * samples[-1],
                    "holdoff: two events closer than the holdoff")
            require(max(gaps[1:] or [0]) < 256 * samples[-1] + 4096 * 2, "holdoff: an event missed")
            if samples == [54]:
                require(256 * 54 in gaps, "holdoff: no event exactly at the holdoff bound")
    case.checks.append(check)
    return case


def bank_boundary():
    case = Case("bank_boundary", 12100)
    channel = 1
    case.write(300, SPINE, CTRL, spine_control(rise=1, fall=1, source=0xF))
    case.write(650, node(channel), WINDOW_LO, 0x400)
    case.write(1000, node(channel), WINDOW_HI, 0x00)
    for index, other in enumerate((0, 2, 3)):
        case.write(1300 + 600 * index, node(other), WINDOW_LO, 0x400)
        case.write(1600 + 600 * index, node(other), WINDOW_HI, 0x00)
    boundaries = case.schedule()[channel].boundaries
    two_level = split_word(1032, 3080, 8)
    five_bin = [1032] * 3 + [2408] * 4 + [2424] * 2 + [3080] * 6 + [4008]
    case.hold(channel, RELEASE, boundaries[2], 1032)
    case.words(channel, boundaries[2], [two_level] * (boundaries[4] - boundaries[2]))
    case.words(channel, boundaries[4], [five_bin] * (case.stimulus.edges - boundaries[4]))
    rotated_copy(case, channel, RELEASE, case.stimulus.edges, FIRST_WINDOW)
    case.read(4750, node(channel), STATUS)
    case.read(5100, node(channel), TOP)
    case.read(5800, node(channel), STATUS)
    case.read(6850, node(channel), STATUS)
    case.read(7200, node(channel), TOP)
    case.read(7550, node(channel), BASE)
    case.write(7900, node(channel), MIN_COUNT, 64)
    case.read(8850, node(channel), TOP)
    case.read(9200, node(channel), BASE)
    case.read(9550, node(channel), UPPER)
    case.write(9950, node(channel), MIN_COUNT, 65)
    case.read(10300, node(channel), LOWER)
    case.read(10900, node(channel), BASE)
    case.read(11550, node(channel), UPPER)

    def check(case, result):
        log = result.channels[channel]
        bands = {window: band for _, window, _, band in log.band_loads}
        require(bands[4] == (2072, 2040), f"bank_boundary: two-level band {bands[4]}")
        require(bands[6] == (2768, 2720) and bands[7] == (2768, 2720), "bank_boundary: exact-count band")
        require(bands[8] == (2072, 2040), "bank_boundary: band after MIN_COUNT 65")
        for _, window, _, counts in log.searches:
            if 4 <= window <= 6:
                require(counts[250] == 64 and counts[150] == 2 * counts[151], "bank_boundary: counts")
        for index in range(4):
            bands = {window: band for _, window, _, band in result.channels[index].band_loads}
            require(bands[4] == (2072, 2040), f"bank_boundary: ch{index} two-level band {bands[4]}")
        sources = {word >> 60 & 3 for edge, word in result.events}
        require(sources == {0, 1, 2, 3}, f"bank_boundary: events from channels {sources}")
    case.checks.append(check)
    return case


# THRESHOLD TESTS
# Each channel's words change only in the cycles whose edge mod 4 is the channel, so every crossing is
# alone in its slot and leaves as an event. MIN_COUNT 0xFFFF keeps every search without a result, so
# INIT_MID and FLOOR set the band at each boundary: the default, a wider band, then two narrower ones.
THRESHOLD_BANDS = [[(2048, 16), (2048, 1549), (1698, 1022), (1379, 516)],
                   [(2048, 16), (2048, 1664), (1654, 771), (1753, 125)],
                   [(2048, 16), (2048, 1173), (2153, 669), (2191, 109)],
                   [(2048, 16), (2048, 1505), (1856, 830), (1673, 367)]]

# s[-1] at each load by channel: old upper + 1 or old lower - 1 (inside the wider band), then new
# upper + 1, new upper, new lower - 1 or new lower
LAST_SAMPLES = [("old_above", "above", "below"), ("old_below", "below", "above"),
                ("old_above", "upper", "below"), ("old_below", "above", "lower")]


def band_of(mid, floor):
    return min(mid + floor, 4095), max(mid - floor, 0)


class OwnCycles:
    def __init__(self, case, channel, edge):
        self.case = case
        self.channel = channel
        self.edge = edge
        self.last = None
        self.high = False

    def fill(self, stop):
        if stop > self.edge:
            if self.last is None:
                self.case.hold(self.channel, self.edge, stop, 0, valid=0)
            else:
                self.case.hold(self.channel, self.edge, stop, self.last)
            self.edge = stop

    def place(self, samples, at=0, high=None):
        target = max(self.edge, at)
        target += (self.channel - target) % 4
        self.fill(target)
        self.case.words(self.channel, target, [samples])
        self.last = samples[-1]
        self.edge = target + 1
        if high is not None:
            self.high = high
        return target

    def gap(self, length, level):
        self.case.hold(self.channel, self.edge, self.edge + length, level, valid=0)
        self.edge += length


# Upper threshold, then the code below and above it, in every lane, and the same at the lower one. The
# crossing after each probe has s[i-1] on the threshold, so its fraction is 0.
def threshold_probes(stream, band, outcomes):
    upper, lower = band
    low = lower - 200
    high = upper + 200
    channel = stream.channel
    if stream.high:
        edge = stream.place([low] * LANES, high=False)
        outcomes.append((edge, (channel, 0, interpolate(FALLING, lower, stream_before(stream, edge), low))))
    for lane in range(LANES):
        if lane == 0:
            word = [upper] + [upper + 1] * 15
        elif lane < 15:
            word = [low] * (lane - 1) + [upper - 1, upper] + [upper + 1] * (15 - lane)
        else:
            word = [low] * 14 + [upper - 1, upper]
        edge = stream.place(word)
        outcomes.append((edge, (channel, lane + 1, 0) if lane < 15 else None))
        if lane == 0:
            word = [lower] + [lower - 1] * 15
        elif lane < 15:
            word = [high] * (lane - 1) + [lower + 1, lower] + [lower - 1] * (15 - lane)
        else:
            word = [upper + 1] + [high] * 13 + [lower + 1, lower]
        edge = stream.place(word)
        outcomes.append((edge, (channel, lane + 1, 0) if lane < 15 else (channel, 0, 0)))
    edge = stream.place([lower - 1] + [low] * 15, high=False)
    outcomes.append((edge, (channel, 0, 0)))


def stream_before(stream, edge):
    return int(stream.case.stimulus.data[stream.channel, edge - 1, -1])


# Eight invalid words that would cross, between an armed state and its crossing at lane 0
def invalid_gaps(stream, band, outcomes):
    upper, lower = band
    before = stream.last
    stream.gap(8, 4000)
    edge = stream.place([upper + 300] * LANES, high=True)
    outcomes.append((edge, (stream.channel, 0, interpolate(RISING, upper, before, upper + 300))))
    stream.gap(8, 0)
    edge = stream.place([lower - 300] * LANES, high=False)
    outcomes.append((edge, (stream.channel, 0, interpolate(FALLING, lower, upper + 300, lower - 300))))


# The last word before a load crosses both thresholds of the old band with samples that the new band
# would not interpolate, and ends with s[-1] on one side of the new band. The first word after the
# load repeats s[-1] on every channel, so a wrong carry shows as a crossing alone in its slot, and the
# next word of the channel crosses at lane 0 from s[-1].
def band_change(stream, old, new, kind, boundary, outcomes, breaks):
    old_upper, old_lower = old
    new_upper, new_lower = new
    last = {"old_above": old_upper + 1, "old_below": old_lower - 1, "above": new_upper + 1, "upper": new_upper,
            "below": new_lower - 1, "lower": new_lower}[kind]
    ends_low = kind in ("old_below", "above", "upper")
    if new_upper < old_upper:
        rise_from, rise_to = (new_upper + old_upper + 1) // 2, old_upper + 40
        fall_from, fall_to = (old_lower + new_lower) // 2, old_lower - 40
    else:
        rise_from = fall_from = (old_lower + old_upper) // 2
        rise_to, fall_to = (old_upper + new_upper + 1) // 2, (new_lower + old_lower) // 2
    rise = [rise_from] * 2 + [rise_to] * 3
    fall = [fall_from] * 3 + [fall_to] * 3
    channel = stream.channel
    stream.place([old_lower - 100 if ends_low else old_upper + 100] * LANES, at=boundary - 8)
    if ends_low:
        word = rise + fall + [last] * 5
        first = (channel, 2, interpolate(RISING, old_upper, rise_from, rise_to))
    else:
        word = [fall_from] * 2 + [fall_to] * 3 + [rise_from] * 3 + [rise_to] * 3 + [last] * 5
        first = (channel, 2, interpolate(FALLING, old_lower, fall_from, fall_to))
    edge = stream.place(word, at=boundary - 4)
    if edge >= boundary:
        raise CaseError(f"ch{channel}: last word before the load at {boundary} placed at {edge}")
    outcomes.append((edge, first))
    breaks.append((channel, edge))
    if kind in ("old_above", "above", "lower"):
        after = new_lower - 100
        crossing = (channel, 0, interpolate(FALLING, new_lower, last, after))
    else:
        after = new_upper + 100
        crossing = (channel, 0, interpolate(RISING, new_upper, last, after))
    edge = stream.place([after] * LANES, at=boundary + 1, high=after > new_upper)
    if edge >= boundary + 5:
        raise CaseError(f"ch{channel}: first word after the load at {boundary} placed at {edge}")
    outcomes.append((edge, crossing))


def threshold_part(case, release, outcomes):
    boundaries = [release + 130 + 4096 * window for window in range(4)]
    frames = []

    def frame(issue, node_index, address, value=None):
        if value is None:
            case.read(issue, node_index, address)
        else:
            case.write(issue, node_index, address, value)
        frames.append(issue)

    frame(release + 100, SPINE, CTRL, spine_control(rise=1, fall=1, source=0xF))
    issue = release + 700
    for channel in range(4):
        frame(issue + 300 * channel, node(channel), MIN_COUNT, 0xFFFF)
        frame(issue + 1200 + 300 * channel, node(channel), FLOOR, THRESHOLD_BANDS[channel][1][1])
    for index, channel in enumerate((0, 2, 3)):
        frame(issue + 2400 + 300 * index, node(channel), MIN_COUNT)
    for window, reads in [(1, [(0, FLOOR), (1, INIT_MID), (2, UPPER)]), (2, [(2, FLOOR), (3, INIT_MID), (3, LOWER)])]:
        issue = boundaries[window] + 430
        for channel in range(4):
            mid, floor = THRESHOLD_BANDS[channel][window + 1]
            frame(issue, node(channel), INIT_MID, mid)
            frame(issue + 300, node(channel), FLOOR, floor)
            issue += 600
        for channel, address in reads:
            frame(issue, node(channel), address)
            issue += 300
    issue = boundaries[3] + 40
    for channel, address in [(0, UPPER), (2, INIT_MID), (3, FLOOR), (1, STATUS)]:
        frame(issue, node(channel), address)
        issue += 300

    breaks = []
    for channel in range(4):
        stream = OwnCycles(case, channel, release)
        bands = [band_of(*setting) for setting in THRESHOLD_BANDS[channel]]
        # First valid word after the reset, on the other side of the band from the last one before it
        if channel == 0:
            edge = stream.place([bands[0][0] + 200] * LANES, at=release + 520, high=True)
        else:
            edge = stream.place([bands[0][1] - 200] * LANES, at=release + 520, high=False)
        outcomes.append((edge, None))
        for window in range(4):
            if window:
                band_change(stream, bands[window - 1], bands[window], LAST_SAMPLES[channel][window - 1],
                            boundaries[window], outcomes, breaks)
            threshold_probes(stream, bands[window], outcomes)
            invalid_gaps(stream, bands[window], outcomes)
        stream.fill(frames[-1] + 450)
    return frames[-1] + 450, boundaries, breaks


def band_load():
    case = Case("band_load", 26000)
    channel = 2
    case.write(300, SPINE, CTRL, spine_control(rise=1, fall=1, source=1 << channel))
    case.write(650, node(channel), WINDOW_LO, 0x400)
    case.write(1000, node(channel), WINDOW_HI, 0x00)
    case.write(1350, node(channel), MIN_COUNT, 32)
    b = case.schedule()[channel].boundaries
    upper_pair = [1608, 1624] * 4 + [2488, 2504] * 4
    lower_pair = [648, 664] * 4 + [968, 984] * 4
    before_load = [2030, 2070, 2060, 2020] * 4
    after_load = [2010, 2090, 2086, 2012] * 4
    start = FIRST_WINDOW + 16 * 36
    case.words(channel, start, [upper_pair] * (b[1] - start))
    case.words(channel, b[1], [lower_pair] * (b[2] - 4 - b[1]))
    case.words(channel, b[2] - 4, [before_load] * 4)
    case.words(channel, b[2], [after_load] * 20)
    case.words(channel, b[2] + 20, [upper_pair] * (b[3] - 14 - b[2] - 20))
    case.hold(channel, b[3] - 14, b[3] + 40, 1200)
    case.words(channel, b[3] + 40, [lower_pair] * (b[4] - b[3] - 40))
    ramp_words = 14
    case.words(channel, b[4], [upper_pair] * (b[5] - ramp_words - b[4]))
    ramp = numpy.round(700 + 0.5 * numpy.arange((ramp_words + 24) * LANES)).astype(int)
    case.words(channel, b[5] - ramp_words, ramp.reshape(-1, LANES))
    case.words(channel, b[5] + 24, [lower_pair] * (b[6] - b[5] - 24))
    first_part = 10000
    case.words(channel, b[6], [upper_pair] * (first_part - b[6]))
    for issue, address in [(5400, UPPER), (5750, LOWER), (6450, UPPER), (6800, LOWER), (7450, UPPER),
                           (7800, LOWER), (8450, UPPER), (8900, TOP), (9500, UPPER)]:
        case.read(issue, node(channel), address)

    # THRESHOLDS AFTER A CORE RESET
    # The last valid words before the reset leave ch0 low and the others high.
    for index, level in enumerate((LOW, HIGH, HIGH, HIGH)):
        case.hold(index, first_part, first_part + 50, level)
    release = first_part + 200
    case.core_reset(release - 100, 100)
    outcomes = []
    end, boundaries, breaks = threshold_part(case, release, outcomes)
    case.trim(end)

    def check(case, result):
        log = result.channels[channel]
        loads = {edge: (old, new) for edge, _, old, new in log.band_loads}
        old, new = loads[b[2]]
        late = [c for c in log.crossings if b[2] - 4 <= c[0] < b[2]]
        require(late and old != new, "band_load: crossings before the load")
        wrong = 0
        for edge, lane, slope, fraction, reported, before, sample, threshold in late:
            other = new[0] if slope == RISING else new[1]
            try:
                interpolate(slope, other, before, sample)
            except ModelError:
                wrong += 1
        require(wrong > 0, "band_load: no crossing that the new band would break")
        require(any(b[2] <= c[0] < b[2] + 20 and c[4] for c in log.crossings), "band_load: crossings after the load")
        held = [edge for edge, channel_index, _ in result.records if channel_index == channel and b[3] - 13 <= edge < b[3] + 40]
        require(not held, "band_load: a record from the held level")
        update = [u for u in log.carry_updates if u[0] == b[3]]
        require(update and update[0][1] == 1200 and update[0][2] == BELOW and update[0][3] == ABOVE,
                f"band_load: carry at the held level {update}")
        update = [u for u in log.carry_updates if u[0] == b[5]]
        upper, lower = loads[b[5]][1]
        require(update and lower <= update[0][1] <= upper and update[0][2] == BELOW and update[0][3] == BELOW,
                f"band_load: carry of the slow edge {update}")
        slow = [c for c in log.crossings if b[5] <= c[0] < b[5] + 24 and c[2] == RISING and c[4]]
        require(slow, "band_load: slow edge not reported")

        require(result.releases == [RELEASE, release], "band_load: releases")
        require_outcomes(result, outcomes, "band_load")
        for index in range(4):
            loads = {edge: new_band for edge, _, _, new_band in result.channels[index].band_loads}
            for window, edge in enumerate(boundaries):
                require(loads.get(edge) == band_of(*THRESHOLD_BANDS[index][window]),
                        f"band_load: ch{index} band {loads.get(edge)} at {edge}")
        for index, edge in breaks:
            log = result.channels[index]
            loads = {load_edge: new_band for load_edge, _, _, new_band in log.band_loads}
            new_band = loads[min(load_edge for load_edge in loads if load_edge > edge)]
            late = [c for c in log.crossings if c[0] == edge]
            for _, _, slope, _, _, before, sample, _ in late:
                try:
                    interpolate(slope, new_band[0] if slope == RISING else new_band[1], before, sample)
                except ModelError:
                    continue
                raise CaseError(f"band_load: ch{index} crossing at {edge} also fits the new band")
    case.checks.append(check)
    return case


def lane_lock():
    case = Case("lane_lock", 9000)
    channel = 3
    case.write(300, SPINE, CTRL, spine_control(rise=1, fall=1, source=0xF))
    case.write(650, node(channel), WINDOW_LO, 0x400)
    case.write(1000, node(channel), WINDOW_HI, 0x00)
    for index, other in enumerate((1, 2)):
        case.write(1650 + 600 * index, node(other), WINDOW_LO, 0x400)
        case.write(1950 + 600 * index, node(other), WINDOW_HI, 0x00)
    start = FIRST_WINDOW + 16 * 36
    sample = numpy.arange(start * LANES, case.stimulus.edges * LANES)
    # Offsets never half a period apart, so no two channels cross at the same time
    for index, offset in enumerate((0, 40, 100, 180)):
        phase = (15 * sample + offset) % 256
        case.words(index, start, numpy.where(phase < 128, HIGH, LOW).reshape(-1, LANES))
    case.write(1350, node(0), INIT_MID, 8)
    case.read(5500, node(0), LOWER)
    case.read(6100, node(0), UPPER)
    for issue, address in [(4800, TOP), (5150, BASE), (5800, STATUS), (6450, UPPER), (6800, TOP),
                           (7450, BASE), (7800, LOWER), (8450, TOP), (8800, BASE)]:
        case.read(issue, node(channel), address)

    def check(case, result):
        for index in (1, 2, 3):
            for _, window, found, counts in result.channels[index].searches:
                if window >= 0:
                    require(found is not None and found[:2] == (187, 62),
                            f"lane_lock: ch{index} window {window} gives {found}")
                    require(min(counts[62], counts[187]) >= sum(counts) // 4, "lane_lock: one mode starved")
        require(result.events[-1][0] > case.stimulus.edges - 40, "lane_lock: triggers stopped")
        for index in range(4):
            late = [edge for edge, word in result.events if word >> 60 & 3 == index and edge > 8422]
            require(late, f"lane_lock: no late events from ch{index}")
    case.checks.append(check)
    return case


def core_reset():
    case = Case("core_reset", 11800)
    reset_start, reset_length = 5450, 300
    release = reset_start + reset_length
    case.write(300, SPINE, CTRL, spine_control(rise=1, fall=1, source=0xF))
    for channel in range(4):
        case.write(650 + 700 * channel, node(channel), WINDOW_LO, 0x400)
        case.write(1000 + 700 * channel, node(channel), WINDOW_HI, 0x00)
    # A square wave of eight words, one word later on each channel, gives every crossing a slot of its own
    sample = numpy.arange(case.stimulus.edges * LANES)
    for channel in range(4):
        before = numpy.where((sample + 5 - 16 * channel) % 128 < 64, 3400, 600).reshape(-1, LANES)
        after = numpy.where((sample + 9 - 16 * channel) % 128 < 64, 2808, 1496).reshape(-1, LANES)
        case.hold(channel, RELEASE, 800, 600)
        case.words(channel, 800, before[800:reset_start - 80])
        case.hold(channel, reset_start - 80, 6300, 600, valid=int(channel == 0))
        case.words(channel, 6300, after[6300:])
    case.core_reset(reset_start, reset_length)
    case.read(4800, node(0), TOP)
    case.write(reset_start + 100, node(0), FLOOR, 0x40, expect_status=STATUS_IN_RESET)
    case.write(release + 100, SPINE, CTRL, spine_control(rise=1, fall=1, source=0xF))
    for issue, address in [(6300, STATUS), (6650, FLOOR), (7000, UPPER)]:
        case.read(issue, node(0), address)
    for channel in range(4):
        case.write(7350 + 600 * channel, node(channel), WINDOW_LO, 0x400)
        case.write(7650 + 600 * channel, node(channel), WINDOW_HI, 0x00)
    for issue, channel, address in [(10420, 0, STATUS), (10770, 1, TOP), (11120, 2, UPPER), (11470, 3, LOWER)]:
        case.read(issue, node(channel), address)

    def check(case, result):
        require(result.releases == [RELEASE, release], "core_reset: releases")
        for channel in range(4):
            log = result.channels[channel]
            loads = [(edge, new) for edge, _, _, new in log.band_loads if edge > release]
            require(loads[1][1] == (2064, 2032) and loads[2][1] == (2168, 2136),
                    f"core_reset: ch{channel} bands {loads[:3]}")
            sources = {word >> 60 & 3 for edge, word in result.events if edge > 6300}
            require(sources == {0, 1, 2, 3}, f"core_reset: events after the reset from channels {sources}")
    case.checks.append(check)
    return case


def glitch_triangle():
    case = Case("glitch_triangle", 11700)
    channel = 1
    case.write(300, SPINE, CTRL, spine_control(rise=1, fall=1, source=0xF))
    for index, target in enumerate((1, 0, 2, 3)):
        case.write(600 + 900 * index, node(target), WINDOW_LO, 0x800)
        case.write(900 + 900 * index, node(target), WINDOW_HI, 0x00)
        case.write(1200 + 900 * index, node(target), INIT_MID, 4090)
    b = case.schedule()[channel].boundaries
    two_level = numpy.array([split_word(808, 1608, 8)] * (b[2] - RELEASE))
    glitches = [b[window] + 1500 for window in (0, 1)]
    for edge in glitches:
        two_level[edge - RELEASE, update_lane(edge - FIRST_WINDOW)] = 4095
    case.words(channel, RELEASE, two_level)
    rotated_copy(case, channel, RELEASE, b[2], FIRST_WINDOW)
    # The triangles of the other channels run a quarter period apart, so their crossings never meet
    period = 1000
    for target, offset in ((1, 0), (0, 500), (2, 250), (3, 750)):
        sample = numpy.arange(b[2] * LANES, case.stimulus.edges * LANES) - b[2] * LANES + offset
        position = (sample % period) / period
        triangle = 1024 + 2047 * numpy.where(position < 0.5, 2 * position, 2 - 2 * position)
        case.words(target, b[2], numpy.round(triangle).astype(int).reshape(-1, LANES))
    for issue, address in [(4400, UPPER), (4750, LOWER), (5500, TOP), (5850, BASE), (6450, UPPER), (6800, LOWER)]:
        case.read(issue, node(channel), address)
    for issue, address in [(8500, UPPER), (8850, LOWER), (10550, UPPER), (10900, LOWER), (11250, STATUS)]:
        case.read(issue, node(channel), address)

    def check(case, result):
        log = result.channels[channel]
        searched = {window: (found, counts) for _, window, found, counts in log.searches}
        for window in (0, 1):
            found, counts = searched[window]
            require(counts[255] == 1 and found[:2] == (100, 50), f"glitch_triangle: glitch window {window}")
        bands = {window: band for _, window, _, band in log.band_loads}
        require(bands[1] == (4095, 4074) and bands[2] == (1224, 1192) and bands[3] == (1224, 1192),
                f"glitch_triangle: bands {bands}")
        require(min(triangle) == 1024 and max(triangle) == 3071, "glitch_triangle: sweep range")
        for index in range(4):
            bands = {window: band for _, window, _, band in result.channels[index].band_loads}
            require(bands[1] == (4095, 4074) and bands[3] == (1224, 1192), f"glitch_triangle: ch{index} bands {bands}")
            late = [edge for edge, word in result.events if edge >= b[4] and word >> 60 & 3 == index]
            require(len(late) > 4, f"glitch_triangle: ch{index} triggers stopped after the triangle band")
    case.checks.append(check)
    return case


def window_change():
    case = Case("window_change", 12300)
    channel = 0
    case.write(650, node(channel), MIN_COUNT, 8)
    case.write(1000, node(channel), WINDOW_LO, 0x0600)
    case.read(1350, node(channel), WINDOW_LO)
    case.read(1700, node(channel), WINDOW_HI)
    case.write(4800, node(channel), WINDOW_HI, 0x01)
    case.read(5250, node(channel), WINDOW_HI)
    case.read(5600, node(channel), WINDOW_LO)
    case.write(5950, node(channel), WINDOW_HI, 0x00)
    case.read(6400, node(channel), WINDOW_HI)
    case.write(6750, node(channel), TOP, 0x1234, expect_status=STATUS_NO_REGISTER)
    case.read(7100, node(channel), 0x06)
    case.write(8900, node(channel), WINDOW_LO, 0x0100)
    case.write(9250, node(channel), WINDOW_HI, 0x00)
    b = case.schedule()[channel].boundaries
    pairs = [(1000, 3000), (1208, 2808), (808, 3208), (1400, 2600), (1096, 2904), (1304, 2712)]
    case.hold(channel, RELEASE, FIRST_WINDOW, LOW)
    for window, start in enumerate(b):
        if start >= case.stimulus.edges:
            break
        stop = b[window + 1] if window + 1 < len(b) else case.stimulus.edges
        low, high = pairs[window % len(pairs)]
        case.words(channel, start, [split_word(low, high, 8)] * (min(stop, case.stimulus.edges) - start))

    def check(case, result):
        expected = [FIRST_WINDOW, FIRST_WINDOW + 4096, FIRST_WINDOW + 8192, FIRST_WINDOW + 8192 + 1536]
        expected += [expected[-1] + 1024, expected[-1] + 2048]
        require(result.channels[channel].boundaries == expected, f"window_change: boundaries {b}")
    case.checks.append(check)
    return case


def timebase():
    case = Case("timebase", 5600)
    case.write(300, SPINE, CTRL, spine_control(rise=1, fall=1, source=0xF))
    case.write(650, SPINE, HOLDOFF_LO, 40)
    case.write(1000, SPINE, HOLDOFF_HI, 0)
    start, stop = 1500, 4500
    generator = numpy.random.default_rng(10)
    for channel in range(4):
        case.hold(channel, RELEASE, start, LOW)
        case.words(channel, start, busy_words(generator, stop - start))
        case.hold(channel, stop, case.stimulus.edges, LOW)
    for edge in (1200, 2500, 3700):
        case.sync(edge)
    case.read(4600, SPINE, SPINE_STATUS)
    case.read(4950, SPINE, EVENTS)

    def check(case, result):
        require(result.aligns == [FIRST_CYCLE, 1202, 2502, 3702], f"timebase: aligns {result.aligns}")
        first_new = [word >> 12 & ((1 << 48) - 1) for edge, word in result.events if edge >= 2502][0]
        last_old = [word >> 12 & ((1 << 48) - 1) for edge, word in result.events if edge < 2502][-1]
        require(first_new < 8 and last_old > 1200, "timebase: events around the switch")
    case.checks.append(check)
    return case


# QUALIFICATION PHASES
# COINC_WINDOW is 3 samples for the pairs, and their crossings lie in lanes 0 to 12, so none reaches
# into the next slot.
PAIR_WINDOW = 3
HISTORY_FRACTIONS = [0xB7, 0x5A, 0xC8, 0x9D, 0xE2, 0x6B, 0xD4, 0x96, 0xF1, 0x7E, 0xAB, 0x63]

# Lanes of the crossing under test by the extra crossings in front of it: none, the partner's first
# crossing at lane 0, its own first at lane 0, or both (partner at 0, own at 4)
REACH_LANES = {(0, 0): range(3, 13), (0, 1): range(5, 13), (1, 0): range(7, 13), (1, 1): range(11, 13)}
SAME_LANES = {(0, 0): range(0, 13), (0, 1): range(4, 13), (1, 0): range(4, 13), (1, 1): range(8, 13)}


def coincidence_pairs(case, edge, slope, generator):
    outcomes = []
    reach_lanes = {key: itertools.cycle(lanes) for key, lanes in REACH_LANES.items()}
    same_lanes = {key: itertools.cycle(lanes) for key, lanes in SAME_LANES.items()}
    for index in range(16):
        if (index // 2) % 2 != slope:
            continue
        channel = index // 4
        for partner in range(6):
            other = (channel + 1 + partner // 2) % 4
            extras = (index % 2, partner % 2)
            # reach tie in at a high lane and at another, reach tie out, same lane partner earlier and
            # later, equal times
            for variant in range(6):
                fraction = int(generator.integers(100, 251))
                if variant == 0:
                    lane = REACH_LANES[extras][-1 - partner % 2]
                elif variant < 3:
                    lane = next(reach_lanes[extras])
                else:
                    lane = next(same_lanes[extras])
                partner_lane = lane - PAIR_WINDOW if variant < 3 else lane
                partner_fraction = fraction + (0, 0, -1, -1, 1, 0)[variant]
                words = SlotWords([slope] * 4)
                if extras == (1, 1):
                    words.pulse(channel, 4, int(generator.integers(100, 251)))
                elif extras == (1, 0):
                    words.pulse(channel, 0, int(generator.integers(100, 251)))
                if extras[1]:
                    words.pulse(other, 0, int(generator.integers(100, 251)))
                words.pulse(channel, lane, fraction)
                words.pulse(other, partner_lane, partner_fraction)
                words.store(case, edge)
                expected = [(channel, lane, fraction), (channel, lane, fraction), None, (channel, lane, fraction),
                            (other, lane, partner_fraction), (min(channel, other), lane, fraction)][variant]
                outcomes.append((edge, expected))
                edge += 1
    return edge, outcomes


def history_ties(window):
    ties = []
    for back in range(1, 4):
        for partner_lane in range(16):
            lane = partner_lane + window - 16 * back
            if 0 <= lane <= 13:
                ties.append((back, partner_lane, lane))
    return ties


# A crossing of each channel and slope a few slots before a crossing of another channel, at exactly the
# window and one 1/256 sample beyond it, and one slot back when the window spans more than a slot.
def coincidence_history(case, edge, slope, window):
    outcomes = []
    ties = history_ties(window)
    gap = window // 16 + 3
    count = 0
    for partner in range(4):
        for back in sorted({tie[0] for tie in ties}):
            options = [tie for tie in ties if tie[0] == back]
            for inside in (True, False):
                _, partner_lane, lane = options[count % len(options)]
                channel = (partner + 1 + count % 3) % 4
                fraction = HISTORY_FRACTIONS[count % len(HISTORY_FRACTIONS)]
                count += 1
                words = SlotWords([slope] * 4)
                words.pulse(partner, partner_lane, fraction)
                words.store(case, edge)
                words = SlotWords([slope] * 4)
                words.pulse(channel, lane, fraction if inside else fraction + 1)
                words.store(case, edge + back)
                outcomes.append((edge, None))
                outcomes.append((edge + back, (channel, lane, fraction) if inside else None))
                edge += back + gap
        if window > 16:
            channel = (partner + 2) % 4
            words = SlotWords([slope] * 4)
            words.pulse(partner, 0, 100)
            words.store(case, edge)
            words = SlotWords([slope] * 4)
            words.pulse(channel, 13, 255)
            words.store(case, edge + 1)
            outcomes.append((edge + 1, (channel, 13, 255) if window >= 32 else None))
            edge += 1 + gap
    return edge, outcomes


# Sequence A crossings in earlier slots than B, with SEQ_WINDOW 20: ties at the window, a B pair
# with A beyond the window, the second B of a pair taken when holdoff blocks the first, and re-arm
# through an A in the slot of the last event.
class SequenceWords:
    def __init__(self, case, a_channel, a_slope, b_channel, b_slope):
        self.case = case
        self.a = (a_channel, a_slope)
        self.b = (b_channel, b_slope)
        self.slots = {}
        self.outcomes = []

    def crossing(self, kind, edge, lane, fraction):
        channel, slope = self.a if kind == "a" else self.b
        if edge not in self.slots:
            slopes = [RISING] * 4
            slopes[self.a[0]] = self.a[1]
            slopes[self.b[0]] = self.b[1]
            self.slots[edge] = SlotWords(slopes)
        self.slots[edge].pulse(channel, lane, fraction)

    def expect(self, edge, lane=None, fraction=None):
        self.outcomes.append((edge, None if lane is None else (self.b[0], lane, fraction)))

    def store(self):
        for edge, words in self.slots.items():
            words.store(self.case, edge)


def qualify():
    case = Case("qualify", 20000)
    changes = {channel: [] for channel in range(4)}

    def pulse(channel, sample, width):
        changes[channel].append((sample // LANES, sample % LANES, HIGH))
        changes[channel].append(((sample + width) // LANES, (sample + width) % LANES, LOW))

    # MIN_COUNT beyond any count keeps the default band on every channel
    case.write(300, SPINE, CTRL, spine_control(rise=0, fall=1, source=0x4))
    for channel, issue in enumerate((600, 900, 1200, 2250)):
        case.write(issue, node(channel), MIN_COUNT, 0xFFFF)
    for channel, period in enumerate((40, 52, 70, 90)):
        for sample in range(750 * LANES + 7 * channel, 1400 * LANES, period * 8):
            pulse(channel, sample, period * 4)

    case.write(1550, SPINE, CTRL, spine_control(rise=1, coinc=1, source=0x1, coinc_mask=0xA))
    case.write(1900, SPINE, COINC_WINDOW, 4)
    partners = [(1, -4), (1, -5), (1, 0), (1, 1), (1, -2), (3, -3), (2, -1), (3, -6), (1, -4), (3, 0)]
    for index, (partner, offset) in enumerate(partners):
        base = (2400 + 60 * index) * LANES + 8 + index % 5
        pulse(0, base, 100)
        pulse(partner, base + offset, 100)
    base = (2400 + 60 * len(partners)) * LANES + 8
    pulse(0, base, 100)
    for lane in (1, 3):
        pulse(1, base - 8 + lane, 1)
    pulse(1, base, 100)
    falling_partner = (2400 + 60 * (len(partners) + 1)) * LANES + 8
    pulse(0, falling_partner, 100)
    pulse(1, falling_partner - 10, 8)

    case.write(3450, node(1), CTRL, 0)
    for index in range(4):
        base = (3900 + 60 * index) * LANES + 4 + 3 * index
        pulse(0, base, 100)
        pulse(1, base - index, 100)
    case.write(4300, node(1), CTRL, 1)

    case.write(4650, SPINE, CTRL, spine_control(rise=0, sequence=1, source=0x0))
    case.write(5000, SPINE, SEQ, 2 | 0 << 2 | 3 << 4 | 1 << 6)
    case.write(5350, SPINE, SEQ_WINDOW, 64)

    def b_pulse(sample):
        changes[3].append(((sample - 8) // LANES, (sample - 8) % LANES, HIGH))
        changes[3].append((sample // LANES, sample % LANES, LOW))

    tests = [[(0, "a"), (10, "b")], [(0, "a"), (64, "b")], [(0, "a"), (65, "b")],
             [(0, "a"), (10, "b"), (30, "b")], [(0, "a"), (0, "b")], [(0, "a"), (1, "b")],
             [(0, "b")], [(0, "a"), (20, "a"), (50, "b")], [(0, "a"), (70, "a"), (100, "b"), (110, "b")]]
    for index, test in enumerate(tests):
        base = (5850 + 90 * index) * LANES + 60 + 5 * index
        for offset, kind in test:
            if kind == "a":
                pulse(2, base + offset, 4)
            else:
                b_pulse(base + offset)
    first_part = 7400
    for channel in range(4):
        words = steps(first_part, LOW, changes[channel])
        case.words(channel, RELEASE, words[RELEASE:])
    case.read(7000, SPINE, EVENTS)

    generator = numpy.random.default_rng(12)
    outcomes = []
    frames = [7000]                     # the EVENTS read above

    def frame(edge, node_index, address, value=None):
        issue = max(edge, frames[-1] + 300)
        frames.append(issue)
        if value is None:
            case.read(issue, node_index, address)
        else:
            case.write(issue, node_index, address, value)
        return issue

    # A setting lands at most 400 edges after its frame, so traffic waits 450
    def setting(edge, *writes):
        for address, value in writes:
            edge = frame(edge, SPINE, address, value)
        return edge + 450

    def rest(edge, levels, lane):
        for channel, level in enumerate(levels):
            before = case.stimulus.data[channel, edge - 1, -1]
            case.words(channel, edge, [[before] * lane + [level] * (LANES - lane)])
            case.hold(channel, edge + 1, case.stimulus.edges, level)
        return edge + 40

    def coincidence(rise):
        return spine_control(rise=rise, fall=1 - rise, coinc=1, source=0xF, coinc_mask=0xF)

    # COINCIDENCE PAIRS AND ONE SLOT OF HISTORY, RISING THEN FALLING
    for channel in range(4):
        case.hold(channel, first_part, case.stimulus.edges, LOW)
    edge = setting(first_part, (CTRL, coincidence(1)), (COINC_WINDOW, PAIR_WINDOW))
    frame(edge, SPINE, COINC_WINDOW)
    edge, found = coincidence_pairs(case, edge, RISING, generator)
    outcomes += found
    edge, found = coincidence_history(case, edge + 2, RISING, PAIR_WINDOW)
    outcomes += found
    outcomes.append((edge, (0, 5, interpolate(RISING, DEFAULT_UPPER, LOW, HIGH))))
    edge = setting(rest(edge, [HIGH] * 4, 5), (CTRL, coincidence(0)))
    frame(edge, SPINE, CTRL)
    edge, found = coincidence_pairs(case, edge, FALLING, generator)
    outcomes += found
    edge, found = coincidence_history(case, edge + 2, FALLING, PAIR_WINDOW)
    outcomes += found

    # HISTORY OF 37 SAMPLES, FALLING THEN RISING
    # SEQ and SEQ_WINDOW are set here for the sequence phase, which they do not touch before.
    edge = setting(edge + 40, (COINC_WINDOW, 37))
    frame(edge, SPINE, SEQ_WINDOW, 20)
    frame(edge, SPINE, SEQ, 3 | 0 << 2 | 2 << 4 | 1 << 6)
    edge, found = coincidence_history(case, edge, FALLING, 37)
    outcomes += found
    outcomes.append((edge, (0, 7, interpolate(FALLING, DEFAULT_LOWER, HIGH, LOW))))
    edge = setting(rest(edge, [LOW] * 4, 7), (CTRL, coincidence(1)))
    frame(edge, SPINE, COINC_WINDOW)
    edge, found = coincidence_history(case, edge, RISING, 37)
    outcomes += found

    # SEQUENCE A OF AN EARLIER SLOT: A ch3 rising, B ch2 falling, no holdoff
    edge = setting(rest(edge, [HIGH, LOW, HIGH, LOW], 6), (CTRL, spine_control(rise=0, sequence=1, source=0x0)))
    frame(edge, SPINE, HOLDOFF_LO, 30)
    words = SequenceWords(case, 3, RISING, 2, FALLING)
    fractions = iter(HISTORY_FRACTIONS * 3)
    for inside in (True, False):
        fraction = next(fractions)
        words.crossing("a", edge, 6, fraction)
        words.crossing("b", edge + 1, 10, fraction if inside else fraction + 1)
        words.expect(edge + 1, *((10, fraction) if inside else ()))
        edge += 5
    words.crossing("a", edge, 4, 120)
    words.crossing("b", edge + 2, 3, 130)
    words.crossing("b", edge + 2, 11, 140)
    words.expect(edge + 2)
    edge += 6
    words.crossing("a", edge, 8, 120)
    words.crossing("b", edge + 1, 2, 130)
    words.crossing("b", edge + 1, 9, 140)
    words.expect(edge + 1, 2, 130)
    edge += 5
    # re-armed by an A after the event in its own slot, then not re-armed by one before it
    words.crossing("a", edge, 8, 200)
    words.crossing("b", edge + 1, 2, 180)
    words.crossing("a", edge + 1, 6, 190)
    words.crossing("b", edge + 2, 1, 170)
    words.expect(edge + 1, 2, 180)
    words.expect(edge + 2, 1, 170)
    edge += 6
    words.crossing("a", edge, 8, 200)
    words.crossing("a", edge + 1, 1, 190)
    words.crossing("b", edge + 1, 2, 180)
    words.crossing("b", edge + 2, 1, 170)
    words.expect(edge + 1, 2, 180)
    words.expect(edge + 2)
    edge += 6
    # an A at the same time as B does not arm it
    words.crossing("a", edge, 5, 150)
    words.crossing("b", edge, 5, 150)
    words.expect(edge)
    edge += 4
    words.store()
    outcomes += words.outcomes

    # SEQUENCE A OF AN EARLIER SLOT: A ch0 falling, B ch1 rising, holdoff 30 samples
    edge = setting(rest(edge, [HIGH, LOW, LOW, LOW], 4), (SEQ, 0 | 1 << 2 | 1 << 4 | 0 << 6), (HOLDOFF_HI, 0))
    frame(edge, SPINE, HOLDOFF_LO)
    words = SequenceWords(case, 0, FALLING, 1, RISING)
    for back, a_lane, b_lane in [(1, 4, 8), (2, 13, 1)]:
        for inside in (True, False):
            fraction = next(fractions)
            words.crossing("a", edge, a_lane, fraction)
            words.crossing("b", edge + back, b_lane, fraction if inside else fraction + 1)
            words.expect(edge + back, *((b_lane, fraction) if inside else ()))
            edge += back + 4
    words.crossing("a", edge, 4, next(fractions))
    words.crossing("b", edge + 2, 2, 150)
    words.crossing("b", edge + 2, 9, 160)
    words.expect(edge + 2)
    edge += 6
    first, second = next(fractions), next(fractions)
    words.crossing("a", edge, 4, first)
    words.crossing("b", edge + 1, 8, first)
    words.expect(edge + 1, 8, first)
    words.crossing("a", edge + 2, 8, second)
    words.crossing("b", edge + 3, 2, 170)
    words.crossing("b", edge + 3, 12, second)
    words.expect(edge + 3, 12, second)
    edge += 8
    words.store()
    outcomes += words.outcomes
    frame(edge, SPINE, SEQ)
    case.trim(frames[-1] + 450)

    def check(case, result):
        channels = [word >> 60 & 3 for edge, word in result.events if edge < first_part]
        require(3 in channels and 0 in channels and 2 in channels, "qualify: phases without events")
        require_outcomes(result, outcomes, "qualify")
    case.checks.append(check)
    return case


def resets():
    case = Case("resets", 4500)
    rising = (5, 9, 2, 12)
    for channel in range(4):
        case.words(channel, 1500, [split_word(LOW, HIGH, rising[channel])] * (case.stimulus.edges - 1500))
    case.read(400, SPINE, CTRL)
    case.read(750, node(3), INIT_MID)

    def check(case, result):
        expected = [(edge, (edge - FIRST_CYCLE) << 12 | 5 << 8 | 136) for edge in range(1500, case.stimulus.edges)]
        require(result.events == expected, "resets: steady stream")
    case.checks.append(check)
    return case


# SINGLE-SHOT ARMING
# Played as a phase of the bench's resets run. The calibration write arms the spine in a stretch with a
# crossing in every slot, and the bench takes the landing of the spine's writes from the slot of its event,
# so that each write marked as landing exactly lands at the end of the cycle of the slot it names. The
# bench sends a frame within a ring cycle of its issue edge and a spine write lands 5 to 25 slots after that
# edge, so the other frames are run with landings from 10 edges before to 60 edges after their issue.
SINGLE = 1 << 12
ARM = 1 << 13
CALIBRATION_SPAN = range(-10, 81)
SHOT_VARIANTS = [Options(399, 60), Options(5, -10), Options(5, 60), Options(399, -10)]
SHOT_SPACING = 200
SHOT_READ_SPAN = 100


def single_shot():
    case = Case("single_shot", 30000)
    case.calibration_span = CALIBRATION_SPAN
    case.variants = SHOT_VARIANTS
    case.frame_spacing = SHOT_SPACING
    case.read_span = SHOT_READ_SPAN
    free = spine_control()
    sequence = spine_control(sequence=1)
    both = spine_control(rise=1, fall=1)
    rising = split_word(LOW, HIGH, 8)
    outcomes = []
    sources = []
    quiet = []
    cursor = {"edge": 0}
    for channel in range(4):
        case.hold(channel, RELEASE, case.stimulus.edges, LOW)

    def step(edge=None):
        cursor["edge"] = max(edge or 0, cursor["edge"] + SHOT_SPACING)
        return cursor["edge"]

    def write(address, value, kind=FRAME_AT_ISSUE):
        edge = step()
        case.write(edge, SPINE, address, value, kind=kind)
        return edge

    def read(address, kind=FRAME_AT_ISSUE, edge=None):
        case.read(step(edge), SPINE, address, kind=kind)

    def control(value):
        return write(CTRL, value)

    def crossings(start, count, channel=0, word=rising):
        case.words(channel, start, [word] * count)

    # The exact write starts EXACT_LEAD edges ahead of the slot it lands in
    def exact(value, offset=0, address=CTRL):
        landing = cursor["edge"] + SHOT_SPACING + EXACT_LEAD + offset
        case.write(landing, SPINE, address, value, kind=FRAME_LANDS)
        cursor["edge"] = landing - EXACT_LEAD
        return landing - offset

    def landed():
        return cursor["edge"] + SHOT_SPACING

    def settle(shot, span=100):
        quiet.append((shot, shot + span))
        cursor["edge"] = max(cursor["edge"], shot + 100)

    # CALIBRATION: ONE SHOT WITH A CROSSING IN EVERY SLOT, HOLDOFF 0
    control(SINGLE | free)
    read(CTRL)
    read(SPINE_STATUS)
    read(EVENTS)
    calibration = write(CTRL, ARM | SINGLE | free, kind=FRAME_CALIBRATE)
    first, last = calibration + CALIBRATION_SPAN[0] + 1, calibration + CALIBRATION_SPAN[-1] + 1
    crossings(calibration - 50, last + 150 - (calibration - 50))
    settle(last + 1, 150)
    read(EVENTS, edge=last + 100)

    # READ-MODIFY-WRITE AFTER THE SHOT
    read(CTRL)
    read(SPINE_STATUS)
    start = control(SINGLE | both)
    crossings(start - 100, 300)
    settle(start - 100, 400)
    read(EVENTS)

    # ARM WRITE LANDING IN THE SLOT OF THE SHOT
    control(ARM | SINGLE | free)
    read(SPINE_STATUS)
    read(CTRL)
    shot = exact(ARM | SINGLE | free)
    crossings(shot, 40)
    outcomes += [(shot - 1, False), (shot, True)]
    settle(shot + 1)
    read(SPINE_STATUS)

    # ARM WRITE LANDING IN THE SLOT AFTER THE SHOT
    control(ARM | SINGLE | free)
    shot = exact(ARM | SINGLE | free, 1)
    crossings(shot, 40)
    outcomes += [(shot - 1, False), (shot, True), (shot + 1, False), (shot + 2, True)]
    settle(shot + 3)
    read(SPINE_STATUS)
    read(EVENTS)

    # ARM WRITE LANDING IN THE SLOT OF A FREE-RUNNING EVENT
    control(free)
    shot = exact(ARM | SINGLE | free)
    crossings(shot, 40)
    outcomes += [(shot - 1, False), (shot, True), (shot + 1, True)]
    settle(shot + 2)
    read(SPINE_STATUS)

    # ARM WRITE LANDING IN THE SLOT AFTER A FREE-RUNNING EVENT
    control(free)
    shot = exact(ARM | SINGLE | free, 1)
    crossings(shot, 40)
    outcomes += [(shot - 1, False), (shot, True), (shot + 1, True), (shot + 2, True)]
    settle(shot + 3)
    read(SPINE_STATUS)

    # SINGLE CLEARED WHILE ARMED, ALSO WITH THE ARM BIT SET
    for clear in (free, ARM | free):
        control(ARM | SINGLE | free)
        read(SPINE_STATUS)
        control(clear)
        read(SPINE_STATUS)
        read(CTRL)
        start = landed()
        crossings(start, 10)
        outcomes += [(edge, True) for edge in range(start, start + 10)]
        cursor["edge"] = start + 10

    # ARM WRITE WHILE ARMED
    control(ARM | SINGLE | free)
    control(ARM | SINGLE | free)
    read(SPINE_STATUS)
    shot = landed()
    crossings(shot, 40)
    outcomes += [(shot - 1, False), (shot, True)]
    settle(shot + 1)

    # READ-MODIFY-WRITE WHILE ARMED
    control(ARM | SINGLE | free)
    control(SINGLE | both)
    read(SPINE_STATUS)
    read(CTRL)
    shot = landed()
    crossings(shot, 40)
    outcomes += [(shot - 1, False), (shot, True)]
    settle(shot + 1)
    read(SPINE_STATUS)

    # HOLDOFF OVER CLOSED SLOTS
    # 100 samples from a crossing at lane 8 end at lane 12 six slots later. A closed slot that took its
    # candidate as an event would move the bound and the shot after it.
    write(HOLDOFF_LO, 100)
    write(HOLDOFF_HI, 0)
    control(ARM | SINGLE | free)
    shot = exact(ARM | SINGLE | free, 1)
    crossings(shot, 450)
    outcomes += [(shot - 1, False), (shot, True)] + [(edge, False) for edge in range(shot + 1, shot + 7)]
    outcomes += [(shot + 7, True)]
    settle(shot + 8)
    late = exact(ARM | SINGLE | free)
    require(late + 1 < shot + 450, "single_shot: holdoff crossings too short")
    outcomes += [(late, False), (late + 1, True)]
    settle(late + 2)
    read(EVENTS)

    # HOLDOFF BELOW ONE SLOT
    write(HOLDOFF_LO, 8)
    write(HOLDOFF_HI, 0)
    control(ARM | SINGLE | free)
    shot = landed()
    crossings(shot, 200)
    outcomes += [(shot - 1, False), (shot, True)]
    settle(shot + 1)
    read(EVENTS)

    # SEQUENCE RE-ARM OVER A CLOSED SLOT
    # A is ch1 rising and B ch0 rising. The B of a closed slot leaves the A before it for the next shot.
    write(HOLDOFF_LO, 0)
    write(HOLDOFF_HI, 0)
    write(SEQ, 0x01)
    control(SINGLE | sequence)
    control(ARM | SINGLE | sequence)
    first_a = landed()
    cursor["edge"] = first_a + 10
    shot = exact(ARM | SINGLE | sequence)
    for start in (first_a, shot - 5):
        crossings(start, 1, channel=1, word=split_word(LOW, HIGH, 4))
        crossings(start + 1, 1, channel=1, word=split_word(HIGH, LOW, 8))
    for start in (first_a + 1, shot - 4, shot + 2):
        crossings(start, 1)
    outcomes += [(first_a + 1, True), (shot - 4, False), (shot + 2, True)]
    settle(shot + 3)
    read(EVENTS)
    control(SINGLE | free)

    # ONE CTRL WRITE, ONE FIRST SLOT
    # Channel 0 crosses at lane 5 and channel 1 at lane 9 in every slot from `lead` slots before the landing.
    # The slot after the landing is the first to see every field of the write: the arm write that names channel 1
    # gives the shot from channel 1 there, and the slots before it run free on channel 0.
    at_lane_5 = split_word(LOW, HIGH, 5)
    at_lane_9 = split_word(LOW, HIGH, 9)
    free_1 = spine_control(source=0x2)

    def both_channels(start, count):
        crossings(start, count, channel=0, word=at_lane_5)
        crossings(start, count, channel=1, word=at_lane_9)

    for lead in (-1, 0, 1, 2, 5):
        control(free)
        read(SPINE_STATUS)
        shot = exact(ARM | SINGLE | free_1)
        both_channels(shot - lead, lead + 40)
        sources.extend((edge, 0) for edge in range(shot - lead, shot + 1))
        sources.append((shot + 1, 1))
        outcomes += [(shot - lead - 1, False)]
        settle(shot + 2)
        read(SPINE_STATUS)

    # Disarmed on channel 0, then free-running on channel 1: no slot up to the landing sends, every one after it
    # sends channel 1's crossing.
    for lead in (0, 3):
        control(ARM | SINGLE | free)
        crossings(landed(), 1)
        outcomes += [(landed(), True)]
        settle(landed() + 1)
        shot = exact(free_1)
        both_channels(shot - lead, lead + 12)
        outcomes += [(edge, False) for edge in range(shot - lead, shot + 1)]
        sources.extend((edge, 1) for edge in range(shot + 1, shot + 12))
        cursor["edge"] = shot + 12

    # Free-running on channel 0, then single-shot on channel 1 without arming: every slot up to the landing sends
    # channel 0's crossing, none after it sends.
    control(free)
    shot = exact(SINGLE | free_1)
    both_channels(shot - 3, 20)
    sources.extend((edge, 0) for edge in range(shot - 3, shot + 1))
    settle(shot + 1)
    read(SPINE_STATUS)

    # A committed holdoff bounds the events from the first slot that sees its write. Free-running events at lane 5
    # in every slot; 40 samples from the event of the slot after the landing reach lane 13 two slots later, so
    # the next two slots send nothing.
    control(free)
    write(HOLDOFF_LO, 40)
    shot = exact(0, address=HOLDOFF_HI)
    crossings(shot - 4, 20, word=at_lane_5)
    outcomes += [(edge, True) for edge in range(shot - 4, shot + 2)]
    outcomes += [(shot + 2, False), (shot + 3, False), (shot + 4, True), (shot + 5, False), (shot + 6, False)]
    cursor["edge"] = shot + 20
    write(HOLDOFF_LO, 0)
    write(HOLDOFF_HI, 0)
    control(SINGLE | free)

    # RING RESET ALONE WHILE ARMED
    control(ARM | SINGLE | free)
    ring_reset = cursor["edge"] + SHOT_SPACING
    case.stimulus.ring_rst_n[ring_reset:ring_reset + 40] = 0
    read(SPINE_STATUS, kind=FRAME_AFTER_RESET, edge=ring_reset + 40)
    shot = landed()
    crossings(shot, 40)
    outcomes += [(shot - 1, False), (shot, True)]
    settle(shot + 1)

    # CORE RESET WHILE ARMED
    control(ARM | SINGLE | free)
    read(SPINE_STATUS)
    core_reset = cursor["edge"] + SHOT_SPACING
    case.core_reset(core_reset, 80)
    read(SPINE_STATUS, kind=FRAME_AFTER_RESET, edge=core_reset + 82)
    read(CTRL)
    start = landed()
    crossings(start, 10)
    outcomes += [(edge, True) for edge in range(start, start + 10)]
    cursor["edge"] = start + 10
    read(EVENTS)
    case.trim(cursor["edge"] + SHOT_SPACING)

    def check(case, result):
        fired = {edge for edge, _ in result.events}
        for edge, expected in outcomes:
            outcome = "gives no" if expected else "gives an"
            require((edge in fired) == expected, f"single_shot: slot at {edge} {outcome} event")
        channel_of = {edge: word >> 60 & 3 for edge, word in result.events}
        for edge, channel in sources:
            require(channel_of.get(edge) == channel,
                    f"single_shot: slot at {edge} gives channel {channel_of.get(edge)}, expected {channel}")
        for start, stop in quiet:
            found = sorted(edge for edge in fired if start <= edge < stop)
            require(not found, f"single_shot: events at {found[:4]} after a shot")
        require(result.releases == [RELEASE, core_reset + 80], f"single_shot: releases {result.releases}")
        shots = sorted(edge for edge, _ in case.calibration_events)
        require(shots == list(range(first, last + 1)), "single_shot: a calibration landing without its event")
    case.checks.append(check)
    return case


# CHANNEL CASES
# Run by the channel testbench alone, on channel 0. credits.hex is the testbench's credit plan: from each
# listed edge on, whether it withholds rec_credit and how many edges after a record it returns the
# credit. dropped.hex lists the words whose records the queue drops when full or loses in a core reset.
# No record word comes within QUIET edges before a hold starts or ends or a core reset, so the drops follow
# from the 8 credits and the 64 entries alone, whatever the pipeline's timing. A pause is a hold inside a
# burst too short to fill the queue, and drops nothing.
QUEUE_DEPTH = 64
CREDITS = 8
SPINE_CREDIT_DELAY = 4        # the spine's rec_credit reaches the channel 4 edges after the record
QUIET = 80
READ_SPAN = 400


class ChannelCase(Case):
    def __init__(self, name, edges, channel=0):
        super().__init__(name, edges)
        self.channel = channel
        self.plan = [(0, 0, SPINE_CREDIT_DELAY)]
        self.pauses = []
        self.dropped = []
        self.overflow_changes = []

    def credits(self, edge, hold, delay=SPINE_CREDIT_DELAY):
        self.plan.append((edge, int(hold), delay))

    def pause(self, start, stop):
        self.pauses.append((start, stop))

    def delay_between(self, start, stop):
        in_force = [delay for edge, _, delay in self.plan if edge <= start][-1:]
        return max(in_force + [delay for edge, _, delay in self.plan if start < edge < stop])

    def build(self):
        self.plan.sort()
        checks, self.checks = self.checks, []
        result = super().build()
        self.plan_queue(result)
        self.mark_status_reads()
        self.checks = checks
        for check in checks:
            check(self, result)
        return result

    def plan_queue(self, result):
        records = [edge for edge, _ in channel_records(result, self.channel)]
        stimulus = self.stimulus
        resets = [edge for edge in range(3, self.end) if stimulus.in_reset(edge) and not stimulus.in_reset(edge - 1)]
        events = [(edge, 0, "plan", hold) for edge, hold, _ in self.plan[1:]]
        events += [(edge, 0, "reset", None) for edge in resets] + [(edge, 1, "record", None) for edge in records]
        events.sort(key=lambda event: event[:2])
        hold = False
        spent = 0
        kept = []
        overflow = False
        settled = 0
        released = None
        burst = []

        def close(burst):
            if not burst:
                return 0
            loop = self.delay_between(burst[0], burst[-1] + 1) + 2
            paused = sum(stop - start for start, stop in self.pauses if burst[0] - QUIET < stop and start <= burst[-1])
            require(len(burst) <= CREDITS + QUEUE_DEPTH or (loop <= CREDITS + 1 and not paused),
                    f"{self.name}: the burst at {burst[0]} can overflow the queue")
            backlog = max(0, len(burst) * loop // CREDITS - (burst[-1] - burst[0]))
            return burst[-1] + paused + backlog + loop + QUIET

        for start, stop in self.pauses:
            inside = [record for record in records if start - QUIET <= record < stop + QUIET]
            require(inside and not [edge for edge, _, _ in self.plan if start - QUIET <= edge <= stop + QUIET],
                    f"{self.name}: pause at {start} outside a burst or near a hold")
        for edge, _, kind, value in events:
            near = [record for record in records if edge - QUIET <= record < edge]
            if kind == "reset" or (kind == "plan" and value != hold):
                require(not near, f"{self.name}: record words at {near} too near the {kind} at {edge}")
            if kind == "plan" and value and not hold:
                settled = max(settled, close(burst))
                burst = []
                require(edge >= settled, f"{self.name}: hold at {edge} before the queue has drained ({settled})")
                hold, spent, kept = True, 0, []
            elif kind == "plan" and not value and hold:
                hold, released = False, edge
                loop = self.delay_between(edge, edge + 1) + 2
                settled = edge + len(kept) * max(loop, CREDITS) // CREDITS + loop + QUIET
                kept = []
            elif kind == "reset":
                settled = max(settled, close(burst))
                burst = []
                require(hold or edge >= settled, f"{self.name}: core reset at {edge} before the queue has drained")
                self.dropped += kept
                kept, spent, settled = [], 0, edge
                if overflow:
                    self.overflow_changes.append((edge, 0))
                    overflow = False
            elif kind == "record" and hold:
                if spent < CREDITS:
                    spent += 1
                elif len(kept) < QUEUE_DEPTH:
                    kept.append(edge)
                else:
                    self.dropped.append(edge)
                    if not overflow:
                        self.overflow_changes.append((edge, 1))
                        overflow = True
            elif kind == "record":
                if burst and edge - burst[-1] >= QUIET:
                    settled = max(settled, close(burst))
                    burst = []
                # Records held until a release drain one a cycle when the credit loop is at most 8 cycles,
                # and a burst that follows the release at once never catches them up
                if not burst and edge < settled:
                    require(released is not None and self.delay_between(released, edge + QUIET) < CREDITS,
                            f"{self.name}: burst at {edge} before the queue has drained ({settled})")
                burst.append(edge)
        close(burst)
        require(not hold or not kept, f"{self.name}: records still held at the end")
        self.dropped.sort()

    # STATUS reads of the channel carry queue_overflow, sticky until a core reset
    def mark_status_reads(self):
        for frame in self.frames:
            if frame.write or frame.node != node(self.channel) or frame.address != STATUS:
                continue
            if frame.expect_status != STATUS_DONE:
                continue
            near = [edge for edge, _ in self.overflow_changes
                    if frame.issue - QUIET <= edge <= frame.issue + READ_SPAN + QUIET]
            require(not near, f"{self.name}: STATUS read at {frame.issue} too near a queue_overflow change at {near}")
            state = [value for edge, value in self.overflow_changes if edge < frame.issue]
            if state and state[-1]:
                frame.expect_data |= 0x0004 & frame.mask

    def store(self, root):
        super().store(root)
        plan = list(self.plan)
        for start, stop in self.pauses:
            delay = self.delay_between(start, start + 1)
            plan += [(start, 1, delay), (stop, 0, delay)]
        lines = [f"{edge:08x}{hold:02x}{delay:02x}" for edge, hold, delay in sorted(plan)]
        folder = pathlib.Path(root) / self.name
        write_lines(folder / "credits.hex", [GENERATED] + lines)
        write_lines(folder / "dropped.hex", [GENERATED] + [f"{edge:08x}" for edge in self.dropped])


# Words that start and end below the band, with one to three pulses above it: one record each
def pulse_words(generator, count):
    words = []
    for _ in range(count):
        pulses = int(generator.choice([1, 1, 2, 2, 3]))
        bounds = sorted(generator.choice(range(1, LANES), 2 * pulses, replace=False).tolist())
        word = [0] * LANES
        for start, stop in zip([0] + bounds[1::2], bounds[0::2] + [LANES]):
            word[start:stop] = [int(generator.integers(100, 1900))] * (stop - start)
        for start, stop in zip(bounds[0::2], bounds[1::2]):
            word[start:stop] = [int(generator.integers(2200, 3900))] * (stop - start)
        words.append(word)
    return words


def record_queue():
    case = ChannelCase("record_queue", 4600)
    channel = case.channel
    generator = numpy.random.default_rng(21)
    case.write(300, node(channel), MIN_COUNT, 0xFFFF)
    case.hold(channel, RELEASE, case.stimulus.edges, LOW)
    case.words(channel, 500, pulse_words(generator, 100))
    # 8 records leave on the credits held, 64 fill the queue, the next 6 are dropped
    case.credits(700, hold=True)
    case.words(channel, 800, pulse_words(generator, CREDITS + QUEUE_DEPTH))
    case.read(1000, node(channel), STATUS)
    case.words(channel, 1600, pulse_words(generator, 6))
    case.read(1800, node(channel), STATUS)
    # Records follow the release while the queue drains, so pushes and pops meet
    case.credits(2300, hold=False)
    case.words(channel, 2320, pulse_words(generator, 200))
    case.read(2700, node(channel), STATUS)
    # Full again, then a core reset empties the queue and clears the flag
    case.credits(3100, hold=True)
    case.words(channel, 3200, pulse_words(generator, CREDITS + QUEUE_DEPTH))
    case.words(channel, 3300, pulse_words(generator, 3))
    case.core_reset(3500, 100)
    case.credits(3550, hold=False)
    case.words(channel, 3800, pulse_words(generator, 100))
    case.read(4250, node(channel), STATUS)

    def check(case, result):
        records = [edge for edge, _ in channel_records(result, channel)]
        require(len(records) == 100 + 72 + 6 + 200 + 72 + 3 + 100, f"record_queue: {len(records)} records")
        require(len(case.dropped) == 6 + QUEUE_DEPTH + 3, f"record_queue: {len(case.dropped)} records dropped or lost")
        require([value for _, value in case.overflow_changes] == [1, 0], "record_queue: overflow changes")
    case.checks.append(check)
    return case


# Two levels that the histogram sees as two narrow modes, so an odd FLOOR sets the band's half width.
# Every word starts at the other level from the last word's end, so each gives a record.
def level_words(generator, count, level):
    words = []
    for _ in range(count):
        word = []
        while len(word) < LANES:
            level = HIGH if level == LOW else LOW
            word += [level] * int(generator.integers(1, 7))
        words.append(word[:LANES])
        level = word[LANES - 1]
    return words, level


def credit_return():
    case = ChannelCase("credit_return", 12000)
    channel = case.channel
    generator = numpy.random.default_rng(22)
    floor = 0x25
    case.write(300, node(channel), WINDOW_LO, 0x400)
    case.write(650, node(channel), WINDOW_HI, 0x00)
    case.write(1000, node(channel), FLOOR, floor)
    edge = 1200
    level = LOW
    case.hold(channel, RELEASE, edge, level)
    for delay in (1, 2, 3, 4, 5, 6, 7, 8, 9, 11, 14, 20, 33):
        case.credits(edge, hold=False, delay=delay)
        start = edge + 2 * QUIET
        case.hold(channel, edge, start, level)
        words, level = level_words(generator, 60, level)
        stop = case.words(channel, start, words)
        if 2 <= delay <= 8:
            case.pause(start + 20, start + 40)
        # The queue is empty and all 8 credits are back: 8 records leave, the ninth waits for a credit
        quiet = stop + 60 * (delay + 2) // CREDITS + delay + 2 + 2 * QUIET
        case.credits(quiet, hold=True, delay=delay)
        case.hold(channel, stop, quiet + QUIET, level)
        words, level = level_words(generator, 9, level)
        probe = case.words(channel, quiet + QUIET, words)
        edge = probe + QUIET
        case.hold(channel, probe, edge, level)
    case.credits(edge, hold=False)
    case.hold(channel, edge, case.stimulus.edges, level)
    for issue, address in [(edge + 300, UPPER), (edge + 650, LOWER), (edge + 1000, TOP), (edge + 1350, BASE)]:
        case.read(issue, node(channel), address)
    case.trim(edge + 1800)

    def check(case, result):
        log = result.channels[channel]
        loads = [band for load_edge, _, _, band in log.band_loads if load_edge < edge + 300 - READ_SPAN]
        require(loads[-1] == (2000 + floor, 2000 - floor), f"credit_return: band {loads[-1]}")
        require(not case.dropped, "credit_return: records dropped")
    case.checks.append(check)
    return case


CASES = [workload, latency, holdoff, bank_boundary, band_load, lane_lock, core_reset, glitch_triangle,
         window_change, timebase, qualify, resets, record_queue, credit_return, single_shot]


def main(names):
    failed = 0
    for make in CASES:
        if names and make.__name__ not in names:
            continue
        try:
            case = make()
            case.build()
        except CaseError as error:
            print(f"FAIL {make.__name__}: {error}")
            failed += 1
            continue
        case.store(ROOT)
        print(f"{case.name:16s} edges {case.end:6d}  stim {case.stimulus.edges:6d}  frames {len(case.frames):3d}  "
              f"events {len(case.result.events):5d}  records {len(case.result.records):6d}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
