import pathlib
import sys

import numpy

from trig_model import LFSR_SEQUENCE, update_lane

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
FIRST_CYCLE = 118


def hex_lines(case, name):
    lines = (CASES / case / name).read_text().split("\n")
    return [line for line in lines if line and not line.startswith("//")]


def events(case):
    return [int(line, 16) for line in hex_lines(case, "events.hex")]


def event_edges(case):
    return [int(line, 16) for line in hex_lines(case, "edges.hex")]


def records(case, channel):
    found = {}
    for line in hex_lines(case, "records.hex"):
        if int(line[8:16], 16) == channel:
            found[int(line[:8], 16)] = int(line[16:], 16)
    return found


def ring(case):
    frames = []
    for line in hex_lines(case, "ring.hex"):
        value = int(line, 16)
        frames.append((value >> 80, value >> 64 & 0xFFFF, value >> 16 & 0xFFFF))
    return frames


def stimulus(case, channel):
    lines = hex_lines(case, "stim.hex")
    valid = numpy.zeros(len(lines), dtype=bool)
    samples = numpy.zeros((len(lines), 16), dtype=numpy.int64)
    for edge, line in enumerate(lines):
        word = int(line, 16) >> (196 * channel)
        valid[edge] = word >> 192 & 1
        for lane in range(16):
            samples[edge, lane] = word >> (12 * lane) & 0xFFF
    return valid, samples


def event(cycle, lane, fraction, channel=0, slope=0, sequence=0):
    return cycle << 12 | lane << 8 | fraction | channel << 60 | slope << 62 | sequence << 63


def record(cycle, rising, falling):
    value = (cycle & 0xFFF) << 52
    slots = rising[:2] + [None] * (2 - len(rising[:2])) + falling[:2]
    for slot, entry in enumerate(slots):
        if entry is not None:
            lane, fraction = entry
            value |= (1 << 12 | lane << 8 | fraction) << (13 * slot)
    return value


# CHECKS

def check_lane_rotation():
    by_hand = [0b0001, 0b0010, 0b0100, 0b1001, 0b0011, 0b0110, 0b1101, 0b1010, 0b0101, 0b1011, 0b0111,
               0b1111, 0b1110, 0b1100, 0b1000]
    lanes = {0: 1, 15: 0, 16: 2, 47: 3, 63: 8, 240: 1}
    return LFSR_SEQUENCE == by_hand and all(update_lane(n) == lane for n, lane in lanes.items())


