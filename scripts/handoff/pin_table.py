#!/usr/bin/env python3
"""Pin order of both levels."""

import argparse
import os
import re
import sys

# Order of the specification, west to east on the south edges and north to
# south on the top's west edge; a bus stands for its bits, LSB first
TOP_SOUTH = [
    ["cand_data", "cand_valid", "cand_ready"],
    ["hit_data", "hit_valid", "hit_ready"],
    ["seed_data", "seed_valid", "seed_ready"],
]
TOP_WEST = [
    ["clk", "rst_n", "pclk", "presetn",
     "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
     "apb_prdata", "apb_pready", "apb_pslverr",
     "bist_done", "bist_fail",
     "scan_mode", "scan_en", "scan_in", "scan_out"],
]
PART_SOUTH = [
    ["bc_valid", "bc_start", "bc_eos", "bc_x", "bc_layer", "bc_vote"],
    ["prm_valid", "prm_addr", "prm_data", "prm_cnt_sel"],
    ["clk", "rst_n", "part_id"],
    ["pk_valid", "pk_found", "pk_hyp", "pk_bin", "pk_layers", "pk_votes",
     "pk_overflow", "pk_busy", "pk_cnt"],
    ["bist_run", "bist_done", "bist_fail", "bist_addr"],
    ["scan_mode", "scan_en", "scan_in", "scan_out"],
]

# Edge, layer and pitch of each level's rows
LEVELS = {
    "top": [("south", "Metal4", 3.36, TOP_SOUTH), ("west", "Metal3", 4.2, TOP_WEST)],
    "part": [("south", "Metal4", 3.84, PART_SOUTH)],
}

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_pins(path):
    """Ports of a DEF with their first shape's layer and centre, in microns."""
    units = 1000
    die = None
    pins = {}
    current = None
    in_pins = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = PIN.match(line)
                if match:
                    current = {"name": match.group(1), "direction": "", "use": "SIGNAL",
                               "layer": None, "shapes": 0}
                    pins[current["name"]] = current
                    rest = match.group(2)
                else:
                    rest = line
                if current is None:
                    continue
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
                if direction:
                    current["direction"] = direction.group(1)
                use = re.search(r"\+\s+USE\s+(\S+)", rest)
                if use:
                    current["use"] = use.group(1)
                layer = LAYER.search(rest)
                if layer:
                    current["shapes"] += 1
                    if current["layer"] is None:
                        current["layer"] = layer.group(1)
                        box = [int(n) for n in layer.groups()[1:]]
                        current["offset"] = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)
                placed = PLACED.search(rest)
                if placed and "x" not in current:
                    dx, dy = current.get("offset", (0.0, 0.0))
                    current["x"] = int(placed.group(1)) / units + dx
                    current["y"] = int(placed.group(2)) / units + dy
    if die is None or not in_pins:
        raise SystemExit(f"pin table: FAIL, {path} has no die area or no PINS section")
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        pin["edge"] = min(distances, key=distances.get)
        pin["position"] = pin["y"] if pin["edge"] in ("west", "east") else pin["x"]
    return die, pins


