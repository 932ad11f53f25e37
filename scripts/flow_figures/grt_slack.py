#!/usr/bin/env python3
# Global-route slack against extracted slack

import argparse
import sys

import numpy as np

from pending import settle


def fail(message):
    print(f"grt slack: {message}", file=sys.stderr)
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                pin, slack = line.rstrip("\n").split("\t")
                slacks[pin] = float(slack)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("global_route", help="endpoint slacks on global-route parasitics")
parser.add_argument("extracted", help="endpoint slacks on extracted parasitics")
parser.add_argument("--endpoints", type=int, default=500)
parser.add_argument("--tolerance", type=float, default=0.3, help="target, ns")
parser.add_argument("--pending", default="", help="the signoff/pending key that may hold a miss")
args = parser.parse_args()

# Take the worst endpoints of the extracted layout
global_route = read_slacks(args.global_route)
extracted = read_slacks(args.extracted)
print(f"grt slack: {len(global_route)} endpoints after global route, {len(extracted)} extracted")
if len(extracted) < args.endpoints:
    fail(f"only {len(extracted)} constrained endpoints on the extracted layout, {args.endpoints} asked")
worst = sorted(extracted, key=extracted.get)[:args.endpoints]

# Match them after global route
matched = [pin for pin in worst if pin in global_route]
if len(matched) < args.endpoints:
    missing = [pin for pin in worst if pin not in global_route]
    fail(f"{len(matched)} of {args.endpoints} endpoints matched, first missing {missing[0]}")
difference = np.array([global_route[pin] - extracted[pin] for pin in matched])
spread = np.abs(difference)
beyond = int(np.sum(spread > args.tolerance))
print(f"grt slack: {len(matched)} endpoints from {extracted[worst[0]]:.3f} to {extracted[worst[-1]]:.3f} ns "
      f"extracted, global route reads {difference.mean():+.3f} ns on average")

# List the largest differences
print(f"\n{'endpoint':60} {'global route':>12} {'extracted':>10} {'difference':>10}")
for index in np.argsort(-spread)[:10]:
    pin = matched[index]
    print(f"{pin[-60:]:60} {global_route[pin]:12.3f} {extracted[pin]:10.3f} {difference[index]:+10.3f}")
print()

verdict = "" if beyond == 0 else " miss"
print(f"FIGURE grt_slack_worst_ns {spread.max():.3f}{verdict}")
print(f"FIGURE grt_slack_mean_ns {spread.mean():.3f}")
print(f"FIGURE grt_slack_p95_ns {np.percentile(spread, 95):.3f}")
print(f"FIGURE grt_slack_beyond_count {beyond}{verdict}")

settle("grt slack", beyond > 0, args.pending)
