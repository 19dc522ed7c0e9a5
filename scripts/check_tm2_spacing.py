#!/usr/bin/env python3
# TopMetal2 wide-line spacing check
#
# Usage: check_tm2_spacing.py LAYOUT.gds [TOP_CELL]
#
# TopMetal2 lines wider than 5 um that run beside another TopMetal2 shape
# for over 50 um must keep 5 um from it (TM2.bR). The script prints the
# narrowest such gap it finds and exits 1 on any gap under 5 um.

import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
SEARCH_UM = 30.0

if len(sys.argv) not in (2, 3):
    sys.exit(__doc__ or "usage: check_tm2_spacing.py LAYOUT.gds [TOP_CELL]")
path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.cell(sys.argv[2]) if len(sys.argv) == 3 else layout.top_cell()
dbu = layout.dbu
print(f"tm2: reading {path}, cell {top.name}")

# Collect the TopMetal2 shapes, merged
layer = layout.find_layer(*TOPMETAL2)
if layer is None:
    print("tm2: FAIL, the layout has no TopMetal2")
    sys.exit(1)
metal = db.Region(top.begin_shapes_rec(layer)).merged()
print(f"tm2: {metal.count()} merged TopMetal2 shapes")

# Find the parts wider than 5 um
# An opening by just over half the width keeps only what is wider.
half = int(round(WIDE_UM / 2 / dbu)) + 1
wide = metal.sized(-half).sized(half) & metal
print(f"tm2: {wide.count()} parts wider than {WIDE_UM} um")

# Measure the gaps that face a wide part over 50 um of run
pairs = metal.space_check(int(round(SEARCH_UM / dbu)), False, db.Metrics.Projection,
                          None, int(round(RUN_UM / dbu)), None)
gaps = []
for pair in pairs.each():
    beside_wide = any(not db.Edges([edge]).interacting(wide).is_empty() for edge in (pair.first, pair.second))
    if beside_wide:
        gaps.append((pair.distance() * dbu, pair.bbox()))
gaps.sort(key=lambda gap: gap[0])
if gaps:
    print(f"tm2: {len(gaps)} gaps under {SEARCH_UM} um beside wide lines, narrowest {gaps[0][0]:.3f} um")
else:
    print(f"tm2: no gap under {SEARCH_UM} um beside a wide line over {RUN_UM} um of run")

# Judge the rule
misses = [gap for gap in gaps if gap[0] < SPACE_UM]
for distance, box in misses[:20]:
    print(f"tm2: miss, {distance:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
          f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
if misses:
    print(f"tm2: FAIL, {len(misses)} gaps under {SPACE_UM} um (TM2.bR)")
    sys.exit(1)
print(f"tm2: PASS, every wide TopMetal2 line keeps {SPACE_UM} um over runs of {RUN_UM} um")
