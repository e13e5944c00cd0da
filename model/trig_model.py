import numpy

LANES = 16
CROSSINGS_PER_SLOPE = 2
CHANNELS = 4
FIRST_RUNNING_EDGE = 2
FIRST_WINDOW_EDGE = 130
AUTO_ALIGN_EDGE = 18
SYNC_TO_ALIGN = 2
MINIMUM_WINDOW = 1024
RISING = 0
FALLING = 1
ABOVE = 1
BELOW = -1
NEUTRAL = 0

SPINE = 0
CHANNEL_NODES = (1, 2, 3, 4)

STATUS_DONE = 1
STATUS_IN_RESET = 2
STATUS_NO_REGISTER = 3

FRAME_AT_ISSUE = 0
FRAME_LANDS = 1
FRAME_AFTER_RESET = 2
FRAME_CALIBRATE = 3


# LANE ROTATION

def lfsr_step(state):
    new_bit = ((state >> 3) ^ (state >> 2)) & 1
    return ((state << 1) | new_bit) & 0xF


LFSR_SEQUENCE = []
_state = 1
for _ in range(15):
    LFSR_SEQUENCE.append(_state)
    _state = lfsr_step(_state)


def update_lane(cycle_in_windows):
    offset = LFSR_SEQUENCE[(cycle_in_windows // LANES) % 15]
    return (cycle_in_windows + offset) % LANES


# SEARCH AND BAND

def search_histogram(counts, minimum):
    occupied = [b for b in range(256) if counts[b] >= minimum]
    if not occupied:
        return None
    low = occupied[0]
    high = occupied[-1]
    if low == high:
        return None
    middle = (low + high + 1) // 2
    base_bin = max(range(low, middle), key=lambda b: (counts[b], -b))
    top_bin = max(range(middle, high + 1), key=lambda b: (counts[b], -b))
    return top_bin, base_bin, mode_width(counts, top_bin), mode_width(counts, base_bin)


def mode_width(counts, mode):
    peak = counts[mode]
    left = mode
    while left > 0 and 2 * counts[left - 1] >= peak:
        left -= 1
    right = mode
    while right < 255 and 2 * counts[right + 1] >= peak:
        right += 1
    return right - left + 1


def saturated_band(mid, half):
    return min(mid + half, 4095), max(mid - half, 0)


def band_from_result(result, floor):
    top_bin, base_bin, top_width, base_width = result
    top = 16 * top_bin + 8
    base = 16 * base_bin + 8
    mid = (top + base) // 2
    width = 8 * (top_width + base_width)
    cap = (top - base) // 4
    half = max(floor, min(width, cap))
    return saturated_band(mid, half)


def interpolate(slope, threshold, previous, sample):
    if slope == RISING:
        numerator = threshold - previous
        denominator = sample - previous
    else:
        numerator = previous - threshold
        denominator = previous - sample
    if not 0 <= numerator < denominator:
        raise ModelError(f"divider operands {numerator}/{denominator}")
    return (256 * numerator) // denominator


class ModelError(Exception):
    pass


# STIMULUS

class Stimulus:
    def __init__(self, edges):
        self.edges = edges
        self.rst_n = numpy.ones(edges, dtype=numpy.uint8)
        self.ring_rst_n = numpy.ones(edges, dtype=numpy.uint8)
        self.sync = numpy.zeros(edges, dtype=numpy.uint8)
        self.valid = numpy.zeros((CHANNELS, edges), dtype=numpy.uint8)
        self.data = numpy.zeros((CHANNELS, edges, LANES), dtype=numpy.int32)

    def core_reset_at(self, edge):
        return edge < self.edges and self.rst_n[edge] == 0

    def in_reset(self, edge):
        if edge < 2:
            return True
        return self.core_reset_at(edge - 2)


# CHANNEL

class Channel:
    def __init__(self, index, options):
        self.index = index
        self.options = options
        self.log = ChannelLog()

    def reset(self):
        self.control = 1
        self.window_low_staged = 0x1000
        self.window_committed = 0x1000
        self.min_count = 0
        self.floor = 0x10
        self.init_mid = 0x800
        self.top = 0
        self.base = 0
        self.result_seen = 0
        self.last_no_result = 0
        self.band = saturated_band(self.init_mid, self.floor)
        self.band_fresh = False
        self.result_loaded = False
        self.pending_band = None
        self.carry = NEUTRAL
        self.previous = None
        self.release = None
        self.window = -1
        self.window_start = None
        self.window_lengths = {}
        self.next_boundary = None
        self.histograms = {}
        self.search_due = None
        self.search_window = None

    def start(self, release):
        self.release = release
        self.next_boundary = release + FIRST_WINDOW_EDGE

    def committed_length(self):
        return max(self.window_committed, MINIMUM_WINDOW)

    # REGISTERS

    def write(self, address, value):
        if address == 0x00:
            self.control = value & 1
        elif address == 0x01:
            self.window_low_staged = value & 0xFFFF
        elif address == 0x02:
            self.window_committed = ((value & 0xFF) << 16) | self.window_low_staged
        elif address == 0x03:
            self.min_count = value & 0xFFFF
        elif address == 0x04:
            self.floor = value & 0xFFF
        elif address == 0x05:
            self.init_mid = value & 0xFFF
        else:
            return STATUS_NO_REGISTER
        return STATUS_DONE

    def read(self, address):
        values = {
            0x00: self.control,
            0x01: self.window_committed & 0xFFFF,
            0x02: self.window_committed >> 16,
            0x03: self.min_count,
            0x04: self.floor,
            0x05: self.init_mid,
            0x08: self.top,
            0x09: self.base,
            0x0A: self.band[0],
            0x0B: self.band[1],
            0x0C: self.result_seen | (self.last_no_result << 1),
        }
        return values.get(address)

    # WINDOWS AND SEARCH

    def boundary(self, edge):
        self.window += 1
        length = self.committed_length()
        self.window_start = edge
        self.window_lengths[self.window] = length
        self.next_boundary = edge + length
        self.histograms[self.window] = [0] * 256
        self.histograms.pop(self.window - 3, None)
        old_band = self.band
        if self.pending_band is not None:
            if band_from_result(self.pending_result, self.floor) != self.pending_band:
                self.log.ambiguities.append(f"ch{self.index} load at {edge}: band depends on when FLOOR is read")
            self.band = self.pending_band
            self.pending_band = None
            self.result_loaded = True
        elif not self.result_loaded:
            self.band = saturated_band(self.init_mid, self.floor)
        self.band_fresh = True
        self.log.boundaries.append(edge)
        self.log.band_loads.append((edge, self.window, old_band, self.band))
        self.search_window = self.window - 1
        self.search_due = edge + self.options.search_delay

    def search(self, edge):
        counts = self.histograms.get(self.search_window, [0] * 256)
        minimum = self.min_count if self.min_count else self.committed_length() // 1024
        result = search_histogram(counts, minimum)
        if self.min_count == 0 and self.search_window >= 0:
            for length in (self.window_lengths[self.search_window], self.window_lengths[self.window]):
                if search_histogram(counts, length // 1024) != result:
                    self.log.ambiguities.append(f"ch{self.index} search at {edge}: result depends on the WINDOW read for MIN_COUNT 0")
        self.log.searches.append((edge, self.search_window, result, list(counts)))
        if result is None:
            self.last_no_result = 1
        else:
            self.last_no_result = 0
            self.result_seen = 1
            self.top = 16 * result[0] + 8
            self.base = 16 * result[1] + 8
            self.pending_band = band_from_result(result, self.floor)
            self.pending_result = result
        self.search_due = None

    # CROSSING PATH

    def word(self, edge, lanes, cycle):
        upper, lower = self.band
        if self.band_fresh:
            if self.previous is not None:
                old_carry = self.carry
                if self.previous > upper:
                    self.carry = ABOVE
                elif self.previous < lower:
                    self.carry = BELOW
                self.log.carry_updates.append((edge, self.previous, old_carry, self.carry, self.band))
            self.band_fresh = False
        state = self.carry
        previous = self.previous
        found = ([], [])
        for lane, sample in enumerate(lanes):
            if sample > upper:
                if state == BELOW:
                    found[RISING].append((lane, previous, sample))
                state = ABOVE
            elif sample < lower:
                if state == ABOVE:
                    found[FALLING].append((lane, previous, sample))
                state = BELOW
            previous = sample
        self.carry = state
        self.previous = lanes[-1]

        reported = []
        for slope, threshold in ((RISING, upper), (FALLING, lower)):
            for position, (lane, before, sample) in enumerate(found[slope]):
                fraction = interpolate(slope, threshold, before, sample)
                is_reported = position < CROSSINGS_PER_SLOPE
                self.log.crossings.append((edge, lane, slope, fraction, is_reported, before, sample, threshold))
                if is_reported:
                    reported.append((slope, lane, fraction))

        if not reported or cycle is None or not self.control:
            return []
        record = (cycle & 0xFFF) << 52
        slots = {RISING: 0, FALLING: 2}
        for slope, lane, fraction in reported:
            slot = slots[slope]
            slots[slope] += 1
            record |= ((1 << 12) | (lane << 8) | fraction) << (13 * slot)
        self.log.records.append((edge, self.index, record))
        return reported

    def histogram(self, edge, lanes):
        if self.window < 0:
            return
        cycle = edge - (self.release + FIRST_WINDOW_EDGE)
        lane = update_lane(cycle)
        self.histograms[self.window][lanes[lane] >> 4] += 1


class ChannelLog:
    def __init__(self):
        self.boundaries = []
        self.band_loads = []
        self.searches = []
        self.crossings = []
        self.carry_updates = []
        self.records = []
        self.ambiguities = []


# SPINE

class Spine:
    def __init__(self):
        self.events = []

    def reset(self):
        self.control = 0x0011
        self.holdoff_low_staged = 0
        self.holdoff = 0
        self.coinc_window = 0x10
        self.sequence = 0x10
        self.sequence_window = 0x100
        self.event_count = 0
        self.last_time = None
        self.bound = None
        self.command = None
        self.armed = False
        self.armed_before = False
        self.fired = False
        self.spent = False
        self.history = {(channel, slope): [] for channel in range(CHANNELS) for slope in (RISING, FALLING)}

    def write(self, address, value):
        if address == 0x00:
            self.control = value & 0x1FFF
            self.command = value
        elif address == 0x01:
            self.holdoff_low_staged = value & 0xFFFF
        elif address == 0x02:
            self.holdoff = ((value & 0xF) << 16) | self.holdoff_low_staged
        elif address == 0x03:
            self.coinc_window = value & 0x3FF
        elif address == 0x04:
            self.sequence = value & 0x77
        elif address == 0x05:
            self.sequence_window = value & 0xFFFF
        else:
            return STATUS_NO_REGISTER
        return STATUS_DONE

    def read(self, address):
        values = {
            0x00: self.control,
            0x01: self.holdoff & 0xFFFF,
            0x02: self.holdoff >> 16,
            0x03: self.coinc_window,
            0x04: self.sequence,
            0x05: self.sequence_window,
            0x08: int(self.armed) << 1,
            0x09: self.event_count & 0xFFFF,
        }
        return values.get(address)

    # SINGLE-SHOT ARMING
    # Called once a slot, after the writes that landed in the slot before, with the three flops that the event
    # stage reads for the slot: armed, armed for the slot before and the event flop. Every field of a write,
    # the arming bits and the holdoff too, first acts on the slot after its landing. An event spends the
    # arming only when it was sent while armed.
    def clock(self):
        command = self.command
        arm_write = command is not None and (command >> 12) & 3 == 3
        single_off = command is not None and not (command >> 12) & 1
        armed_before = self.armed
        self.armed = arm_write or (self.armed and not single_off and not self.spent)
        self.armed_before = armed_before
        self.spent = self.fired and self.armed_before
        self.fired = False
        self.command = None

    def slot_open(self):
        return not (self.control >> 12) & 1 or (self.armed and not self.spent)

    def slot(self, edge, cycle, crossings):
        for channel, slope, lane, fraction in crossings:
            self.history[(channel, slope)].append(4096 * edge + 256 * lane + fraction)

        rise = self.control & 1
        fall = (self.control >> 1) & 1
        coinc_enable = (self.control >> 2) & 1
        sequence_enable = (self.control >> 3) & 1
        source = (self.control >> 4) & 0xF
        coinc_mask = (self.control >> 8) & 0xF
        a_channel = self.sequence & 3
        a_slope = (self.sequence >> 2) & 1
        b_channel = (self.sequence >> 4) & 3
        b_slope = (self.sequence >> 6) & 1

        candidates = []
        for channel, slope, lane, fraction in crossings:
            time = 4096 * edge + 256 * lane + fraction
            if sequence_enable:
                if channel != b_channel or slope != b_slope:
                    continue
            elif not (source >> channel) & 1 or not (rise, fall)[slope]:
                continue
            if coinc_enable:
                earliest = time - 256 * self.coinc_window
                partners = [c for c in range(CHANNELS) if c != channel and (coinc_mask >> c) & 1]
                if not any(self.any_between(c, slope, earliest, time, True) for c in partners):
                    continue
            if sequence_enable:
                earliest = time - 256 * self.sequence_window
                if self.last_time is not None:
                    earliest = max(earliest, self.last_time + 1)
                if not self.any_between(a_channel, a_slope, earliest, time, False):
                    continue
            if self.bound is not None and time < self.bound:
                continue
            candidates.append((time, channel, slope, lane, fraction))
        if not candidates or not self.slot_open():
            return
        time, channel, slope, lane, fraction = min(candidates)
        self.fired = True
        self.last_time = time
        self.bound = time + 256 * self.holdoff
        self.event_count += 1
        word = (cycle & ((1 << 48) - 1)) << 12 | lane << 8 | fraction
        word |= channel << 60 | slope << 62 | sequence_enable << 63
        self.events.append((edge, word))

    def any_between(self, channel, slope, earliest, latest, inclusive):
        for time in reversed(self.history[(channel, slope)]):
            if time > latest or (time == latest and not inclusive):
                continue
            return time >= earliest
        return False


# TOP LEVEL

class Options:
    def __init__(self, search_delay=399, write_delay=400):
        self.search_delay = search_delay
        self.write_delay = write_delay


class Result:
    def __init__(self, channels, spine, probes):
        self.channels = [channel.log for channel in channels]
        self.events = spine.events
        self.probes = probes
        self.releases = []
        self.aligns = []


# A frame that lands exactly takes effect at the end of the cycle of its slot, so the next slot sees it.
# The landing of a calibration write is given by the caller.
def simulate(stimulus, frames, end, options=None, probe_edges=(), calibration_landing=None):
    options = options or Options()
    channels = [Channel(index, options) for index in range(CHANNELS)]
    spine = Spine()
    writes = {}
    for frame in frames:
        if frame.write and frame.expect_status == STATUS_DONE:
            if frame.kind == FRAME_LANDS:
                edge = frame.issue + 1
            elif frame.kind == FRAME_CALIBRATE:
                edge = calibration_landing + 1
            else:
                edge = frame.issue + options.write_delay
            writes.setdefault(edge, []).append(frame)
    probes_at = {}
    for edge, node, address in probe_edges:
        probes_at.setdefault(edge, []).append((node, address))
    probes = {}
    result = Result(channels, spine, probes)

    align = None
    align_due = set()
    running = False
    for edge in range(end):
        if stimulus.in_reset(edge):
            if running or edge == 0:
                for channel in channels:
                    channel.reset()
                spine.reset()
                align = None
                align_due = set()
                running = False
            continue
        if not running:
            release = edge - FIRST_RUNNING_EDGE
            running = True
            result.releases.append(release)
            for channel in channels:
                channel.start(release)
            align_due.add(release + AUTO_ALIGN_EDGE)

        for frame in writes.get(edge, ()):
            node = spine if frame.node == SPINE else channels[frame.node - 1]
            node.write(frame.address, frame.data)
        spine.clock()

        if edge < stimulus.edges and stimulus.sync[edge]:
            align_due.add(edge + SYNC_TO_ALIGN)
        if edge in align_due:
            align = edge
            align_due.discard(edge)
            result.aligns.append(edge)
        cycle = None if align is None else edge - align

        slot_crossings = []
        for channel in channels:
            if edge == channel.next_boundary:
                channel.boundary(edge)
            if edge == channel.search_due:
                channel.search(edge)
            if edge < stimulus.edges and stimulus.valid[channel.index, edge]:
                lanes = stimulus.data[channel.index, edge].tolist()
                for slope, lane, fraction in channel.word(edge, lanes, cycle):
                    slot_crossings.append((channel.index, slope, lane, fraction))
                channel.histogram(edge, lanes)
        if cycle is not None:
            spine.slot(edge, cycle, slot_crossings)

        for node, address in probes_at.get(edge, ()):
            target = spine if node == SPINE else channels[node - 1]
            probes[(edge, node, address)] = target.read(address)
    result.records = sorted(record for log in result.channels for record in log.records)
    return result


def channel_records(result, index):
    return [(edge, record) for edge, channel, record in result.records if channel == index]
