#!/usr/bin/env python3
"""Broken scan chain for the shift check"""

import argparse
import re
import sys
from pathlib import Path

import scan_shift


def main():
    parser = argparse.ArgumentParser(description="Copy a partition netlist with one chain cut in the middle")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("broken", type=Path)
    parser.add_argument("--chain", type=int, default=1)
    args = parser.parse_args()

    # Find the flip-flop in the middle of the chain
    level = scan_shift.Level(scan_shift.read_netlist(args.netlist)[scan_shift.PART], scan_shift.cell_models())
    chain = scan_shift.trace_chain(level, args.chain, {})
    if chain.error or len(chain.flops) < 3:
        sys.exit(f"break_chain: chain {args.chain} is not whole to begin with")
    victim = chain.flops[len(chain.flops) // 2]

    # Tie its scan input to 0
    text = args.netlist.read_text()
    name = re.escape("\\" + victim + " ") if re.search(r"[^A-Za-z0-9_]", victim) else re.escape(victim) + r"\b"
    instance = re.compile(r"(\s" + name + r"\s*\([^;]*?\.SCD\()([^)]*)(\))", re.S)
    text, count = instance.subn(r"\g<1>1'b0\g<3>", text)
    if count != 1:
        sys.exit(f"break_chain: found {count} places for SCD of {victim}")
    args.broken.write_text(text)
    print(f"break_chain: SCD of {victim}, flip-flop {len(chain.flops) // 2 + 1} of {len(chain.flops)} "
          f"on chain {args.chain}, tied to 0 in {args.broken}")


if __name__ == "__main__":
    main()
