#!/usr/bin/env python3
"""Bench figures of two sign-off runs, run by run."""

import argparse
import glob
import os
import sys


def figures(path):
    """Return the sorted FIGURE lines of a bench run's log."""
    with open(path, errors="replace") as handle:
        return sorted(line.strip() for line in handle if line.startswith("FIGURE "))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="bench folder of the released configuration's run")
    parser.add_argument("other", help="bench folder of the changed configuration's run")
    args = parser.parse_args()

    # Pair the runs by their log's name
    base_logs = sorted(glob.glob(os.path.join(args.base, "run.*.log")))
    if not base_logs:
        print(f"figures: FAIL, no bench run in {args.base}")
        sys.exit(1)
    faults = 0
    lines = 0
    for base_log in base_logs:
        name = os.path.basename(base_log)
        other_log = os.path.join(args.other, name)
        if not os.path.exists(other_log):
            print(f"figures: FAIL, {name} has no run in {args.other}")
            faults += 1
            continue

        # Compare the figures
        base = figures(base_log)
        other = figures(other_log)
        if base == other:
            print(f"figures: {name}: {len(base)} FIGURE lines equal")
            lines += len(base)
            continue
        faults += 1
        print(f"figures: FAIL, {name}: FIGURE lines differ")
        for line in sorted(set(base) - set(other)):
            print(f"  only in {args.base}: {line}")
        for line in sorted(set(other) - set(base)):
            print(f"  only in {args.other}: {line}")
    if faults:
        print(f"figures: FAIL, {faults} of {len(base_logs)} runs")
        sys.exit(1)
    print(f"figures: PASS, all {len(base_logs)} runs print the same {lines} FIGURE lines")


if __name__ == "__main__":
    main()
