#!/usr/bin/env python3
"""Bench figures of two sign-off runs, run by run."""

import argparse
import glob
import os
import re
import sys


def figures(path):
    """Return the sorted FIGURE lines of a bench run's log."""
    with open(path, errors="replace") as handle:
        return sorted(line.strip() for line in handle if line.startswith("FIGURE "))


def run_name(path, ignored):
    """Return a run's name from its log's, without the plusargs ignored."""
    name = os.path.basename(path)
    for arg in ignored:
        name = re.sub(r",%s(=[^,]*?)?(?=,|\.log$)" % re.escape(arg), "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="bench folder of the released configuration's run")
    parser.add_argument("other", help="bench folder of the changed configuration's run")
    parser.add_argument("--ignore-arg", action="append", default=[],
                        help="a plusarg that pairs runs regardless of its value, such as period_ns")
    args = parser.parse_args()

    # Pair the runs by their log's name
    base_logs = sorted(glob.glob(os.path.join(args.base, "run.*.log")))
    if not base_logs:
        print(f"figures: FAIL, no bench run in {args.base}")
        sys.exit(1)
    others = {}
    for other_log in glob.glob(os.path.join(args.other, "run.*.log")):
        others.setdefault(run_name(other_log, args.ignore_arg), []).append(other_log)
    faults = 0
    lines = 0
    for base_log in base_logs:
        name = run_name(base_log, args.ignore_arg)
        matches = others.pop(name, [])
        if len(matches) > 1:
            print(f"figures: FAIL, {name} pairs with {len(matches)} runs in {args.other}")
            faults += 1
            continue
        other_log = matches[0] if matches else None
        if other_log is None:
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
    for name in sorted(others):
        print(f"figures: FAIL, {name} in {args.other} has no run in {args.base}")
        faults += 1
    if faults:
        print(f"figures: FAIL, {faults} of {len(base_logs)} runs")
        sys.exit(1)
    print(f"figures: PASS, all {len(base_logs)} runs print the same {lines} FIGURE lines")


if __name__ == "__main__":
    main()
