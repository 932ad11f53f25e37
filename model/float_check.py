#!/usr/bin/env python3
# Delay and Doppler check in floating point

import argparse
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases as cases
import nprach_model as model

PRODUCTS = 4 * (128 - 2)
CORDIC_ALLOWANCE = 4
NOISE_SIGMAS = 4
ARITHMETIC_TOLERANCE = 16


def circular_distance(a, b, length):
    distance = (a - b) % length
    return min(distance, length - distance)


def wrap_step(value):
    return (value + 32768) % 65536 - 32768


def main():
    preamble = cases.DOPPLER_PREAMBLE
    parser = argparse.ArgumentParser(description="Compare the doppler case with a floating-point calculation")
    parser.add_argument("--case", type=Path, default=cases.CASES_FOLDER / "doppler", help="case folder")
    parser.add_argument("--doppler", type=float, default=preamble.doppler, help="expected Doppler in Hz")
    parser.add_argument("--delay", type=float, default=preamble.delay * 1e6, help="expected delay in us")
    args = parser.parse_args()

    hop_set = cases.DOPPLER_HOP_SET
    candidate = preamble.candidate
    group_seconds = cases.GROUP_SECONDS[cases.DOPPLER_FORMAT]
    repetition_seconds = 4 * group_seconds
    delay = args.delay * 1e-6
    print(f"float_check: hop set {hop_set}, candidate {candidate}, expecting {args.doppler:+.2f} Hz "
          f"and {args.delay:.2f} us at R 128, format {cases.DOPPLER_FORMAT}")

    # Derive the ideal values
    ideal_step = args.doppler * repetition_seconds * 65536
    ideal_delay = (16 - 16 * cases.SUBCARRIER_SPACING * delay) % 16
    expected_delay = round(ideal_delay) % 16
    expected_frequency = 0
    frequency_bin = 1 / (32 * 16 * group_seconds)
    print(f"float_check: ideal D {ideal_step:.1f}, ideal delay index {ideal_delay:.2f} (bin {expected_delay}), "
          f"frequency index {expected_frequency} after ideal derotation, {frequency_bin:.3f} Hz a bin")

    # Run the bit-exact model on the case
    captured = {}

    def trace(k, partition, mean, floor, results):
        if k == hop_set:
            captured["result"] = results[candidate]
            captured["partition"] = partition

    try:
        streams, top = model.run_case(args.case, trace)
    except (model.ModelError, OSError, ValueError) as error:
        print(f"float_check: FAIL, cannot run the case: {error}")
        return 1
    if "result" not in captured:
        print(f"float_check: FAIL, hop set {hop_set} completed no occasion")
        return 1
    result = captured["result"]
    partition = captured["partition"]
    print(f"float_check: model D {result.doppler}, q* {result.bin_index}, delay index {result.delay_index}, "
          f"frequency index {result.frequency_index}, P {result.power}, "
          f"{'detected' if result.detected else 'not detected'}")

    # Recompute pass 1 in floating point from the stored samples
    subcarriers = model.candidate_subcarriers(candidate, top.hops, 512)
    bins = np.zeros(model.BIN_COUNT, dtype=complex)
    steps = []
    for r in range(1, 128):
        if r == model.GAP_REPETITION:
            continue
        for g in range(4):
            k1, k0 = subcarriers[4 * r + g], subcarriers[4 * (r - 1) + g]
            y1 = complex(*partition.sample(r, g, k1))
            y0 = complex(*partition.sample(r - 1, g, k0))
            bins[(k1 - k0) % model.BIN_COUNT] += y1 * y0.conjugate()
            steps.append(k1 - k0)
    spectrum = np.fft.fft(bins)
    float_bin = int(np.argmax(np.abs(spectrum)))
    float_step = np.angle(spectrum[float_bin]) / (2 * math.pi) * 65536
    print(f"float_check: floating-point pass 1 on the same samples: q* {float_bin}, D {float_step:.1f}")

    # Build the tolerance from the resolution of pass 1
    mean_step = float(np.mean(steps))
    mismatch_bias = 65536 * abs(mean_step) / 64
    snr = 10 ** (preamble.snr_db / 10)
    noise_sigma = math.sqrt((1 + 2 * snr) / (2 * PRODUCTS * snr * snr)) / (2 * math.pi) * 65536
    tolerance = mismatch_bias + NOISE_SIGMAS * noise_sigma + CORDIC_ALLOWANCE
    print(f"float_check: tolerance on D {tolerance:.0f} units ({tolerance / 65536 / repetition_seconds:.2f} Hz): "
          f"{mismatch_bias:.0f} for half a step bin of delay at mean step {mean_step:+.3f}, "
          f"{NOISE_SIGMAS * noise_sigma:.0f} for {NOISE_SIGMAS} sigma of noise at {preamble.snr_db:+.0f} dB, "
          f"{CORDIC_ALLOWANCE} for the CORDIC")

    # Compare
    failures = []
    step_error = wrap_step(result.doppler - ideal_step)
    if abs(step_error) > tolerance:
        failures.append(f"D differs from the ideal step by {step_error:.0f} units, over {tolerance:.0f}")
    arithmetic_error = wrap_step(result.doppler - float_step)
    if abs(arithmetic_error) > ARITHMETIC_TOLERANCE:
        failures.append(f"D differs from floating-point pass 1 by {arithmetic_error:.0f} units, "
                        f"over {ARITHMETIC_TOLERANCE}")
    if circular_distance(result.delay_index, expected_delay, 16) > 1:
        failures.append(f"delay index {result.delay_index} is more than one bin from {expected_delay}")
    if circular_distance(result.frequency_index, expected_frequency, 32) > 1:
        failures.append(f"frequency index {result.frequency_index} is more than one bin from {expected_frequency}")
    if not result.detected:
        failures.append("the preamble is not detected")

    print(f"float_check: D error {step_error:+.1f} units against the ideal step, "
          f"{arithmetic_error:+.1f} against floating-point pass 1")
    for failure in failures:
        print(f"float_check: FAIL, {failure}")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
