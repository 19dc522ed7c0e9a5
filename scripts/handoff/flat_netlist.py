#!/usr/bin/env python3
"""Flat netlist of the top and its partition."""

import argparse
import collections
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\S+)")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    modules = []
    cells = collections.Counter()
    for line in text.splitlines():
        match = MODULE.match(line)
        if match:
            modules.append(match.group(1))
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
            cells[match.group(1)] += 1
    return text, modules, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("--top-name", default="naivasha_htf")
    parser.add_argument("--part-name", default="htf_part")
    parser.add_argument("--cell-prefix", default="sg13g2_")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both levels
    top_text, top_modules, top_cells = read_netlist(args.top)
    part_text, part_modules, part_cells = read_netlist(args.part)
    print(f"flat netlist: {args.top} holds {top_modules}, {sum(top_cells.values())} instances")
    print(f"flat netlist: {args.part} holds {part_modules}, {sum(part_cells.values())} instances")
    failures = []
    if top_modules != [args.top_name]:
        failures.append(f"{args.top} should hold {args.top_name} alone, not {top_modules}")
    if part_modules != [args.part_name]:
        failures.append(f"{args.part} should hold {args.part_name} alone, not {part_modules}")
    if top_cells[args.part_name] == 0:
        failures.append(f"{args.top_name} instantiates no {args.part_name}")

    # Check that only kit cells and the SRAM macros stay open
    cells = top_cells + part_cells
    defined = {args.top_name, args.part_name}
    open_cells = sorted(cell for cell in cells
                        if cell not in defined and not cell.startswith(args.cell_prefix))
    unknown = [cell for cell in open_cells if cell not in args.macros]
    if unknown:
        failures.append(f"modules left undefined: {unknown}")
    for cell in open_cells:
        print(f"flat netlist: black box {cell}, {cells[cell]} instances")
    print(f"flat netlist: {args.part_name} {top_cells[args.part_name]} instances, "
          f"{sum(n for c, n in cells.items() if c.startswith(args.cell_prefix))} kit cells "
          f"in {len([c for c in cells if c.startswith(args.cell_prefix)])} types")
    if failures:
        for failure in failures:
            print(f"flat netlist: FAIL, {failure}")
        return 1

    # Write the partition ahead of the top
    with open(args.out, "w") as stream:
        stream.write(f"// {args.top_name} with {args.part_name}, from the final layouts of both levels\n")
        stream.write(f"// Black boxes: {' '.join(open_cells)} and the {args.cell_prefix}* kit cells\n\n")
        stream.write(part_text.rstrip() + "\n\n")
        stream.write(top_text.rstrip() + "\n")
    print(f"flat netlist: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
