from bisect import bisect_left
from math import ceil

# times are in dclk cycles, or in units of 1/64 cycle where a clock phase matters
UNITS = 64
TICK_CYCLES = 4
SAMPLE_CYCLES = 12
CHIP_CYCLES = 96
HALF_SLOT_SAMPLES = 8192
HALF_SLOT_CYCLES = HALF_SLOT_SAMPLES * SAMPLE_CYCLES
PN_LENGTH = 32768
OFFSET_MAX = 335
FIFO_DEPTH = 8
RING_WINDOW = 20
NODE = 0x21

PILOT_FIRST = 464
PILOT_LAST = 559
DATA_SPLIT = 400
DATA_SECOND_START = 624

REGISTER_MASK = {0x00: 0xFFFF, 0x01: 0x0007, 0x02: 0x0FFF, 0x03: 0x7FFF, 0x04: 0x7FFF,
                 0x05: 0x000F, 0x06: 0xFFFF}
REGISTER_MASK.update({0x10 + finger: 0x03FF for finger in range(12)})
REGISTER_RESET = {0x00: 0xCD01, 0x01: 0, 0x02: 0, 0x03: 0x0040, 0x04: 0}
REGISTER_RESET.update({0x10 + finger: 0 for finger in range(12)})
CONFIG_REGISTERS = [0x01, 0x02, 0x03] + [0x10 + finger for finger in range(12)]


class ScheduleError(Exception):
    pass


# short pn code

def short_code(taps):
    history = [1] + [0] * 14
    bits = []
    for _ in range(PN_LENGTH - 1):
        bit = 0
        for tap in taps:
            bit ^= history[-tap]
        bits.append(bit)
        history.append(bit)
        del history[0]
    bits.append(0)
    return bits


I_CODE = short_code((2, 6, 7, 8, 10, 15))
Q_CODE = short_code((3, 4, 5, 9, 10, 11, 12, 15))


def pn_chip(index):
    index %= PN_LENGTH
    return 1 - 2 * I_CODE[index], 1 - 2 * Q_CODE[index]


# arithmetic

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# a code bit of 1 negates a sample of -128, so a sum can reach 256: it is held to the nine bits
# that the specification gives the stripped chip, and the stored chip to eight bits
def strip(xi, xq, pi, pq):
    return sat(xi * pi + xq * pq, 9), sat(xq * pi - xi * pq, 9)


def stored(y):
    return sat((y + 1) >> 1, 8)


class PilotSums:
    def __init__(self):
        self.r00 = 0
        self.r11 = 0
        self.ar = 0
        self.ai = 0
        self.h0 = [0, 0]
        self.h1 = [0, 0]
        self.count = 0

    def add(self, y0, y1):
        y0i, y0q = y0
        y1i, y1q = y1
        self.r00 += y0i * y0i + y0q * y0q
        self.r11 += y1i * y1i + y1q * y1q
        self.ar += y0i * y1i + y0q * y1q
        self.ai += y0q * y1i - y0i * y1q
        self.h0[0] += y0i
        self.h0[1] += y0q
        self.h1[0] += y1i
        self.h1[1] += y1q
        self.count += 1

    def check_widths(self):
        assert 0 <= self.r00 < 1 << 24 and 0 <= self.r11 < 1 << 24
        assert -(1 << 24) <= self.ar < 1 << 24 and -(1 << 24) <= self.ai < 1 << 24
        for part in self.h0 + self.h1:
            assert -(1 << 15) <= part < 1 << 15


