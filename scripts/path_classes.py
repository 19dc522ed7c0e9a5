#!/usr/bin/env python3
# Failing endpoints by class

import argparse
import csv
import re
import sys
from pathlib import Path

LEVELS = ("part", "top", "flat")
CHECKS = ("setup", "hold")
OTHER = "other"
COLUMNS = ("check", "slack", "startpoint", "endpoint")


def read_classes(path):
    rules = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"path_classes: {path}:{number}: expected 4 fields, found {len(fields)}")
        name, levels, start, end = (field.strip() for field in fields)
        levels = set(LEVELS) if levels == "*" else set(levels.split(","))
        if not levels <= set(LEVELS) or name == OTHER:
            sys.exit(f"path_classes: {path}:{number}: bad class or levels")
        try:
            patterns = [None if text == "-" else re.compile(text) for text in (start, end)]
        except re.error as error:
            sys.exit(f"path_classes: {path}:{number}: {error}")
        rules.append((name, levels, *patterns))
    if not rules:
        sys.exit(f"path_classes: no rules in {path}")
    return rules


def classify(rules, level, start, end):
    for name, levels, start_pattern, end_pattern in rules:
        if level not in levels:
            continue
        if start_pattern and not start_pattern.search(start):
            continue
        if end_pattern and not end_pattern.search(end):
            continue
        return name
    return OTHER


def read_listing(path):
    # File names follow level_mode_corner.tsv
    parts = path.stem.split("_")
    if len(parts) != 3 or parts[0] not in LEVELS:
        sys.exit(f"path_classes: {path}: name is not level_mode_corner.tsv")
    with open(path, newline="") as listing:
        reader = csv.DictReader(listing, delimiter="\t", quoting=csv.QUOTE_NONE)
        if reader.fieldnames is None or not set(COLUMNS) <= set(reader.fieldnames):
            sys.exit(f"path_classes: {path}: no header with {', '.join(COLUMNS)}")
        rows = list(reader)
    for row in rows:
        if row.get("check") not in CHECKS or row.get("endpoint") is None:
            sys.exit(f"path_classes: {path}: malformed row {row}")
        row["slack"] = float(row["slack"])
    return tuple(parts), rows


def order_key(listing):
    level, mode, corner = listing[0]
    modes = ("func", "mbist", "shift")
    corners = ("slow", "fast")
    return (LEVELS.index(level), modes.index(mode) if mode in modes else len(modes), mode,
            corners.index(corner) if corner in corners else len(corners), corner)


def tabulate(rules, key, rows, worst_count):
    level = key[0]
    order = [name for name, *_ in rules]
    order = list(dict.fromkeys(order)) + [OTHER]
    tables = {}
    for check in CHECKS:
        classes = {name: [] for name in order}
        for row in rows:
            if row["check"] == check:
                classes[classify(rules, level, row["startpoint"], row["endpoint"])].append(row)
        lines = []
        for name in order:
            members = sorted(classes[name], key=lambda row: row["slack"])
            if not members and name != OTHER:
                continue
            worst = members[0]["slack"] if members else None
            total = sum(row["slack"] for row in members)
            lines.append((name, len(members), worst, total, members[:worst_count]))
        tables[check] = lines
    return tables


def slack_text(value):
    return "-" if value is None else f"{value:.3f}"


def print_text(key, tables):
    level, mode, corner = key
    for check in CHECKS:
        lines = tables[check]
        failing = sum(count for _, count, *_ in lines)
        print(f"{level} {mode} {corner} {check}: {failing} failing endpoints")
        print(f"  {'class':<22} {'count':>6} {'worst':>8} {'total':>9}")
        for name, count, worst, total, _ in lines:
            print(f"  {name:<22} {count:>6} {slack_text(worst):>8} {total:>9.3f}")
        for name, count, _, _, members in lines:
            for row in members:
                print(f"    {name}: {row['slack']:.3f} {row['startpoint']} -> {row['endpoint']}")


def print_rst(key, tables):
    level, mode, corner = key
    rows = []
    for check in CHECKS:
        for name, count, worst, total, _ in tables[check]:
            rows.append((check, name, str(count), slack_text(worst), f"{total:.3f}"))
    head = ("Check", "Class", "Endpoints", "Worst (ns)", "Total (ns)")
    widths = [max(len(cell) for cell in column) for column in zip(head, *rows)]
    rule = " ".join("=" * width for width in widths)
    print(f".. table:: {level} {mode} {corner}\n")
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description="Count failing endpoints by class.")
    parser.add_argument("--classes", required=True, help="class table (TSV)")
    parser.add_argument("--worst", type=int, default=3, help="worst paths listed per class")
    parser.add_argument("--rst", action="store_true", help="write reStructuredText tables")
    parser.add_argument("listings", nargs="+", type=Path, help="level_mode_corner.tsv files")
    args = parser.parse_args()

    rules = read_classes(args.classes)
    missing = [str(path) for path in args.listings if not path.is_file()]
    if missing:
        sys.exit("path_classes: missing listing " + ", ".join(missing))

    # Tabulate every listing, level by level
    listings = sorted((read_listing(path) for path in args.listings), key=order_key)
    for key, rows in listings:
        tables = tabulate(rules, key, rows, args.worst)
        if args.rst:
            print_rst(key, tables)
        else:
            print_text(key, tables)


if __name__ == "__main__":
    main()
