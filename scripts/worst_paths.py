#!/usr/bin/env python3
"""Worst setup and hold paths of timing reports."""

import argparse
import re
import sys


def worst_paths(path):
    """Return the worst path of each type (max, min) in a report."""
    worst = {}
    start = end = kind = None
    for line in open(path):
        match = re.match(r"Startpoint: (\S+)", line)
        if match:
            start, end, kind = match.group(1), None, None
            continue
        match = re.match(r"Endpoint: (\S+)", line)
        if match:
            end = match.group(1)
            continue
        match = re.match(r"Path Type: (max|min)", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and start and end and kind:
            slack = float(match.group(1))
            if kind not in worst or slack < worst[kind][0]:
                worst[kind] = (slack, start, end)
            start = end = kind = None
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LABEL=FILE pairs")
    args = parser.parse_args()

    # Print one row for each report and path type
    faults = 0
    for entry in args.reports:
        label, _, path = entry.partition("=")
        try:
            worst = worst_paths(path)
        except OSError as error:
            print(f"worst paths: FAIL, {label}: {error}")
            faults += 1
            continue
        for kind, name in (("max", "setup"), ("min", "hold")):
            if kind not in worst:
                print(f"worst paths: FAIL, {label}: no {name} path in {path}")
                faults += 1
                continue
            slack, start, end = worst[kind]
            print(f"{label:<22} {name:<5} {slack:7.3f}  {start} -> {end}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
