#!/usr/bin/env python3
# Dungarvan-NPRACH reference model

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

# Register map
REG_ID = 0x00
REG_ENABLE = 0x01
REG_CELL_ID = 0x02
REG_STATUS = 0x03
REG_GAP = 0x04
REG_HOP_CFG = 0x08
REG_FLOOR = 0x0C
REG_OCCASIONS = 0x10

ID_VALUE = 0x4E505201
HOP_CFG_RESET = 0x0DC00000

# Event kinds at a partition's pins: a word on smp_ (start in bit 65, first in bit 64), the HOP_CFG value taken
# with a start word, the floor sent once the occasion's last word is in, and an abort by cfg_enable
PIN_WORD = 1
PIN_CONFIG = 2
PIN_FLOOR = 3
PIN_ABORT = 4

# Framing constants
HOP_SETS = 4
CANDIDATES = 12
GROUP_BEATS = 24
HOP_SET_BEATS = 6
TABLE_LENGTH = 128
GAP_REPETITION = 64
HISTORY_LENGTH = 8

# Arithmetic constants
GAP_SIXTEENTHS = (457, 400)
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
THIRD = 21846
GRID_ROWS = 16
GRID_COLUMNS = 32
BIN_COUNT = 32


class ModelError(Exception):
    pass


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def signed_width(value):
    # ~v is -v-1, so w(0) = w(-1) = 0
    return value.bit_length() if value >= 0 else (~value).bit_length()


# Fixed tables
QUARTER_WAVE = [round_half_away(32767 * math.sin(math.pi * i / 512)) for i in range(257)]
TWIDDLES = [(round_half_away(32767 * math.cos(2 * math.pi * k / 32)),
             round_half_away(32767 * math.sin(2 * math.pi * k / 32))) for k in range(16)]


# Hopping pattern

def gold_sequence(c_init, length):
    total = length + 1600
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for n in range(31):
        x2[n] = (c_init >> n) & 1

    # Run both shift registers
    for n in range(total):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2

    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


def hop_table(cell_id):
    c = gold_sequence(cell_id, 10 * TABLE_LENGTH)
    table = [0] * TABLE_LENGTH
    hop = 0
    for t in range(TABLE_LENGTH):
        step = sum(c[10 * t + n] << (n - 1) for n in range(1, 10))
        hop = (hop + step % 11 + 1) % 12

        # Leave h(0) at 0 rather than f(0), so that repetition 0 starts candidate c on subcarrier c
        if t > 0:
            table[t] = hop
    return table


def candidate_subcarriers(candidate, hops, groups):
    subcarriers = []
    for i in range(groups):
        r, g = divmod(i, 4)
        if g == 0:
            k = (candidate + hops[r]) % 12
        elif g == 2:
            k = previous + 6 if previous < 6 else previous - 6
        else:
            k = previous + 1 if previous % 2 == 0 else previous - 1
        subcarriers.append(k)
        previous = k
    return subcarriers


# Transform

def butterfly(a, b, twiddle_index):
    sum_i = a[0] + b[0]
    sum_q = a[1] + b[1]
    top = (wrap(sum_i >> 1, 16), wrap(sum_q >> 1, 16))

    # Rotate the difference by the twiddle
    difference_i = a[0] - b[0]
    difference_q = a[1] - b[1]
    wc, ws = TWIDDLES[twiddle_index]
    bottom = (wrap((difference_i * wc + difference_q * ws) >> 16, 16),
              wrap((difference_q * wc - difference_i * ws) >> 16, 16))
    return top, bottom


