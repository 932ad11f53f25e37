#!/usr/bin/env python3
# Layer RC of the set-up against OpenRCX

import argparse
import csv
import sys

import numpy as np

from pending import settle


def fail(message):
    print(f"layer rc: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def fit(columns, target):
    coefficients, _, rank, _ = np.linalg.lstsq(columns, target, rcond=None)
    if rank < columns.shape[1]:
        fail("the fit is rank-deficient, so some layer or via count carries no information")
    residual = target - columns @ coefficients
    freedom = max(len(target) - columns.shape[1], 1)
    variance = residual @ residual / freedom
    errors = np.sqrt(np.diag(variance * np.linalg.inv(columns.T @ columns)))
    explained = 1 - residual @ residual / np.sum((target - target.mean()) ** 2)
    return coefficients, errors, explained


parser = argparse.ArgumentParser()
parser.add_argument("wires", help="per-net lengths, vias and extracted RC")
parser.add_argument("setrc", help="layer and via RC of the set-up")
parser.add_argument("--tolerance", type=float, default=5.0, help="target, percent")
parser.add_argument("--pending", default="", help="the signoff/pending key that may hold a miss")
parser.add_argument("--dominant", type=float, default=0.9, help="length share of a single-layer net")
args = parser.parse_args()

# Read the nets
nets = read_table(args.wires)
setrc = {row["layer"]: row for row in read_table(args.setrc)}
if len(nets) < 50:
    fail(f"only {len(nets)} routed signal nets in {args.wires}")
routing = [name for name, row in setrc.items() if row["type"] == "ROUTING"]
cuts = [name for name, row in setrc.items() if row["type"] == "CUT"]
length = {name: np.array([float(net[name]) for net in nets]) for name in routing}
vias = {name: np.array([float(net[name]) for net in nets]) for name in cuts}
capacitance = np.array([float(net["capacitance_ff"]) for net in nets])
resistance = np.array([float(net["resistance_ohm"]) for net in nets])
total_length = sum(length.values())
print(f"layer rc: {len(nets)} signal nets, {total_length.sum() / 1000:.1f} mm of wire, "
      f"{int(sum(v.sum() for v in vias.values()))} vias")

# Choose the layers to judge
used = [name for name in routing if length[name].sum() > 0]
judged = [name for name in ("Metal2", "Metal3", "Metal4", "Metal5") if name in routing]
judged += [name for name in routing if name == "TopMetal1" and name in used]
for name in judged:
    if name not in used:
        fail(f"no routed length on {name}, so its RC can't be measured")
used_cuts = [name for name in cuts if vias[name].sum() > 0]

# Fit capacitance and resistance against lengths and via counts
# Capacitance gets a constant term per net for the wire ends and the pin access, which no length
# explains. Resistance has none, because every ohm lies in a wire or a via.
regressors = [length[name] for name in used] + [vias[name] for name in used_cuts]
c_columns = np.column_stack(regressors + [np.ones(len(nets))])
r_columns = np.column_stack(regressors)
c_fit, c_error, c_explained = fit(c_columns, capacitance)
r_fit, r_error, r_explained = fit(r_columns, resistance)
print(f"layer rc: fit explains {100 * c_explained:.2f}% of the capacitance and "
      f"{100 * r_explained:.2f}% of the resistance, {c_fit[-1]:.3f} fF a net fixed")

# Cross-check on nets that run mostly on one layer
share = {name: np.divide(length[name], total_length, out=np.zeros(len(nets)), where=total_length > 0)
         for name in used}

# Compare per layer
rows = []
worst = 0.0
for name in judged:
    index = used.index(name)
    r_setup = float(setrc[name]["resistance"])
    c_setup = float(setrc[name]["capacitance"])
    r_ratio = r_setup / r_fit[index]
    c_ratio = c_setup / c_fit[index]
    single = share[name] >= args.dominant
    single_c = capacitance[single].sum() / length[name][single].sum() if single.any() else float("nan")
    deviation = 100 * max(abs(r_ratio - 1), abs(c_ratio - 1))
    worst = max(worst, deviation)
    rows.append((name, length[name].sum() / 1000, r_setup, r_fit[index], r_error[index], r_ratio,
                 c_setup, c_fit[index], c_error[index], c_ratio, int(single.sum()), single_c,
                 "yes" if deviation <= args.tolerance else "no"))

print()
print(f"{'layer':10} {'mm':>7} {'R set-up':>9} {'R RCX':>14} {'ratio':>6} "
      f"{'C set-up':>9} {'C RCX':>14} {'ratio':>6} {'nets':>5} {'C single':>9} {'within':>6}")
print(f"{'':10} {'':>7} {'ohm/um':>9} {'ohm/um':>14} {'':>6} {'fF/um':>9} {'fF/um':>14} {'':>6} "
      f"{'':>5} {'fF/um':>9} {f'{args.tolerance:g}%':>6}")
for row in rows:
    print(f"{row[0]:10} {row[1]:7.2f} {row[2]:9.4f} {row[3]:7.4f}+-{row[4]:<5.4f} {row[5]:6.3f} "
          f"{row[6]:9.4f} {row[7]:7.4f}+-{row[8]:<5.4f} {row[9]:6.3f} {row[10]:5d} {row[11]:9.4f} {row[12]:>6}")

# Show the vias
print()
for name in used_cuts:
    index = len(used) + used_cuts.index(name)
    print(f"{name:10} {int(vias[name].sum()):7d} vias, set-up {float(setrc[name]['resistance']):.3f} ohm, "
          f"RCX {r_fit[index]:.3f} +- {r_error[index]:.3f} ohm")

# Compare whole nets
estimate_c = sum(length[name] * float(setrc[name]["capacitance"]) for name in used)
estimate_r = sum(length[name] * float(setrc[name]["resistance"]) for name in used)
estimate_r = estimate_r + sum(vias[name] * float(setrc[name]["resistance"]) for name in used_cuts)
print(f"\nall nets, set-up over RCX: capacitance {estimate_c.sum() / capacitance.sum():.3f}, "
      f"resistance {estimate_r.sum() / resistance.sum():.3f}")

print()
for row in rows:
    for quantity, ratio in (("r", row[5]), ("c", row[9])):
        verdict = "" if abs(ratio - 1) * 100 <= args.tolerance else " miss"
        print(f"FIGURE layer_{quantity}_ratio_{row[0]} {ratio:.3f}{verdict}")
verdict = "" if worst <= args.tolerance else " miss"
print(f"FIGURE layer_rc_worst_percent {worst:.1f}{verdict}")

settle("layer rc", worst > args.tolerance, args.pending)