def solve(sums, load):
    r00 = (sums.r00 >> 8) + load
    r11 = (sums.r11 >> 8) + load
    a = sums.ar >> 8
    b = sums.ai >> 8
    det = r00 * r11 - a * a - b * b
    if det <= 0:
        return (0, 0), (0, 0)
    h0r, h0i = sums.h0
    h1r, h1i = sums.h1
    g0r = r11 * h0r - (a * h1r - b * h1i)
    g0i = r11 * h0i - (a * h1i + b * h1r)
    g1r = r00 * h1r - (a * h0r + b * h0i)
    g1i = r00 * h1i - (a * h0i - b * h0r)
    p = det.bit_length()
    if p >= 16:
        dn = det >> (p - 16)
    else:
        dn = det << (16 - p)
    rec = (1 << 31) // dn
    rounding = 1 << (p + 6)

    def weight(g):
        return sat((g * rec + rounding) >> (p + 7), 16)

    return (weight(g0r), weight(g0i)), (weight(g1r), weight(g1i))


def combine(terms):
    """terms: list of (weight, chip) pairs, weight and chip as (real, imaginary)"""
    real = 0
    imaginary = 0
    for (wr, wi), (xr, xi) in terms:
        real += wr * xr + wi * xi
        imaginary += wr * xi - wi * xr
    return sat((real + 128) >> 8, 12), sat((imaginary + 128) >> 8, 12)


def clamp_offset(register_value):
    value = register_value & 0x3FF
    if value >= 0x200:
        value -= 0x400
    return max(0, min(OFFSET_MAX, value))


# lane clocks

class LaneSchedule:
    """Rising edges of one lane clock: slot s nominally at base + 256*s units."""

    def __init__(self, base, frame_phase, slots):
        self.base = base
        self.frame_phase = frame_phase
        self.slots = slots
        self.gaps = []
        self.jitter = {}
        self.random_jitter = []
        self.frame_overrides = []
        self.fast = []

    def frame(self, slot):
        bit = 1 if (slot - self.frame_phase) % 3 == 0 else 0
        for first, last, mode in self.frame_overrides:
            if first <= slot <= last:
                if mode == 0:
                    bit = 0
                elif mode == 1:
                    bit = 1
                else:
                    bit ^= 1
        return bit

    def slot_time(self, slot):
        return self.base + 256 * slot

    def edge_jitter(self, slot):
        if slot in self.jitter:
            return self.jitter[slot]
        for amplitude, seed, first, last in self.random_jitter:
            if first <= slot <= last:
                return hashed_jitter(slot, amplitude, seed)
        return 0

    def suppressed(self, slot):
        for first, last in self.gaps:
            if first <= slot <= last:
                return True
        for burst in self.fast:
            if burst[0] <= slot <= burst[1]:
                return True
        return False

    def edges(self, stream):
        """list of (time, (i, q, frame), slot); slot is -1 for a fast-burst edge"""
        result = []
        for slot in range(self.slots):
            if not self.suppressed(slot):
                i, q = stream[slot]
                result.append((self.slot_time(slot) + self.edge_jitter(slot), (i, q, self.frame(slot)), slot))
        for first, last, start, period, count, sequence in self.fast:
            for index in range(count):
                time = start + period * index
                assert self.slot_time(first - 1) < time < self.slot_time(last + 1)
                result.append((time, junk_sample(index, sequence), -1))
        result.sort()
        for time, _, _ in result:
            fraction = time % UNITS
            if fraction < 8 or fraction > UNITS - 8:
                raise ScheduleError("lane edge within 1 ns of a dclk edge at unit %d" % time)
        return result


def hashed_jitter(slot, amplitude, seed):
    value = ((slot * 0x9E3779B1) ^ seed) & 0xFFFFFFFF
    value = ((value ^ (value >> 15)) * 0x2C1B3C6D) & 0xFFFFFFFF
    value ^= value >> 12
    return value % (2 * amplitude + 1) - amplitude


def junk_sample(index, sequence):
    i = ((index * 37 + 5) & 0xFF)
    q = ((index * 91 + 11) & 0xFF)
    i = i - 256 if i >= 128 else i
    q = q - 256 if q >= 128 else q
    return i, q, 1 if (index + sequence) % 3 == 0 else 0


# lane alignment

def first_edge_after(edge_times, time, number):
    """index of the number-th edge after time (number 1 is the first)"""
    index = bisect_left(edge_times, time)
    while index < len(edge_times) and edge_times[index] <= time:
        index += 1
    return index + number - 1


