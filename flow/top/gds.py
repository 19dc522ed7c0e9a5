# Top GDS merge

import os
import sys

import klayout.db as db

build = os.environ["TOP_BUILD"]
platform = os.environ["PLATFORM_DIR"]
def_file = os.environ.get("TOP_DEF", os.path.join(build, "final.def"))
gds_file = os.environ.get("TOP_GDS", os.path.join(build, "final.gds"))
lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["TOP_MACRO_LEFS"].split() \
    + [os.environ["TOP_PART_LEF"]]
cell_gds = os.environ["CELL_GDS"].split()

# Read the routed design
# The LEF files are named in full, because the technology file would look
# for them beside the DEF and drop the vias without them.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(platform, "sg13g2.map")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Empty the cells that stand for the drawn layouts
# The DEF reader gives each cell, SRAM and partition its LEF outline and
# pins, which the drawn layouts then replace. The design's own vias stay.
drawn = set()
for name in cell_gds:
    library = db.Layout()
    library.read(name)
    drawn.update(cell.name for cell in library.each_cell())
placed = [cell for cell in layout.each_cell()
          if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
missing = sorted(cell.name for cell in placed if cell.name not in drawn)
if missing:
    print("gds: cells without a drawn layout: " + " ".join(missing[:20]))
    sys.exit(1)
for cell in placed:
    cell.clear()

# Read the drawn layouts
# The partition's GDS holds the kit's cells and SRAMs again, so a cell read
# twice replaces the first copy rather than adding its shapes to it.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
vias = {cell.name: cell.bbox() for cell in layout.each_cell() if cell.name.startswith("VIA")}
for name in cell_gds:
    layout.read(name, merge)
    print(f"gds: read {name}")

# Check that the partition's vias of the same name are the top's
changed = sorted(name for name, box in vias.items() if layout.cell(name).bbox() != box)
if changed:
    print("gds: vias that differ from the partition's: " + " ".join(changed[:20]))
    sys.exit(1)
empty = sorted(cell.name for cell in placed if cell.is_empty())
if empty:
    print("gds: cells still empty: " + " ".join(empty[:20]))
    sys.exit(1)
print(f"gds: {len(placed)} cells replaced by their drawn layouts")

# Drop the library cells that the design does not use
unused = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for cell in unused:
    cell.prune_cell()
print(f"gds: {len(unused)} unused library cells dropped")

# Label the pins on the pin layers
# The map writes pin shapes to datatype 2 and their names to datatype 25.
# The extraction takes a port only from a label on datatype 2, so each name
# is copied there too.
copied = 0
for info in layout.layer_infos():
    if info.datatype != 25:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 2)
    for shape in top.shapes(source).each(db.Shapes.STexts):
        top.shapes(target).insert(shape.text)
        copied += 1
print(f"gds: {copied} pin labels copied to the pin layers")

# Write the merged layout
layout.write(gds_file)
print(f"gds: wrote {gds_file}")