def bits(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def expand(groups, pins):
    """The expected names of each group, every bus LSB first."""
    buses = {}
    for name in pins:
        base, index = bits(name)
        buses.setdefault(base, []).append(index)
    expanded = []
    problems = []
    for group in groups:
        names = []
        for base in group:
            indices = buses.get(base)
            if not indices:
                problems.append(f"{base} is not a port")
            elif indices == [None]:
                names.append(base)
            else:
                indices = sorted(indices)
                if indices != list(range(len(indices))):
                    problems.append(f"{base} has bits {indices}, not 0 to {len(indices) - 1}")
                names += [f"{base}[{index}]" for index in indices]
        expanded.append(names)
    return expanded, problems


def check_level(level, die, pins):
    problems = []
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    listed = set()
    for edge, layer, pitch, groups in LEVELS[level]:
        expected, missing = expand(groups, signals)
        problems += missing
        for names in expected:
            listed.update(names)
        flat = [name for names in expected for name in names]
        on_edge = [pin for pin in signals.values() if pin["edge"] == edge]
        descending = edge in ("west", "east")
        placed = [pin["name"] for pin in sorted(on_edge, key=lambda pin: pin["position"], reverse=descending)]
        if placed != flat:
            stray = sorted(set(placed) - set(flat))
            absent = sorted(set(flat) - set(placed))
            if stray:
                problems.append(f"{edge} edge holds ports outside its order: {stray[:6]}")
            if absent:
                problems.append(f"{edge} edge lacks {absent[:6]}")
            common = [name for name in placed if name in set(flat)]
            wanted = [name for name in flat if name in set(placed)]
            for place, (found, want) in enumerate(zip(common, wanted)):
                if found != want:
                    problems.append(f"{edge} edge, place {place}: {found} where the order has {want}")
                    break
        for names in expected:
            for name in names:
                if name in signals and signals[name]["layer"] != layer:
                    problems.append(f"{name} on {signals[name]['layer']}, not {layer}")
            for first, second in zip(names, names[1:]):
                if first in signals and second in signals:
                    step = abs(signals[second]["position"] - signals[first]["position"])
                    if abs(step - pitch) > 0.005:
                        problems.append(f"{first} to {second} is {step:.3f} um, not {pitch} um")
    unlisted = sorted(set(signals) - listed)
    if unlisted:
        problems.append(f"ports outside every order: {unlisted[:6]}")
    if level == "top":
        width = die[2] - die[0]
        for third, names in enumerate(TOP_SOUTH):
            for name in signals:
                if bits(name)[0] in names:
                    low, high = die[0] + third * width / 3, die[0] + (third + 1) * width / 3
                    if not low <= signals[name]["x"] <= high:
                        problems.append(f"{name} at {signals[name]['x']:.2f} um is outside its third of the die")
    return problems


def table(rows, headings):
    widths = [max(len(str(row[i])) for row in rows + [headings]) for i in range(len(headings))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def section(title, cell, path, die, pins):
    lines = [title, "-" * len(title), ""]
    lines.append(f"The die of ``{cell}`` is {die[2] - die[0]:.2f} by {die[3] - die[1]:.2f} um, "
                 f"and its ports are read from ``{os.path.basename(path)}``. Positions are the pin centres along the edge, "
                 "x from the west end or y from the south end.")
    lines.append("")
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    signals = [pin for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")]
    signals.sort(key=lambda pin: (order[pin["edge"]],
                                  -pin["position"] if pin["edge"] in ("west", "east") else pin["position"]))
    rows = [(f"``{pin['name']}``", pin["direction"].lower(), pin["edge"], pin["layer"], f"{pin['position']:.2f}")
            for pin in signals]
    lines += table(rows, ["Port", "Dir", "Edge", "Layer", "Position (um)"])
    supplies = [pin for pin in pins.values() if pin["use"] in ("POWER", "GROUND")]
    if supplies:
        lines.append("")
        rows = [(f"``{pin['name']}``", pin["use"].lower(), pin["layer"], pin["shapes"]) for pin in supplies]
        lines += table(rows, ["Supply", "Use", "Layer", "Shapes"])
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-name", default="naivasha_htf")
    parser.add_argument("--part-name", default="htf_part")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read and check each level
    levels = {}
    failed = False
    for level, cell, path in (("top", args.top_name, args.top_def), ("part", args.part_name, args.part_def)):
        die, pins = read_pins(path)
        levels[level] = (cell, path, die, pins)
        count = sum(pin["use"] not in ("POWER", "GROUND") for pin in pins.values())
        print(f"pin table: {cell} has {count} signal ports and {len(pins) - count} supply ports in {path}")
        problems = check_level(level, die, pins)
        for problem in problems:
            print(f"pin table: {cell}: {problem}")
        print(f"pin table: {cell} order {'FAIL' if problems else 'PASS'}")
        failed |= bool(problems)
    if failed:
        print("pin table: FAIL, nothing written")
        return 1

    # Write the table
    title = "Pin order"
    lines = [title, "=" * len(title), "",
             "Generated by scripts/handoff/pin_table.py from the final DEF of each level. "
             "Every signal port is checked against the order of the specification.", ""]
    lines += section(f"Top, {args.top_name}", *levels["top"])
    lines += section(f"Partition, {args.part_name}", *levels["part"])
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"pin table: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
