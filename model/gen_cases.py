import pathlib
import sys

import numpy

from casework import RELEASE, Case, CaseError
from trig_model import (ABOVE, BELOW, LANES, RISING, SPINE, STATUS_IN_RESET, STATUS_NO_REGISTER, ModelError,
                        interpolate, update_lane)

ROOT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

LOW = 1000
HIGH = 3000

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
    settings = [(1250, 54), (2850, 1000), (4700, 16000), (5600, 100), (7050, 0x10000)]
    for issue, samples in settings:
        case.write(issue, SPINE, HOLDOFF_LO, samples & 0xFFFF)
        case.write(issue + 350, SPINE, HOLDOFF_HI, samples >> 16)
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
    case.write(300, SPINE, CTRL, spine_control(source=1 << channel))
    case.write(650, node(channel), WINDOW_LO, 0x400)
    case.write(1000, node(channel), WINDOW_HI, 0x00)
    boundaries = case.schedule()[channel].boundaries
    two_level = split_word(1032, 3080, 8)
    five_bin = [1032] * 3 + [2408] * 4 + [2424] * 2 + [3080] * 6 + [4008]
    case.hold(channel, RELEASE, boundaries[2], 1032)
    case.words(channel, boundaries[2], [two_level] * (boundaries[4] - boundaries[2]))
    case.words(channel, boundaries[4], [five_bin] * (case.stimulus.edges - boundaries[4]))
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
    case.checks.append(check)
    return case


def band_load():
    case = Case("band_load", 10000)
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
    case.words(channel, b[6], [upper_pair] * (case.stimulus.edges - b[6]))
    for issue, address in [(5400, UPPER), (5750, LOWER), (6450, UPPER), (6800, LOWER), (7450, UPPER),
                           (7800, LOWER), (8450, UPPER), (8900, TOP), (9500, UPPER)]:
        case.read(issue, node(channel), address)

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
    case.checks.append(check)
    return case


def lane_lock():
    case = Case("lane_lock", 9000)
    channel = 3
    case.write(300, SPINE, CTRL, spine_control(source=1 << channel))
    case.write(650, node(channel), WINDOW_LO, 0x400)
    case.write(1000, node(channel), WINDOW_HI, 0x00)
    start = FIRST_WINDOW + 16 * 36
    sample = numpy.arange(start * LANES, case.stimulus.edges * LANES)
    for index in range(4):
        phase = (15 * sample + 64 * index) % 256
        case.words(index, start, numpy.where(phase < 128, HIGH, LOW).reshape(-1, LANES))
    case.write(1350, node(0), INIT_MID, 8)
    case.read(5500, node(0), LOWER)
    case.read(6100, node(0), UPPER)
    for issue, address in [(4800, TOP), (5150, BASE), (5800, STATUS), (6450, UPPER), (6800, TOP),
                           (7450, BASE), (7800, LOWER), (8450, TOP), (8800, BASE)]:
        case.read(issue, node(channel), address)

    def check(case, result):
        log = result.channels[channel]
        for _, window, found, counts in log.searches:
            if window >= 0:
                require(found is not None and found[:2] == (187, 62), f"lane_lock: window {window} gives {found}")
                require(min(counts[62], counts[187]) >= sum(counts) // 4, "lane_lock: one mode starved")
        require(result.events[-1][0] > case.stimulus.edges - 40, "lane_lock: triggers stopped")
    case.checks.append(check)
    return case


def core_reset():
    case = Case("core_reset", 11800)
    channel = 0
    reset_start, reset_length = 5450, 300
    release = reset_start + reset_length
    case.write(300, node(channel), WINDOW_LO, 0x400)
    case.write(650, node(channel), WINDOW_HI, 0x00)
    sample = numpy.arange(case.stimulus.edges * LANES)
    before = numpy.where((sample + 5) % 64 < 32, 3400, 600).reshape(-1, LANES)
    after = numpy.where((sample + 9) % 64 < 32, 2808, 1496).reshape(-1, LANES)
    case.hold(channel, RELEASE, 200, 600)
    case.words(channel, 200, before[200:reset_start - 80])
    case.hold(channel, reset_start - 80, release + 60, 600)
    case.words(channel, release + 60, after[release + 60:])
    case.core_reset(reset_start, reset_length)
    case.read(4800, node(channel), TOP)
    case.write(reset_start + 100, node(channel), FLOOR, 0x40, expect_status=STATUS_IN_RESET)
    for issue, address in [(6300, STATUS), (6650, FLOOR), (7000, UPPER)]:
        case.read(issue, node(channel), address)
    case.write(7350, node(channel), WINDOW_LO, 0x400)
    case.write(7700, node(channel), WINDOW_HI, 0x00)
    for issue, address in [(10420, STATUS), (10770, TOP), (11120, UPPER), (11470, LOWER)]:
        case.read(issue, node(channel), address)

    def check(case, result):
        require(result.releases == [RELEASE, release], "core_reset: releases")
        log = result.channels[channel]
        loads = [(edge, new) for edge, _, _, new in log.band_loads if edge > release]
        require(loads[1][1] == (2064, 2032) and loads[2][1] == (2168, 2136), f"core_reset: bands {loads[:3]}")
    case.checks.append(check)
    return case


def glitch_triangle():
    case = Case("glitch_triangle", 11700)
    channel = 1
    case.write(300, SPINE, CTRL, spine_control(rise=1, fall=1, source=1 << channel))
    case.write(650, node(channel), WINDOW_LO, 0x800)
    case.write(1000, node(channel), WINDOW_HI, 0x00)
    case.write(1350, node(channel), INIT_MID, 4090)
    b = case.schedule()[channel].boundaries
    two_level = numpy.array([split_word(808, 1608, 8)] * (b[2] - RELEASE))
    for window in (0, 1):
        edge = b[window] + 1500
        lane = update_lane(edge - FIRST_WINDOW)
        two_level[edge - RELEASE, lane] = 4095
    case.words(channel, RELEASE, two_level)
    period = 1000
    sample = numpy.arange(b[2] * LANES, case.stimulus.edges * LANES) - b[2] * LANES
    position = (sample % period) / period
    triangle = 1024 + 2047 * numpy.where(position < 0.5, 2 * position, 2 - 2 * position)
    case.words(channel, b[2], numpy.round(triangle).astype(int).reshape(-1, LANES))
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
        late = [edge for edge, _ in result.events if edge >= b[4]]
        require(len(late) > 4, "glitch_triangle: triggers stopped after the triangle band")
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


def qualify():
    case = Case("qualify", 7400)
    changes = {channel: [] for channel in range(4)}

    def pulse(channel, sample, width):
        changes[channel].append((sample // LANES, sample % LANES, HIGH))
        changes[channel].append(((sample + width) // LANES, (sample + width) % LANES, LOW))

    case.write(300, SPINE, CTRL, spine_control(rise=0, fall=1, source=0x4))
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
    for channel in range(4):
        words = steps(case.stimulus.edges, LOW, changes[channel])
        case.words(channel, RELEASE, words[RELEASE:])
    case.read(7000, SPINE, EVENTS)

    def check(case, result):
        channels = [word >> 60 & 3 for _, word in result.events]
        require(3 in channels and 0 in channels and 2 in channels, "qualify: phases without events")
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


CASES = [workload, latency, holdoff, bank_boundary, band_load, lane_lock, core_reset, glitch_triangle,
         window_change, timebase, qualify, resets]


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
