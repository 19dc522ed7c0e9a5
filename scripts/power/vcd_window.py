"""Cut a VCD at its dumpoff and drop the variables that the timer cannot read"""

import sys

source, target = sys.argv[1], sys.argv[2]
dropped = set()
scale = None
header = True
first = None
last = None

# Keep the header but real variables, and the changes up to the dumpoff
with open(source) as vcd_in, open(target, "w") as vcd_out:
    for line in vcd_in:
        if header:
            if line.startswith("$var") and line.split()[1] in ("real", "realtime"):
                dropped.add(line.split()[3])
                continue
            if line.startswith("$timescale"):
                number, unit = line.split()[1:3]
                scale = int(number) * {"fs": 1e-9, "ps": 1e-6, "ns": 1e-3, "us": 1.0}[unit]
            if line.startswith("$enddefinitions"):
                header = False
            vcd_out.write(line)
            continue
        if line.startswith("$dumpoff"):
            break
        if line[0] in "rR" and line.split()[1] in dropped:
            continue
        if line[0] == "#":
            last = int(line[1:])
            if first is None:
                first = last
        vcd_out.write(line)

if first is None or scale is None:
    sys.exit(f"vcd: no time scale or no value changes in {source}")
print(f"vcd: window {first * scale:.6f} to {last * scale:.6f} us, {len(dropped)} real variables dropped")
