#!/usr/bin/env python3
# Test case generator

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import nprach_model as model

SUBCARRIER_SPACING = 3750.0
GROUP_SECONDS = (1.4e-3, 1.6e-3)
GAP_SECONDS = 40e-3
NOISE_POWER = 8.0e6
FULL_SCALE = 32768
CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Thresholds measured for about 0.1 % false reports per candidate at R = 1, 8 and 128
THRESHOLD_SHORT = 3520
THRESHOLD_MEDIUM = 3640
THRESHOLD_LONG = 3460


@dataclass
class Preamble:
    candidate: int
    snr_db: float
    delay: float
    doppler: float
    expect: bool
    phase: float = 0.0


@dataclass
class Occasion:
    hop_set: int
    start: int
    exponent: int
    format: int
    preambles: list = field(default_factory=list)


# Delay and Doppler case, strong so that pass 1 is limited by its arithmetic rather than by noise
DOPPLER_HOP_SET = 1
DOPPLER_FORMAT = 0
DOPPLER_NOISE_POWER = 8.0e5
DOPPLER_PREAMBLE = Preamble(5, 20.0, 22e-6, 30.0, True, 1.3)


def group_time(r, g, group_seconds):
    return (4 * r + g) * group_seconds + (GAP_SECONDS if r >= model.GAP_REPETITION else 0.0)


def ideal_delay_index(delay):
    return (16 - 16 * SUBCARRIER_SPACING * delay) % 16


def pack_beat(first, start, samples):
    word = 0
    for half, value in enumerate(samples):
        word |= ((int(value.real) & 0xFFFF) | (int(value.imag) & 0xFFFF) << 16) << (32 * half)
    return start << 65 | first << 64 | word


