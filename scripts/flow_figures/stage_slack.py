#!/usr/bin/env python3
# Setup slack from stage to stage

import argparse
import sys


def fail(message):
    print(f"stage slack: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("slacks", nargs="+", help="endpoint slacks of each stage, in flow order")
parser.add_argument("--margins", nargs="*", type=float, default=[],
                    help="the most WNS that each stage may lose at the next, for the first stages")
args = parser.parse_args()

# Sum up each stage
stages = []
for path in args.slacks:
    slacks = []
    parasitics = "unknown"
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#"):
                    parasitics = line.split()[-1]
                    continue
                slacks.append(float(line.split("\t")[1]))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not slacks:
        fail(f"no endpoint in {path}")
    stage = path.rsplit("/", 1)[-1].rsplit(".", 1)[0]
    worst = min(slacks)
    total = sum(slack for slack in slacks if slack < 0)
    stages.append((stage, parasitics, len(slacks), worst, total))

# Show what each stage loses at the next
print(f"{'stage':10} {'parasitics':15} {'endpoints':>9} {'WNS ns':>8} {'TNS ns':>10} {'WNS loss':>9} {'TNS loss':>9}")
previous = None
for stage, parasitics, count, worst, total in stages:
    if previous is None:
        loss = f"{'':>9} {'':>9}"
    else:
        loss = f"{previous[0] - worst:9.3f} {previous[1] - total:9.3f}"
    print(f"{stage:10} {parasitics:15} {count:9d} {worst:8.3f} {total:10.3f} {loss}")
    previous = (worst, total)
print()
for stage, _, _, worst, total in stages:
    print(f"FIGURE stage_wns_{stage}_ns {worst:.3f}")
    print(f"FIGURE stage_tns_{stage}_ns {total:.3f}")

# Judge each loss against its stage's margin
if len(args.margins) >= len(stages):
    fail(f"{len(args.margins)} margins for {len(stages) - 1} steps")
missed = 0
for (stage, _, _, before, _), (following, _, _, after, _), margin in zip(stages, stages[1:], args.margins):
    loss = before - after
    verdict = "met" if loss <= margin + 1e-9 else "MISSED"
    missed += verdict == "MISSED"
    print(f"stage slack: {stage} to {following} loses {loss:.3f} ns against a margin of {margin:.3f} ns: {verdict}")
if args.margins:
    print("STAGE MARGINS " + ("FAIL" if missed else "PASS"))
    sys.exit(1 if missed else 0)