def dif_transform(points):
    length = len(points)
    span = length // 2
    while span >= 1:
        for i in range(length):
            if i % (2 * span) < span:
                k = (i % span) * length // (2 * span)
                points[i], points[i + span] = butterfly(points[i], points[i + span], k * 32 // length)
        span //= 2


def power(point):
    return point[0] * point[0] + point[1] * point[1]


# CORDIC

def cordic_angle(value_i, value_q):
    x, y, z = value_i, value_q, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    x, y, z = wrap(x, 20), wrap(y, 20), wrap(z, 16)

    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x, y, z = wrap(x, 20), wrap(y, 20), wrap(z, 16)

    return z


# Partition

@dataclass
class CandidateResult:
    candidate: int
    bins: list = field(default_factory=list)
    shift: int = 0
    bin_position: int = 0
    bin_index: int = 0
    bin_value: tuple = (0, 0)
    doppler: int = 0
    grid_row: int = 0
    grid_column: int = 0
    delay_index: int = 0
    frequency_index: int = 0
    power: int = 0
    detected: bool = False


class Partition:
    def __init__(self, hop_set):
        self.hop_set = hop_set
        self.reset()

    def reset(self):
        self.storage = [[0] * 1024 for _ in range(3)]
        self.completed = 0
        self.capturing = False
        self.exponent = 0
        self.format = 0
        self.threshold = 0

    def start(self, exponent, frame_format, threshold):
        self.capturing = True
        self.exponent = exponent
        self.format = frame_format
        self.threshold = threshold

    def abort(self):
        self.capturing = False

    def store(self, group, beat, word):
        r, g = divmod(group, 4)
        self.storage[beat // 2][8 * r + 2 * g + beat % 2] = word

    def sample(self, r, g, k):
        word = self.storage[k // 4][8 * r + 2 * g + (k % 4) // 2]
        half = (word >> (32 * (k % 2))) & 0xFFFFFFFF
        return wrap(half, 16), wrap(half >> 16, 16)

    @property
    def repetitions(self):
        return 1 << self.exponent

    def doppler_step(self, result, subcarriers):
        reps = self.repetitions
        bins = [[0, 0] for _ in range(BIN_COUNT)]

        # Accumulate differential products
        for r in range(1, reps):
            if reps == 128 and r == GAP_REPETITION:
                continue
            for g in range(4):
                k1 = subcarriers[4 * r + g]
                k0 = subcarriers[4 * (r - 1) + g]
                y1 = self.sample(r, g, k1)
                y0 = self.sample(r - 1, g, k0)
                product_i = (y1[0] * y0[0] + y1[1] * y0[1]) >> 10
                product_q = (y1[1] * y0[0] - y1[0] * y0[1]) >> 10
                m = (k1 - k0) % BIN_COUNT
                bins[m][0] = wrap(bins[m][0] + product_i, 32)
                bins[m][1] = wrap(bins[m][1] + product_q, 32)

        # Normalize to 16 bits
        widest = max(signed_width(part) for point in bins for part in point)
        shift = max(0, widest - 15)
        points = [(wrap(point[0] >> shift, 16), wrap(point[1] >> shift, 16)) for point in bins]

        # Transform and pick the largest bin
        dif_transform(points)
        best = 0
        for m in range(1, BIN_COUNT):
            if power(points[m]) > power(points[best]):
                best = m

        result.bins = [tuple(point) for point in bins]
        result.shift = shift
        result.bin_position = best
        result.bin_index = bit_reverse(best, 5)
        result.bin_value = points[best]
        # Take D as zero where the largest bin is zero, as always at one repetition
        if points[best] == (0, 0):
            result.doppler = 0
        else:
            result.doppler = cordic_angle(*points[best])

    def fold(self, doppler, subcarriers):
        e = self.exponent
        reps = self.repetitions
        scale = 15 + max(0, e - 3)
        grid = [[(0, 0)] * GRID_COLUMNS for _ in range(GRID_ROWS)]
        phase = 0

        for r in range(reps):
            for g in range(4):
                # Advance across the 40 ms gap
                if reps == 128 and r == GAP_REPETITION and g == 0:
                    phase = wrap(phase + ((doppler * GAP_SIXTEENTHS[self.format]) >> 4), 18)

                # Look up cosine and sine
                index = unsigned(phase, 18) >> 8
                quadrant, offset = index >> 8, index & 0xFF
                if quadrant == 0:
                    cosine, sine = QUARTER_WAVE[256 - offset], QUARTER_WAVE[offset]
                elif quadrant == 1:
                    cosine, sine = -QUARTER_WAVE[offset], QUARTER_WAVE[256 - offset]
                elif quadrant == 2:
                    cosine, sine = -QUARTER_WAVE[256 - offset], -QUARTER_WAVE[offset]
                else:
                    cosine, sine = QUARTER_WAVE[offset], -QUARTER_WAVE[256 - offset]

                # Derotate and accumulate
                k = subcarriers[4 * r + g]
                y = self.sample(r, g, k)
                z_i = wrap((y[0] * cosine + y[1] * sine) >> scale, 16)
                z_q = wrap((y[1] * cosine - y[0] * sine) >> scale, 16)
                t = ((4 * r + g) << 3) >> e
                point = grid[k][t]
                grid[k][t] = (wrap(point[0] + z_i, 16), wrap(point[1] + z_q, 16))

                phase = wrap(phase + doppler, 18)

        return grid

    def search_grid(self, result, grid):
        # Transform along delay, then along frequency
        for t in range(GRID_COLUMNS):
            column = [grid[d][t] for d in range(GRID_ROWS)]
            dif_transform(column)
            for d in range(GRID_ROWS):
                grid[d][t] = column[d]
        for d in range(GRID_ROWS):
            dif_transform(grid[d])

        # Scan in storage order so that ties keep the lowest position
        best_power = -1
        for address in range(GRID_ROWS // 2 * GRID_COLUMNS):
            for half in range(2):
                d = 2 * (address // GRID_COLUMNS) + half
                t = address % GRID_COLUMNS
                point_power = power(grid[d][t])
                if point_power > best_power:
                    best_power = point_power
                    result.grid_row, result.grid_column = d, t

        result.delay_index = bit_reverse(result.grid_row, 4)
        result.frequency_index = bit_reverse(result.grid_column, 5)
        result.power = best_power

    def threshold_scale(self):
        e = self.exponent
        return 24 - e if e < 3 else 18 + e

    def process(self, floor, hops):
        self.capturing = False
        self.completed += 1
        groups = 4 * self.repetitions
        scale = self.threshold_scale()
        results = []

        for candidate in range(CANDIDATES):
            result = CandidateResult(candidate)
            subcarriers = candidate_subcarriers(candidate, hops, groups)
            self.doppler_step(result, subcarriers)
            grid = self.fold(result.doppler, subcarriers)
            self.search_grid(result, grid)

            # Compare at full width, because P << S needs up to 57 bits
            result.detected = (result.power << scale) > self.threshold * floor
            results.append(result)

        # Build candidate reports
        words = []
        for result in results:
            word = 0b01 << 62
            word |= result.candidate << 56
            word |= int(result.detected) << 55
            word |= result.delay_index << 51
            word |= result.frequency_index << 46
            word |= (unsigned(result.doppler, 16) >> 2) << 32
            word |= result.power
            words.append(word)

        # Build the end-of-occasion report
        word = 0b10 << 62
        for result in results:
            word |= int(result.detected) << (44 + result.candidate)
        word |= self.exponent << 37
        word |= self.format << 36
        word |= (self.completed % 16) << 32
        word |= unsigned(floor, 32)
        words.append(word)

        return words, results


# Noise floor

class NoiseEstimator:
    def __init__(self):
        self.history = []
        self.total = 0

    def start(self):
        self.total = 0

    def accumulate(self, word):
        for half in range(2):
            value = (word >> (32 * half)) & 0xFFFFFFFF
            sample_i, sample_q = wrap(value, 16), wrap(value >> 16, 16)
            self.total += sample_i * sample_i + sample_q * sample_q

    def finish(self, exponent):
        mean = ((self.total >> (exponent + 4)) * THIRD) >> 16

        # The history starts empty after reset, so the first occasions take the smallest mean so far
        self.history = (self.history + [mean])[-HISTORY_LENGTH:]
        return mean, min(self.history)


# Top

@dataclass
class Occasion:
    exponent: int
    format: int
    threshold: int
    position: int = 0


class NprachTop:
    def __init__(self, trace=None, pins=None):
        self.trace = trace
        self.pins = pins
        self.reset()

    def reset(self):
        self.enable = 0
        self.cell_id = 0
        self.gap = 0
        self.hop_cfg = [HOP_CFG_RESET] * HOP_SETS
        self.floor = [0] * HOP_SETS
        self.occasion_count = [0] * HOP_SETS
        self.hops = [0] * TABLE_LENGTH
        self.table_ready = False
        self.framed = False
        self.beat_index = 0
        self.occasions = [None] * HOP_SETS
        self.partitions = [Partition(k) for k in range(HOP_SETS)]
        self.estimators = [NoiseEstimator() for _ in range(HOP_SETS)]

    # Register file

    def write(self, address, data):
        if address == REG_ENABLE:
            self.enable = data & 0xF
            for k in range(HOP_SETS):
                if not (self.enable >> k) & 1 and self.occasions[k] is not None:
                    self.occasions[k] = None
                    self.partitions[k].abort()
                    self.record(k, PIN_ABORT, 0)
        elif address == REG_CELL_ID:
            # Build the table at once, because the cases wait for STATUS[0] before they go on
            self.cell_id = data & 0x1FF
            self.hops = hop_table(self.cell_id)
            self.table_ready = True
        elif address == REG_GAP:
            self.gap = data & 0x3F
        elif REG_HOP_CFG <= address < REG_HOP_CFG + HOP_SETS:
            self.hop_cfg[address - REG_HOP_CFG] = data & 0xFFFF0017

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_ENABLE:
            return self.enable
        if address == REG_CELL_ID:
            return self.cell_id
        if address == REG_STATUS:
            active = sum(1 << k for k in range(HOP_SETS) if self.occasions[k] is not None)
            return int(self.table_ready) | active << 4 | 0xF << 8
        if address == REG_GAP:
            return self.gap
        if REG_HOP_CFG <= address < REG_HOP_CFG + HOP_SETS:
            return self.hop_cfg[address - REG_HOP_CFG]
        if REG_FLOOR <= address < REG_FLOOR + HOP_SETS:
            return self.floor[address - REG_FLOOR]
        if REG_OCCASIONS <= address < REG_OCCASIONS + HOP_SETS:
            return self.occasion_count[address - REG_OCCASIONS]
        return 0

    # Partition pins

    def record(self, k, kind, payload):
        if self.pins is not None:
            self.pins[k].append(kind << 72 | payload)

    # Ingress

    def occasion_length(self, occasion):
        reps = 1 << occasion.exponent
        return 4 * reps + (self.gap if reps == 128 else 0)

    def stored_group(self, occasion):
        reps = 1 << occasion.exponent
        position = occasion.position
        if reps == 128 and position >= 256:
            if position < 256 + self.gap:
                return None
            return position - self.gap
        return position

    def beat(self, first, start, data):
        first, start, data = int(first), int(start), int(data)
        reports = []

        # Frame symbol groups
        if first:
            self.framed = True
            self.beat_index = 0
            for occasion in self.occasions:
                if occasion is not None:
                    occasion.position += 1
        elif not self.framed:
            return reports
        else:
            self.beat_index += 1
            if self.beat_index >= GROUP_BEATS:
                raise ModelError("symbol group longer than 24 beats")

        # Start or restart occasions
        if first:
            for k in range(HOP_SETS):
                if (start >> k) & 1 and (self.enable >> k) & 1:
                    cfg = self.hop_cfg[k]
                    occasion = Occasion(cfg & 0x7, (cfg >> 4) & 1, cfg >> 16)
                    self.occasions[k] = occasion
                    self.partitions[k].start(occasion.exponent, occasion.format, occasion.threshold)
                    self.estimators[k].start()
                    self.record(k, PIN_CONFIG, cfg & 0xFFFF0017)

        # Forward the beat to its hop set
        k, beat = divmod(self.beat_index, HOP_SET_BEATS)
        occasion = self.occasions[k]
        if occasion is None:
            return reports
        if occasion.position >= self.occasion_length(occasion):
            raise ModelError(f"hop set {k} occasion overran its last symbol group")
        group = self.stored_group(occasion)
        if group is None:
            return reports
        self.partitions[k].store(group, beat, data)
        self.estimators[k].accumulate(data)
        self.record(k, PIN_WORD, int(occasion.position == 0 and beat == 0) << 65 | int(beat == 0) << 64 | data)

        # Close the occasion on its last beat
        if beat == HOP_SET_BEATS - 1 and occasion.position == self.occasion_length(occasion) - 1:
            self.occasions[k] = None
            self.occasion_count[k] = (self.occasion_count[k] + 1) % 65536
            mean, floor = self.estimators[k].finish(occasion.exponent)
            self.floor[k] = floor
            self.record(k, PIN_FLOOR, floor)
            words, results = self.partitions[k].process(floor, self.hops)
            if self.trace is not None:
                self.trace(k, self.partitions[k], mean, floor, results)
            reports.extend((k, word | k << 60) for word in words)

        return reports


# Case files

def read_hex_file(path, digits):
    lines = Path(path).read_text().split()
    if not lines:
        raise ModelError(f"{path} is empty")
    count = int(lines[0], 16)
    entries = [int(line, 16) for line in lines[1:]]
    if count != len(entries):
        raise ModelError(f"{path} announces {count} entries but holds {len(entries)}")
    for line in lines[1:]:
        if len(line) != digits:
            raise ModelError(f"{path}: entry {line} is not {digits} digits")
    return entries


def write_hex_file(path, entries, digits):
    lines = [f"{len(entries):0{digits}x}"] + [f"{entry:0{digits}x}" for entry in entries]
    Path(path).write_text("\n".join(lines) + "\n")


def run_case(folder, trace=None):
    folder = Path(folder)
    top = NprachTop(trace)
    for entry in read_hex_file(folder / "regs.hex", 10):
        top.write(entry >> 32, entry & 0xFFFFFFFF)

    streams = [[] for _ in range(HOP_SETS)]
    for entry in read_hex_file(folder / "beats.hex", 18):
        start = (entry >> 65) & 0xF
        first = (entry >> 64) & 1
        for k, word in top.beat(first, start, entry & ((1 << 64) - 1)):
            streams[k].append(word)
    return streams, top


def merged_reports(streams):
    return [word for stream in streams for word in stream]


# Trace output

def print_trace(hop_set_filter):
    def trace(k, partition, mean, floor, results):
        if hop_set_filter is not None and k != hop_set_filter:
            return
        print(f"hop set {k}: occasion {partition.completed}, e {partition.exponent}, "
              f"format {partition.format}, T {partition.threshold}, mean {mean}, floor F {floor}, "
              f"S {partition.threshold_scale()}")
        for result in results:
            used = " ".join(f"{m}:{point[0]},{point[1]}" for m, point in enumerate(result.bins)
                            if point != (0, 0))
            print(f"  candidate {result.candidate:2d}: bins {used or 'all zero'}")
            print(f"    shift s {result.shift}, q* {result.bin_index} (position {result.bin_position}), "
                  f"X {result.bin_value}, D {result.doppler}")
            verdict = "detected" if result.detected else "not detected"
            print(f"    grid peak (dp {result.grid_row}, tp {result.grid_column}), "
                  f"delay {result.delay_index}, frequency {result.frequency_index}, "
                  f"P {result.power}, P<<S {result.power << partition.threshold_scale()}, "
                  f"T*F {partition.threshold * floor}, {verdict}")
    return trace


def main():
    parser = argparse.ArgumentParser(description="Replay test cases through the reference model")
    parser.add_argument("cases", nargs="+", help="case folders such as tests/cases/workload")
    parser.add_argument("--trace", action="store_true", help="print intermediate values per candidate")
    parser.add_argument("--hop-set", type=int, choices=range(HOP_SETS), help="trace only this hop set")
    args = parser.parse_args()

    failures = 0
    for folder in args.cases:
        name = Path(folder).name
        print(f"{name}: replaying")
        trace = print_trace(args.hop_set) if args.trace else None
        try:
            streams, _ = run_case(folder, trace)
            expected = read_hex_file(Path(folder) / "reports.hex", 16)
        except (ModelError, OSError, ValueError) as error:
            print(f"{name}: FAIL, {error}")
            failures += 1
            continue

        # Compare with the stored reports
        actual = merged_reports(streams)
        mismatches = [i for i in range(max(len(actual), len(expected)))
                      if i >= len(actual) or i >= len(expected) or actual[i] != expected[i]]
        for i in mismatches[:10]:
            got = f"{actual[i]:016x}" if i < len(actual) else "missing"
            want = f"{expected[i]:016x}" if i < len(expected) else "missing"
            print(f"{name}: report {i} is {got}, expected {want}")
        if mismatches:
            print(f"{name}: FAIL, {len(mismatches)} of {len(expected)} reports differ")
            failures += 1
        else:
            print(f"{name}: {len(actual)} reports match")

    if failures:
        print(f"FAIL: {failures} case(s)")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