class CaseBuilder:
    def __init__(self, name, seed, cell_id, gap, groups, unframed_beats=0, noise_power=NOISE_POWER):
        self.name = name
        self.seed = seed
        self.noise_power = noise_power

        # Use the legacy generator because its streams are frozen across numpy releases
        self.random = np.random.RandomState(seed)
        self.cell_id = cell_id
        self.gap = gap
        self.groups = groups
        self.unframed_beats = unframed_beats
        self.hops = model.hop_table(cell_id)
        self.hop_cfg = {}
        self.enable = 0
        self.starts = [0] * groups
        self.occasions = []
        self.noise_scale = np.ones((groups, 2 * model.GROUP_BEATS))
        self.signal = np.zeros((groups, 2 * model.GROUP_BEATS), dtype=complex)

    def configure(self, hop_set, exponent, frame_format, threshold, enabled=True):
        self.hop_cfg[hop_set] = threshold << 16 | frame_format << 4 | exponent
        if enabled:
            self.enable |= 1 << hop_set

    def mark_start(self, hop_set, group):
        self.starts[group] |= 1 << hop_set

    def raise_noise(self, hop_set, first_group, last_group, gain_db):
        columns = slice(12 * hop_set, 12 * hop_set + 12)
        self.noise_scale[first_group:last_group, columns] *= 10 ** (gain_db / 20)

    def add_preamble(self, hop_set, start, exponent, frame_format, preamble, groups=None):
        reps = 1 << exponent
        subcarriers = model.candidate_subcarriers(preamble.candidate, self.hops, 4 * reps)
        amplitude = math.sqrt(self.noise_power * 10 ** (preamble.snr_db / 10))
        for i in range(4 * reps if groups is None else groups):
            r, g = divmod(i, 4)
            stream_group = start + i + (self.gap if reps == 128 and r >= model.GAP_REPETITION else 0)
            k = subcarriers[i]
            t = group_time(r, g, GROUP_SECONDS[frame_format])
            delay_phase = -2 * math.pi * (12 * hop_set + k) * SUBCARRIER_SPACING * preamble.delay
            value = amplitude * np.exp(1j * (2 * math.pi * preamble.doppler * t + preamble.phase + delay_phase))
            self.signal[stream_group, 12 * hop_set + k] += value

    def occasion(self, hop_set, start, preambles=()):
        cfg = self.hop_cfg[hop_set]
        exponent, frame_format = cfg & 0x7, (cfg >> 4) & 1
        self.mark_start(hop_set, start)
        self.occasions.append(Occasion(hop_set, start, exponent, frame_format, list(preambles)))
        for preamble in preambles:
            self.add_preamble(hop_set, start, exponent, frame_format, preamble)

    def registers(self):
        regs = [(model.REG_CELL_ID, self.cell_id), (model.REG_GAP, self.gap)]
        regs += [(model.REG_HOP_CFG + k, cfg) for k, cfg in sorted(self.hop_cfg.items())]
        regs.append((model.REG_ENABLE, self.enable))
        return regs

    def samples(self):
        noise = self.random.standard_normal((self.groups, 2 * model.GROUP_BEATS, 2))
        noise = (noise[..., 0] + 1j * noise[..., 1]) * math.sqrt(self.noise_power / 2) * self.noise_scale
        exact = self.signal + noise
        largest = max(np.abs(exact.real).max(), np.abs(exact.imag).max())
        if largest >= FULL_SCALE - 1:
            raise SystemExit(f"{self.name}: FAIL, a sample reaches {largest:.0f}, over 16 bits")
        return np.round(exact.real) + 1j * np.round(exact.imag), largest

    def beats(self):
        values, largest = self.samples()
        entries = []

        # Open with beats that ingress must drop before the first ing_first
        unframed = self.random.standard_normal((self.unframed_beats, 2, 2)) * math.sqrt(self.noise_power / 2)
        for b in range(self.unframed_beats):
            unframed_samples = np.round(unframed[b, :, 0]) + 1j * np.round(unframed[b, :, 1])
            entries.append(pack_beat(0, 0, unframed_samples))

        for group in range(self.groups):
            for b in range(model.GROUP_BEATS):
                first = int(b == 0)
                start = self.starts[group] if first else 0
                entries.append(pack_beat(first, start, values[group, 2 * b:2 * b + 2]))
        return entries, largest

    def build(self, folder):
        print(f"{self.name}: building {self.groups} symbol groups with seed {self.seed}")
        regs = self.registers()
        beats, largest = self.beats()
        print(f"{self.name}: {len(beats)} beats, largest sample part {largest:.0f}")

        # Run the reference model, keeping each partition's pin traffic for the partition bench
        pins = [[] for _ in range(model.HOP_SETS)]
        top = model.NprachTop(pins=pins)
        for address, data in regs:
            top.write(address, data)
        streams = [[] for _ in range(model.HOP_SETS)]
        for entry in beats:
            for k, word in top.beat((entry >> 64) & 1, (entry >> 65) & 0xF, entry & ((1 << 64) - 1)):
                streams[k].append(word)

        folder.mkdir(parents=True, exist_ok=True)
        model.write_hex_file(folder / "regs.hex", [address << 32 | data for address, data in regs], 10)
        model.write_hex_file(folder / "beats.hex", beats, 18)
        model.write_hex_file(folder / "reports.hex", model.merged_reports(streams), 16)
        model.write_hex_file(folder / "hops.hex", self.hops, 2)
        for k in range(model.HOP_SETS):
            model.write_hex_file(folder / f"smp{k}.hex", pins[k], 20)
            model.write_hex_file(folder / f"det{k}.hex", [word & ~(3 << 60) for word in streams[k]], 16)
        print(f"{self.name}: {len(regs)} register writes, {sum(map(len, streams))} reports written")
        return self.check(streams)

    def check(self, streams):
        failures = 0
        false_reports = 0
        candidates = 0
        for k in range(model.HOP_SETS):
            planned = [occasion for occasion in self.occasions if occasion.hop_set == k]
            chunks = [streams[k][i:i + 13] for i in range(0, len(streams[k]), 13)]
            if len(chunks) != len(planned):
                print(f"{self.name}: hop set {k} reported {len(chunks)} occasions, planned {len(planned)}")
                failures += 1
                continue

            for number, (occasion, chunk) in enumerate(zip(planned, chunks), 1):
                floor = chunk[12] & 0xFFFFFFFF
                print(f"{self.name}: hop set {k} occasion {number} (R {1 << occasion.exponent}, "
                      f"format {occasion.format}), floor F {floor}, "
                      f"detected mask {(chunk[12] >> 44) & 0xFFF:03x}")
                planted = {preamble.candidate: preamble for preamble in occasion.preambles}
                for word in chunk[:12]:
                    candidate = (word >> 56) & 0xF
                    detected = bool((word >> 55) & 1)
                    candidates += 1
                    if candidate not in planted:
                        false_reports += detected
                        continue

                    # Compare a planted preamble with its intended outcome
                    preamble = planted[candidate]
                    group_seconds = GROUP_SECONDS[occasion.format]
                    ideal_step = (preamble.doppler * 4 * group_seconds * 65536 + 32768) % 65536 - 32768
                    ideal_text = f"ideal {ideal_step:.0f}" if occasion.exponent else "no pass 1 at R 1"
                    verdict = "ok" if detected == preamble.expect else "WRONG"
                    print(f"{self.name}:   candidate {candidate:2d} at {preamble.snr_db:+.1f} dB, "
                          f"{preamble.delay * 1e6:.1f} us, {preamble.doppler:+.1f} Hz: "
                          f"{'detected' if detected else 'not detected'} ({verdict}), "
                          f"delay {(word >> 51) & 0xF} (ideal {ideal_delay_index(preamble.delay):.1f}), "
                          f"frequency {(word >> 46) & 0x1F}, D {model.wrap((word >> 32) & 0x3FFF, 14) * 4} "
                          f"({ideal_text}), P {word & 0xFFFFFFFF}")
                    failures += detected != preamble.expect

        print(f"{self.name}: {false_reports} noise-only detections among {candidates} candidate reports")
        return failures


