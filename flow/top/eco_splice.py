"""Metal-only change: splice of the routed nets into the edited layout."""

import argparse
import re
import sys


def net_entries(lines):
    """Map each net of the NETS section to its first and last line."""
    entries = {}
    inside = False
    name = None
    start = 0
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match and name is None:
            name = match.group(1)
            start = number
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number)
            name = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("output")
    args = parser.parse_args()

    # Read the layouts and the changed nets
    edit = open(args.edit).read().split("\n")
    routed = open(args.routed).read().split("\n")
    changed = [name for name in open(args.changed).read().split("\n") if name]
    edit_nets = net_entries(edit)
    routed_nets = net_entries(routed)
    print(f"eco splice: {len(edit_nets)} nets in the edit, {len(routed_nets)} in the route, {len(changed)} changed")

    # Take each changed net's entry from the route
    replacement = {}
    faults = 0
    for name in changed:
        if name not in edit_nets or name not in routed_nets:
            print(f"eco splice: FAIL, net {name} missing from the {'edit' if name not in edit_nets else 'route'}")
            faults += 1
            continue
        first, last = routed_nets[name]
        entry = routed[first:last + 1]
        pins = len(re.findall(r"\( \S+ \S+ \)", " ".join(entry)))
        if pins > 1 and not any("+ ROUTED" in line for line in entry):
            print(f"eco splice: FAIL, net {name} of {pins} pins has no wires")
            faults += 1
        replacement[edit_nets[name][0]] = (edit_nets[name][1], entry)
    if faults:
        sys.exit(1)

    # Write the edit with the routed entries
    output = []
    number = 0
    while number < len(edit):
        if number in replacement:
            last, entry = replacement[number]
            output.extend(entry)
            number = last + 1
            continue
        output.append(edit[number])
        number += 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco splice: {len(replacement)} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