class LaneResult:
    def __init__(self):
        self.taken = {}
        self.slots = {}
        self.errors = []
        self.overflows = []
        self.aligned = []
        self.peak = 0


def simulate_lane(edges, ticks, lane_resets, dclk_resets, variant):
    """edges from LaneSchedule.edges; ticks: sorted (cycle, carrier); resets: (assert, release) in units.

    variant: seen_delay (rx edges between a read pointer move and the write side seeing it), garbage
    (a zero entry written at edge 3 after a lane reset), dclk_start (rx edge after a dclk reset release
    from which the write side writes).
    """
    edge_times = [edge[0] for edge in edges]
    count = len(edges)
    capture_ok = [True] * count
    write_ok = [True] * count
    garbage_at = set()
    for assert_time, release in lane_resets:
        first = first_edge_after(edge_times, assert_time, 1)
        capture_from = first_edge_after(edge_times, release, 3)
        for index in range(first, min(capture_from, count)):
            capture_ok[index] = False
        for index in range(first, min(capture_from + 1, count)):
            write_ok[index] = False
        if variant.get("garbage") and capture_from < count:
            garbage_at.add(capture_from)
    for assert_time, release in dclk_resets:
        first = first_edge_after(edge_times, assert_time, 1)
        write_from = first_edge_after(edge_times, release, variant.get("dclk_start", 4))
        for index in range(first, min(write_from, count)):
            write_ok[index] = False

    # the read side takes a lane reset through the lane's own synchronizer, which lets go at rxclk edge 2
    read_resets = list(dclk_resets)
    for assert_time, release in lane_resets:
        second = first_edge_after(edge_times, release, 2)
        read_resets.append((assert_time, edge_times[second] if second < count else 10 ** 15))
    read_resets.sort()
    assert_events = sorted([(time, "lane") for time, _ in lane_resets] +
                           [(time, "dclk") for time, _ in dclk_resets])

    def read_active(cycle):
        decision = (cycle + 1) * UNITS
        for assert_time, release in read_resets:
            third = ceil(release / UNITS) + 2
            if assert_time < decision and cycle + 1 < third:
                return False
        return True

    result = LaneResult()
    fifo = []
    written = 0
    read = 0
    read_history = [(-1, 0)]
    captured = None
    aligned = False
    seen_delay = variant.get("seen_delay", 2)
    edge_index = 0
    assert_index = 0

    def set_aligned(cycle, value):
        nonlocal aligned
        if aligned != value:
            aligned = value
            result.aligned.append((cycle, value))

    def read_seen(time):
        position = bisect_left(read_history, (time, -1)) - 1
        return read_history[position][1]

    def clear(cycle):
        nonlocal fifo, written, read, read_history, captured
        fifo = []
        written = 0
        read = 0
        read_history = [(-1, 0)]
        set_aligned(cycle, False)

    for cycle, carrier in ticks:
        now = cycle * UNITS
        while True:
            next_edge = edge_times[edge_index] if edge_index < count else 10 ** 15
            next_assert = assert_events[assert_index][0] if assert_index < len(assert_events) else 10 ** 15
            if min(next_edge, next_assert) >= now:
                break
            if next_assert <= next_edge:
                clear(int(next_assert // UNITS))
                captured = None
                assert_index += 1
                continue
            time, sample, slot = edges[edge_index]
            if write_ok[edge_index] or edge_index in garbage_at:
                entry = captured if write_ok[edge_index] else (0, 0, 0, -2)
                if entry is not None:
                    reference = edge_index - seen_delay
                    seen = read_seen(edge_times[reference]) if reference >= 0 else 0
                    if written - seen < FIFO_DEPTH:
                        fifo.append((ceil(time / UNITS) + 1, entry))
                        written += 1
                result.peak = max(result.peak, len(fifo))
            captured = sample + (slot,) if capture_ok[edge_index] else None
            edge_index += 1
        if not read_active(cycle):
            continue
        visible = 0
        for visible_from, _ in fifo:
            if visible_from <= cycle:
                visible += 1
            else:
                break
        taken = None
        flush = False
        if not aligned:
            if visible:
                head = fifo[0][1]
                if head[2] == 0:
                    fifo.pop(0)
                    read += 1
                elif carrier == 0 and visible >= 2:
                    taken = head
                    set_aligned(cycle, True)
        else:
            if visible == 0 or visible == FIFO_DEPTH:
                flush = True
                if visible:
                    result.overflows.append(cycle)
            elif fifo[0][1][2] != (1 if carrier == 0 else 0):
                result.errors.append(cycle)
                flush = True
            else:
                taken = fifo[0][1]
        if taken is not None:
            fifo.pop(0)
            read += 1
            result.taken[cycle] = (taken[0], taken[1])
            result.slots[cycle] = taken[3]
        if flush:
            del fifo[:visible]
            read += visible
            set_aligned(cycle, False)
        if read != read_history[-1][1]:
            read_history.append(((cycle + 1) * UNITS, read))
    return result


def tick_grid(strobes, dclk_resets, end_cycle):
    """(cycle, carrier) of every tick cycle; strobes are the edges that sample the strobe high"""
    starts = set()
    for edge in sorted(strobes):
        if any(assert_time < edge * UNITS and edge < ceil(release / UNITS) + 2
               for assert_time, release in dclk_resets):
            continue
        starts.add(edge + 1)

    # after a dclk reset the ticks run without a strobe, carrier 0 in the cycle that begins at edge 2
    for _, release in dclk_resets:
        starts.add(ceil(release / UNITS) + 1)
    starts = sorted(starts)
    stops = [int(assert_time // UNITS) for assert_time, _ in dclk_resets]
    ticks = []
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else end_cycle
        for stop in stops:
            if start <= stop < end:
                end = stop
        for number, cycle in enumerate(range(start, end, TICK_CYCLES)):
            ticks.append((cycle, number % 3))
    return ticks


# configuration crossing

class Config:
    """Register file writes, resets and the value ranges that the core may see."""

    def __init__(self, rclk_units):
        self.rclk_units = rclk_units
        self.transitions = {register: [] for register in CONFIG_REGISTERS}

    def window(self, edge):
        return self.rclk_units(edge), self.rclk_units(edge + RING_WINDOW) + 2 * UNITS

    def add(self, register, start, end, value):
        self.transitions[register].append((start, end, value))

    def values(self, register, time):
        possible = {REGISTER_RESET[register]}
        for start, end, value in sorted(self.transitions[register], key=lambda item: (item[0], item[1])):
            if time >= end:
                possible = {value}
            elif time >= start:
                possible = possible | {value}
        return possible

    def stable(self, register, first, last, what):
        possible = self.values(register, first) | self.values(register, last)
        for start, end, value in self.transitions[register]:
            if start <= last and end >= first:
                possible.add(value)
        if len(possible) != 1:
            raise ScheduleError("%s changes between cycles %d and %d" % (what, first // UNITS, last // UNITS))
        return next(iter(possible))

    def single(self, register, time, what):
        possible = self.values(register, time)
        if len(possible) != 1:
            raise ScheduleError("%s: register 0x%02x ambiguous at cycle %d: %s" %
                                (what, register, time // UNITS, sorted(possible)))
        return next(iter(possible))


def finger_state(config, finger, cycle):
    carrier = finger // 4
    time = cycle * UNITS
    offsets = {clamp_offset(value) for value in config.values(0x10 + finger, time)}
    enables = set()
    for finger_en in config.values(0x02, time):
        for ctrl in config.values(0x01, time):
            enables.add((finger_en >> finger) & (ctrl >> carrier) & 1)
    if len(offsets) != 1 or len(enables) != 1:
        raise ScheduleError("finger %d configuration ambiguous at its boundary, cycle %d" % (finger, cycle))
    return next(iter(offsets)), next(iter(enables))


# fingers, solve and bursts

UNKNOWN = None


class Burst:
    def __init__(self, half_slot, number, carriers):
        self.half_slot = half_slot
        self.number = number
        self.carriers = carriers
        self.chips = []
        self.mode = 0
        self.write_edge = 0
        self.start_earliest = 0
        self.start_latest = 0
        self.measure_solve = False
        self.figure = False


class HalfSlot:
    def __init__(self, index, start):
        self.index = index
        self.start = start
        self.count = index
        self.period = 0
        self.write_stop = None
        self.offsets = {}
        self.enabled = {}
        self.skips = {}
        self.weights = {}
        self.chips = {}
        self.pilot_edge = 0
        self.data_edge = 0
        self.load = None
        self.dropped = False
        self.killed = False
        self.truncated = False


def sample_cycle(start, chip, offset, carrier):
    return start + SAMPLE_CYCLES * (8 * chip + offset) + TICK_CYCLES * carrier


def finger_chip_number(data_chip):
    return data_chip if data_chip < DATA_SPLIT else data_chip - DATA_SPLIT + DATA_SECOND_START


def run_epoch(config, samples, lock_cycle, phase, stop, end_cycle, killed=False, stopped=False, first_count=0):
    """Half-slots despread from a lock until despreading stops.

    samples(antenna, cycle) gives (i, q) or UNKNOWN; stop is the (earliest, latest) cycle at which
    despreading stops. A half-slot whose solve has not finished by then is dropped, and kept in the list
    with dropped set for the overwrite check. With killed (a dclk reset) the half-slot in flight keeps
    only its first 400 data chips. With stopped (a PN_PHASE write or a strobe off the grid) a half-slot
    that has requested burst 1 but not yet burst 2 sends burst 1 alone. first_count is the half-slot
    count of the lock's half-slot.
    """
    half_slots = []
    previous = {}
    for index in range(10 ** 6):
        start = lock_cycle + index * HALF_SLOT_CYCLES
        if start >= min(stop[0], end_cycle):
            break
        half = HalfSlot(index, start)
        half.count = first_count + index
        if killed or stopped:
            half.write_stop = stop
        for finger in range(12):
            carrier = finger // 4
            # a lock starts every finger from offset 0
            boundary = sample_cycle(start, 0, previous.get(finger, 0), carrier)
            offset, enable = finger_state(config, finger, boundary)
            skip = 0
            if finger in previous and offset < previous[finger]:
                skip = -(-(previous[finger] - offset) // 8)
            previous[finger] = offset
            half.offsets[finger] = offset
            half.enabled[finger] = enable
            half.skips[finger] = skip
        enabled = [finger for finger in range(12) if half.enabled[finger]]
        if not enabled:
            half_slots.append(half)
            continue
        half.pilot_edge = max(sample_cycle(start, PILOT_LAST, half.offsets[f], f // 4) for f in enabled) + 2
        half.data_edge = max(sample_cycle(start, 1023, half.offsets[f], f // 4) for f in enabled) + 2
        if stop[1] < half.pilot_edge - 16:
            half.dropped = True
            half_slots.append(half)
            break
        if stop[0] < half.pilot_edge + 120:
            raise ScheduleError("despreading stops near the solve of the half-slot at cycle %d" % start)
        if killed and stop[0] < half.data_edge + 32:
            half.killed = True
        elif stopped and stop[1] < half.data_edge - 16:
            half.truncated = True
        elif stop[0] < half.data_edge + 32 or half.data_edge + 32 > end_cycle:
            raise ScheduleError("despreading or the run stops between the solve and the last data chip of "
                                "the half-slot starting at cycle %d" % start)
        first_pilot = min(sample_cycle(start, PILOT_LAST, half.offsets[f], f // 4) for f in enabled)
        half.load = config.stable(0x03, first_pilot * UNITS, (half.pilot_edge + 100) * UNITS, "LOAD")
        for finger in enabled:
            carrier = finger // 4
            offset = half.offsets[finger]
            sums = PilotSums()
            unknown_pilot = False
            for chip in range(PILOT_FIRST, PILOT_LAST + 1):
                cycle = sample_cycle(start, chip, offset, carrier)
                pi, pq = pn_chip(phase + index * 1024 + chip)
                x0 = samples(0, cycle)
                x1 = samples(1, cycle)
                if x0 is UNKNOWN or x1 is UNKNOWN:
                    unknown_pilot = True
                    continue
                sums.add(strip(x0[0], x0[1], pi, pq), strip(x1[0], x1[1], pi, pq))
            if unknown_pilot:
                half.weights[finger] = UNKNOWN
            else:
                sums.check_widths()
                half.weights[finger] = solve(sums, half.load)
            chips = []
            for data_chip in range(DATA_SPLIT if half.killed or half.truncated else 800):
                chip = finger_chip_number(data_chip)
                if chip < half.skips[finger]:
                    chips.append(((0, 0), (0, 0)))
                    continue
                cycle = sample_cycle(start, chip, offset, carrier)
                pi, pq = pn_chip(phase + index * 1024 + chip)
                x0 = samples(0, cycle)
                x1 = samples(1, cycle)
                if x0 is UNKNOWN or x1 is UNKNOWN:
                    chips.append(UNKNOWN)
                    continue
                y0 = strip(x0[0], x0[1], pi, pq)
                y1 = strip(x1[0], x1[1], pi, pq)
                chips.append(((stored(y0[0]), stored(y0[1])), (stored(y1[0]), stored(y1[1]))))
            half.chips[finger] = chips
        half_slots.append(half)
    return half_slots


def combined_chip(half, carrier, data_chip):
    terms = []
    for finger in range(4 * carrier, 4 * carrier + 4):
        if not half.enabled[finger]:
            continue
        weights = half.weights[finger]
        chip = half.chips[finger][data_chip]
        if weights is UNKNOWN or chip is UNKNOWN:
            return UNKNOWN
        terms.append((weights[0], chip[0]))
        terms.append((weights[1], chip[1]))
    return combine(terms)


def bursts_of(half):
    carriers = [carrier for carrier in range(3)
                if any(half.enabled[finger] for finger in range(4 * carrier, 4 * carrier + 4))]
    if not carriers or half.dropped:
        return []
    result = []
    for number, chips in ((1, range(0, DATA_SPLIT)), (2, range(DATA_SPLIT, 800))):
        if number == 2 and (half.killed or half.truncated):
            break
        burst = Burst(half, number, carriers)
        for carrier in carriers:
            for data_chip in chips:
                burst.chips.append((carrier, combined_chip(half, carrier, data_chip)))
        burst.write_edge = half.pilot_edge if number == 1 else half.data_edge
        result.append(burst)
    return result


def buffer_word(half, data_chip):
    return (800 * half.count + data_chip) % 512


def chip_write(half, finger, data_chip):
    return sample_cycle(half.start, finger_chip_number(data_chip), half.offsets[finger], finger // 4) + 2


def overwrite_window(half_slots, half, carrier, data_chip):
    """earliest cycle at which a later write of the carrier may land on the buffer word of the chip, and
    the earliest at which one surely has; None where there is none"""
    word = buffer_word(half, data_chip)
    earliest = None
    surely = None
    for later in half_slots:
        if later.period != half.period or later.start < half.start:
            continue
        first = (word - 800 * later.count) % 512
        for chip in (first, first + 512):
            if chip >= 800 or (later is half and chip <= data_chip):
                continue
            for finger in range(4 * carrier, 4 * carrier + 4):
                if not later.enabled[finger]:
                    continue
                cycle = chip_write(later, finger, chip)
                if later.write_stop is None or cycle < later.write_stop[1]:
                    earliest = cycle if earliest is None else min(earliest, cycle)
                if later.write_stop is None or cycle < later.write_stop[0]:
                    surely = cycle if surely is None else min(surely, cycle)
    return earliest, surely