# Cases

def workload():
    builder = CaseBuilder("workload", seed=1101, cell_id=301, gap=2, groups=518)
    builder.configure(0, 7, 0, THRESHOLD_LONG)
    builder.configure(1, 7, 1, THRESHOLD_LONG)
    builder.configure(2, 7, 0, THRESHOLD_LONG)
    builder.configure(3, 7, 1, THRESHOLD_LONG)

    # Stagger the starts so that each hop set frames its own gap
    builder.occasion(0, 1, [
        Preamble(2, -3.0, 10e-6, 5.0, True, 0.4),
        Preamble(7, -7.0, 30e-6, 12.5, True, 2.1),
        Preamble(9, -24.0, 50e-6, -3.0, False, 1.0),
    ])
    builder.occasion(1, 2, [
        Preamble(0, -4.0, 50e-6, -20.0, True, 5.2),
        Preamble(11, -5.0, 0.0, 40.0, True, 0.0),
        Preamble(6, -22.0, 120e-6, 8.0, False, 3.3),
    ])
    builder.occasion(2, 1, [
        Preamble(4, -2.0, 0.0, 0.0, True, 1.7),
        Preamble(5, -5.0, 60e-6, -8.0, True, 4.0),
    ])
    builder.occasion(3, 3, [
        Preamble(1, -5.0, 240e-6, -45.0, True, 2.8),
        Preamble(10, -20.0, 200e-6, 15.0, False, 0.9),
    ])
    return builder


def mixed():
    builder = CaseBuilder("mixed", seed=2202, cell_id=77, gap=3, groups=520, unframed_beats=7)
    builder.configure(0, 0, 0, THRESHOLD_SHORT)
    builder.configure(1, 3, 0, THRESHOLD_MEDIUM)
    builder.configure(2, 7, 1, THRESHOLD_LONG)
    builder.configure(3, 2, 1, THRESHOLD_SHORT, enabled=False)

    # Hop set 0: twenty occasions of one repetition with a restart, the later ten 3 dB noisier
    strong = {3: [Preamble(6, 12.0, 20e-6, 30.0, True, 0.2)],
              7: [Preamble(1, 12.0, 100e-6, -60.0, True, 2.5)],
              16: [Preamble(10, 15.0, 40e-6, 0.0, True, 4.4)]}
    for number in range(10):
        builder.occasion(0, 4 + 4 * number, strong.get(number, ()))
    builder.mark_start(0, 48)
    for number in range(10, 20):
        builder.occasion(0, 50 + 4 * (number - 10), strong.get(number, ()))
    builder.raise_noise(0, 48, 90, 3.0)

    # Hop set 1: a restarted occasion of eight repetitions, then two more
    builder.mark_start(1, 60)
    builder.add_preamble(1, 60, 3, 0, Preamble(3, 6.0, 0.0, 0.0, False), groups=12)
    builder.occasion(1, 72, [Preamble(8, 3.0, 30e-6, -15.0, True, 1.1)])
    builder.occasion(1, 104, [Preamble(3, -14.0, 0.0, 0.0, False, 0.5)])
    builder.occasion(1, 136, [Preamble(0, 6.0, 150e-6, 50.0, True, 3.0)])

    # Hop set 2: one long occasion in format 1
    builder.occasion(2, 2, [
        Preamble(9, -4.0, 150e-6, -35.0, True, 0.6),
        Preamble(2, -21.0, 10e-6, 10.0, False, 2.2),
    ])

    # Hop set 3: starts marked while it is disabled
    for group in range(0, 512, 40):
        builder.mark_start(3, group)
    builder.add_preamble(3, 0, 2, 1, Preamble(5, 10.0, 0.0, 0.0, False))
    return builder


