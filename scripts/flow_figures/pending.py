# Verdict of a flow figure against signoff/pending

import sys


def settle(name, missed, key, pending="signoff/pending"):
    """Exit 1 on a miss that no pending row covers, and on a row left with nothing to cover."""
    rows = []
    if key:
        try:
            with open(pending) as stream:
                rows = [line.split()[0] for line in stream if line.strip() and not line.startswith("#")]
        except OSError as error:
            print(f"{name}: cannot read {pending}: {error}", file=sys.stderr)
            sys.exit(1)
    listed = key in rows
    if missed and listed:
        print(f"{name}: missed, and the miss stands in {pending} under {key}")
    elif missed:
        print(f"{name}: FAIL, missed with no row in {pending}", file=sys.stderr)
        sys.exit(1)
    elif listed:
        print(f"{name}: FAIL, met, so the row {key} in {pending} must go", file=sys.stderr)
        sys.exit(1)
    else:
        print(f"{name}: met")
