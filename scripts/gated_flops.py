#!/usr/bin/env python3
"""Flops behind clock gates, by unit, in a synthesis netlist."""

import collections
import re
import sys


def main():
    if len(sys.argv) != 2:
        print("gated flops: FAIL, usage: gated_flops.py NETLIST")
        sys.exit(1)
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"gated flops: FAIL, {error}")
        sys.exit(1)

    # Collect the flops' clock nets and the clock gates' outputs
    instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    flops = {}
    gate_outputs = {}
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        if "slgcp" in cell:
            gate_outputs[pins.get("GCLK")] = name
        elif re.match(r"sg13g2_s?dfrbpq?_", cell):
            flops[name] = pins.get("CLK")
    if not flops:
        print("gated flops: FAIL, no flops found")
        sys.exit(1)

    # Count by the first level of the hierarchy
    def unit(name):
        return name.lstrip("\\").split(".")[0]

    total = collections.Counter()
    gated = collections.Counter()
    gates = collections.Counter()
    for name, clock in flops.items():
        total[unit(name)] += 1
        if clock in gate_outputs:
            gated[unit(name)] += 1
    for name in gate_outputs.values():
        gates[unit(name)] += 1
    for name in sorted(total):
        print(f"{name:24s} flops {total[name]:6d} gated {gated[name]:6d} gates {gates[name]:4d}")
    print(f"gated flops: {sum(total.values())} flops, {sum(gated.values())} behind {sum(gates.values())} clock gates")


if __name__ == "__main__":
    main()