def doppler():
    builder = CaseBuilder("doppler", seed=3303, cell_id=188, gap=2, groups=515, noise_power=DOPPLER_NOISE_POWER)
    builder.configure(DOPPLER_HOP_SET, 7, DOPPLER_FORMAT, THRESHOLD_LONG)
    builder.occasion(DOPPLER_HOP_SET, 1, [DOPPLER_PREAMBLE])
    return builder


def full_set():
    builder = CaseBuilder("full_set", seed=4404, cell_id=455, gap=2, groups=33)
    for k in range(model.HOP_SETS):
        builder.configure(k, 0, k % 2, THRESHOLD_SHORT)
    for k in range(model.HOP_SETS):
        for number in range(7):
            builder.occasion(k, 1 + 4 * number)
        builder.occasion(k, 29, [Preamble(c, 13.0, (20 * c + 5 * k) * 1e-6, 40.0 * (c - 6) + 7.0 * k,
                                          True, 0.5 * c) for c in range(model.CANDIDATES)])
    return builder


def levels():
    builder = CaseBuilder("levels", seed=5505, cell_id=412, gap=2, groups=520)
    builder.configure(0, 3, 1, THRESHOLD_MEDIUM)
    builder.configure(1, 7, 0, THRESHOLD_LONG)
    builder.configure(2, 6, 1, THRESHOLD_LONG)
    builder.configure(3, 2, 0, THRESHOLD_SHORT)

    # Hop set 0: three occasions of eight repetitions in format 1
    builder.occasion(0, 2, [Preamble(5, 3.0, 40e-6, 20.0, True, 0.7)])
    builder.occasion(0, 40, [Preamble(11, -12.0, 0.0, 0.0, False, 1.9)])
    builder.occasion(0, 80, [Preamble(2, 6.0, 90e-6, -30.0, True, 2.6)])

    # Hop set 1: one long occasion in format 0
    builder.occasion(1, 1, [
        Preamble(3, -3.0, 20e-6, 12.0, True, 0.3),
        Preamble(8, -23.0, 70e-6, -5.0, False, 1.4),
    ])

    # Hop set 2: two occasions of 64 repetitions in format 1
    builder.occasion(2, 3, [Preamble(7, -2.0, 110e-6, -25.0, True, 3.1)])
    builder.occasion(2, 260, [Preamble(0, -20.0, 0.0, 5.0, False, 0.2)])

    # Hop set 3: occasions of four repetitions
    for number in range(8):
        builder.occasion(3, 4 + 20 * number, [Preamble(number + 2, 8.0, 10e-6 * number, 15.0 * number, True, 0.4 * number)]
                         if number % 3 == 0 else ())
    return builder


def back_to_back():
    builder = CaseBuilder("back_to_back", seed=6606, cell_id=233, gap=2, groups=13)
    builder.configure(3, 0, 1, THRESHOLD_SHORT)

    # Hop set 3: occasions of one repetition back to back, each start right after the last beat of the one before
    for number in range(3):
        builder.occasion(3, 1 + 4 * number, [Preamble(3 + 4 * number, 12.0, 30e-6, 20.0, True, 0.8)])
    return builder


CASES = {"workload": workload, "mixed": mixed, "doppler": doppler, "full_set": full_set, "levels": levels, "back_to_back": back_to_back}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases")
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to build (default all)")
    parser.add_argument("--output", type=Path, default=CASES_FOLDER, help="folder that holds the cases")
    args = parser.parse_args()

    failures = 0
    for name in args.names:
        if name not in CASES:
            print(f"unknown case {name}")
            return 1
        failures += CASES[name]().build(args.output / name)

    if failures:
        print(f"FAIL: {failures} outcome(s) differ from the scenario")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