def check_latency():
    expected = []
    high = [False] * 4
    for index in range(48):
        channel = index % 4
        edge = 800 + 120 * index
        lane = (5 * index + index // 16) % 16
        high[channel] = not high[channel]
        if high[channel]:
            expected.append(event(edge - FIRST_CYCLE, lane, 136, channel, 0))
        else:
            expected.append(event(edge - FIRST_CYCLE, lane, 123, channel, 1))
    return events("latency") == expected


def workload_records(channel):
    valid, samples = stimulus("workload", channel)
    edges = numpy.nonzero(valid)[0]
    flat = samples[edges].reshape(-1)
    flags = numpy.where(flat > 2064, 1, numpy.where(flat < 2032, -1, 0))
    index = numpy.where(flags != 0, numpy.arange(len(flat)), -1)
    last = numpy.maximum.accumulate(index)
    before = numpy.concatenate(([-1], last[:-1]))
    state = numpy.where(before >= 0, flags[numpy.maximum(before, 0)], 0)
    rising = (flags == 1) & (state == -1)
    falling = (flags == -1) & (state == 1)
    found = {}
    for position in numpy.nonzero(rising | falling)[0]:
        edge = int(edges[position // 16])
        if edge < FIRST_CYCLE:
            continue
        lane = int(position % 16)
        previous = int(flat[position - 1])
        sample = int(flat[position])
        if rising[position]:
            fraction = 256 * (2064 - previous) // (sample - previous)
            found.setdefault(edge, ([], []))[0].append((lane, fraction))
        else:
            fraction = 256 * (previous - 2032) // (previous - sample)
            found.setdefault(edge, ([], []))[1].append((lane, fraction))
    return {edge: record(edge - FIRST_CYCLE, up, down) for edge, (up, down) in found.items()}


def check_workload_records():
    return all(records("workload", channel) == workload_records(channel) for channel in range(4))


def check_workload_events():
    crossings = {}
    for channel in range(4):
        for edge, value in records("workload", channel).items():
            for slot in range(4):
                field = value >> (13 * slot) & 0x1FFF
                if field >> 12:
                    entry = (field >> 8 & 15, field & 255, channel, slot // 2)
                    crossings.setdefault(edge, []).append(entry)
    expected = []
    for edge in sorted(crossings):
        lane, fraction, channel, slope = min(crossings[edge])
        expected.append(event(edge - FIRST_CYCLE, lane, fraction, channel, slope))
    return events("workload") == expected and event_edges("workload") == sorted(crossings)


def check_bank_boundary_band():
    top, base = 16 * 192 + 8, 16 * 150 + 8
    mid = (top + base) // 2
    half = max(16, min(8 * (1 + 2), (top - base) // 4))
    narrow = (16 * 192 + 8 + 16 * 64 + 8) // 2
    reads = {issue: data for issue, _, data in ring("bank_boundary")}
    return (reads[9550], reads[10300], reads[11550]) == (mid + half, mid - half, narrow + 16) == (2768, 2720, 2072)


def check_band_load_records():
    found = records("band_load", 2)
    before = record(0, [(1, 256 * 34 // 40), (5, 256 * 34 // 40)], [(3, 256 * 28 // 40), (7, 256 * 28 // 40)])
    after = record(0, [(1, 256 * 70 // 80), (5, 256 * 70 // 80)], [(3, 256 * 70 // 74), (7, 256 * 70 // 74)])
    mask = (1 << 52) - 1
    good = all(found[edge] & mask == before for edge in range(5346, 5350))
    good &= all(found[edge] & mask == after for edge in range(5350, 5370))
    good &= (before >> 0 & 255, after >> 0 & 255) == (217, 224)
    good &= not [edge for edge in found if 6361 <= edge < 6414]
    return good


def check_holdoff_phase():
    times = [16 * edge + 1 + (edge * 7) % 15 for edge in range(2050, 2800)]
    expected = []
    bound = None
    for edge, time in zip(range(2050, 2800), times):
        if bound is None or time >= bound:
            expected.append(edge)
            bound = time + 54
    return [edge for edge in event_edges("holdoff") if 2050 <= edge < 2800] == expected


def check_qualify():
    coincident = [0, 2, 4, 5, 8, 9]
    expected = []
    for index in coincident:
        sample = (2400 + 60 * index) * 16 + 8 + index % 5
        expected.append(event(sample // 16 - FIRST_CYCLE, sample % 16, 136, 0, 0))
    sequence = {0: 10, 1: 64, 3: 10, 5: 1, 7: 50, 8: 100}
    for index, offset in sequence.items():
        sample = (5850 + 90 * index) * 16 + 60 + 5 * index + offset
        expected.append(event(sample // 16 - FIRST_CYCLE, sample % 16, 123, 3, 1, 1))
    found = [word for word in events("qualify") if word >> 60 & 3 != 2 and word >> 12 & 0xFFFFFF < 7400 - FIRST_CYCLE]
    return found == expected


# Rising pairs with a coincidence window of 3 samples, recomputed from the records: a crossing is a
# candidate when a rising crossing of another channel lies at most 768 before it in the same slot.
def check_coincidence_pairs():
    start, stop = 8150, 8438
    crossings = {}
    for channel in range(4):
        for edge, value in records("qualify", channel).items():
            if start <= edge < stop:
                for slot in (0, 1):
                    field = value >> (13 * slot) & 0x1FFF
                    if field >> 12:
                        crossings.setdefault(edge, []).append((field & 0xFFF, channel))
    found = {edge: word for edge, word in zip(event_edges("qualify"), events("qualify")) if start <= edge < stop}
    expected = {}
    for edge, slot in crossings.items():
        candidates = [(time, channel) for time, channel in slot
                      if any(other != channel and time - 768 <= before <= time for before, other in slot)]
        if candidates:
            time, channel = min(candidates)
            expected[edge] = event(edge - FIRST_CYCLE, time >> 8, time & 255, channel, 0)
    return found == expected and len(found) > 200


# In window 1 after the core reset of band_load, each channel's band is INIT_MID 2048 with its FLOOR. A
# probe crossing has fraction 0, and s[i-1] and s[i] one code apart across the threshold.
def check_threshold_probes():
    floors = (1549, 1664, 1173, 1505)
    start, stop = 14426, 18522
    good = True
    for channel, floor in enumerate(floors):
        upper, lower = 2048 + floor, 2048 - floor
        valid, samples = stimulus("band_load", channel)
        probes = 0
        for edge, word in zip(event_edges("band_load"), events("band_load")):
            if not start <= edge < stop or word >> 60 & 3 != channel or word & 255:
                continue
            lane = word >> 8 & 15
            before = samples[edge, lane - 1] if lane else samples[edge - 1, 15]
            if word >> 62 & 1:
                good &= (before, samples[edge, lane]) == (lower, lower - 1)
            else:
                good &= (before, samples[edge, lane]) == (upper, upper + 1)
            probes += 1
        good &= probes >= 32
    return good


def check_resets():
    expected = [event(edge - FIRST_CYCLE, 5, 136) for edge in range(1500, 4500)]
    return events("resets") == expected


CHECKS = [check_lane_rotation, check_latency, check_workload_records, check_workload_events, check_bank_boundary_band,
          check_band_load_records, check_holdoff_phase, check_qualify, check_coincidence_pairs, check_threshold_probes,
          check_resets]


def main():
    failed = 0
    for check in CHECKS:
        passed = check()
        failed += not passed
        print(f"{'ok  ' if passed else 'MISS'} {check.__name__}")
    print(f"spot: {len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
