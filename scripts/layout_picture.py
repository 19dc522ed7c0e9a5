# Layout picture

import argparse
import re

import klayout.db as db
import klayout.lay as lay
import numpy

PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
RECT = re.compile(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIRECTION = re.compile(r"\+\s*DIRECTION\s+(\w+)")

# DEF orientations as KLayout rotations and mirrors
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FE": db.Trans.M135, "FS": db.Trans.M0, "FW": db.Trans.M45,
}

# Colours as fill, frame and frame width, in drawing order
# Shade density in many small steps, because a placement held near its target
# density crosses any coarse step edge from row to row and shows false streaks
DENSITY_ANCHORS = ["#eef4fb", "#c6dbef", "#9ecae1", "#6baed6", "#4292c6", "#2171b5", "#08519c", "#08306b"]
DENSITY_STEPS = 28
DENSITY_COLOURS = []
for step in range(DENSITY_STEPS):
    position = step / (DENSITY_STEPS - 1) * (len(DENSITY_ANCHORS) - 1)
    low = min(int(position), len(DENSITY_ANCHORS) - 2)
    share = position - low
    channels = [round((1 - share) * int(DENSITY_ANCHORS[low][index:index + 2], 16)
                      + share * int(DENSITY_ANCHORS[low + 1][index:index + 2], 16)) for index in (1, 3, 5)]
    DENSITY_COLOURS.append("#" + "".join(f"{channel:02x}" for channel in channels))
STYLES = {
    "die": ("#f4f4f4", "#404040", 2),
    "density": None,
    "block": ("#d7eccb", "#2e7d32", 3),
    "sram_1p": ("#f7a541", "#8a4500", 2),
    "sram_2p": ("#c2a5de", "#4a148c", 2),
    "pin_input": ("#d62728", "#d62728", 0),
    "pin_output": ("#111111", "#111111", 0),
    "spare": ("#e6007e", "#7a0043", 1),
    "block_label": ("#1b5e20", "#1b5e20", 0),
    "label": ("#202020", "#202020", 0),
}

LEGEND_NAMES = {
    "sram_1p": "SRAM 1P 512x32",
    "sram_2p": "SRAM 2P 256x16",
    "block": "partition htf_part",
    "pin_input": "input pin",
    "pin_output": "output pin",
    "spare": "spare site",
}


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[:1] == ["CLASS"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return macros


def def_entries(lines, section):
    text = []
    inside = False
    for line in lines:
        if line.startswith(section + " "):
            inside = True
        elif line.startswith("END " + section):
            break
        elif inside:
            text.append(line)
    return [entry.strip() for entry in " ".join(text).split(";") if entry.strip().startswith("-")]


# Read a DEF up to its pins, which is all the picture needs
def read_def(path):
    header = []
    with open(path) as def_file:
        for line in def_file:
            header.append(line)
            if line.startswith("END PINS"):
                break
    design = {"name": "", "units": 1000, "die": None, "row_height": 0, "components": [], "pins": []}
    row_ys = set()
    for line in header:
        words = line.split()
        if words[:1] == ["DESIGN"]:
            design["name"] = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = db.Box(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[:1] == ["ROW"]:
            row_ys.add(int(words[4]))
    steps = numpy.diff(sorted(row_ys))
    design["row_height"] = int(steps[steps > 0].min()) if len(steps) else design["units"]
    for entry in def_entries(header, "COMPONENTS"):
        words = entry.split()
        placed = PLACEMENT.search(entry)
        if placed:
            design["components"].append((words[1].replace("\\", ""), words[2], int(placed[1]), int(placed[2]), placed[3]))
    for entry in def_entries(header, "PINS"):
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        placed = PLACEMENT.search(entry)
        rect = RECT.search(entry)
        if placed and rect:
            direction = DIRECTION.search(entry)
            shape = db.Box(*(int(value) for value in rect.groups()[1:]))
            place = db.Trans(ORIENTATIONS[placed[3]], int(placed[1]), int(placed[2]))
            design["pins"].append((direction[1] if direction else "INOUT", place * shape))
    return design


# Place a cell as DEF does, by the lower left corner of its turned outline
def placement(orient, x, y, width, height):
    corner = (db.Trans(ORIENTATIONS[orient], 0, 0) * db.Box(0, 0, width, height)).p1
    return db.Trans(ORIENTATIONS[orient], x - corner.x, y - corner.y)


def macro_kind(macro):
    if macro.startswith("RM_IHPSG13_1P"):
        return "sram_1p"
    if macro.startswith("RM_IHPSG13_2P"):
        return "sram_2p"
    return "block"


def text_region(string, height, units):
    generator = db.TextGenerator.default_generator()
    return generator.text(string, 1.0 / units, height / generator.dheight())


# Draw a pin as a tick across the nearest edge of its outline
def pin_tick(shape, outline, length, least):
    centre = shape.center()
    distances = {
        "left": abs(centre.x - outline.left), "right": abs(centre.x - outline.right),
        "bottom": abs(centre.y - outline.bottom), "top": abs(centre.y - outline.top),
    }
    edge = min(distances, key=distances.get)
    if edge in ("left", "right"):
        half = max(shape.height(), least) // 2
        x = outline.left if edge == "left" else outline.right
        outward = -length if edge == "left" else length
        return db.Box(x + outward, centre.y - half, x - outward // 2, centre.y + half)
    half = max(shape.width(), least) // 2
    y = outline.bottom if edge == "bottom" else outline.top
    outward = -length if edge == "bottom" else length
    return db.Box(centre.x - half, y + outward, centre.x + half, y - outward // 2)


def main():
    parser = argparse.ArgumentParser(description="Draw the macros, partitions, pins and cell density of a DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and partition LEF files")
    parser.add_argument("--inside", nargs="*", default=[], help="partition DEF whose macros and pins are drawn in its instances")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--window", type=float, default=50.0, help="side of the density averaging window in um")
    arguments = parser.parse_args()

    # Read the views and the layout
    lef_macros = read_lef_macros(arguments.lef)
    design = read_def(arguments.def_path)
    units = design["units"]
    die = design["die"]
    print(f"picture: {design['name']} has {len(design['components'])} components and {len(design['pins'])} pins")
    inner = {}
    for path in arguments.inside:
        block = read_def(path)
        inner[block["name"]] = block
        print(f"picture: drawing the macros and pins of {block['name']} in its instances")

    def place_macro(macro, orient, x, y):
        if macro not in lef_macros:
            raise SystemExit(f"picture: no LEF for {macro}")
        width, height = (round(size * units) for size in lef_macros[macro]["size"])
        place = placement(orient, x, y, width, height)
        return place, place * db.Box(0, 0, width, height)

    def is_macro(macro):
        return macro in lef_macros and lef_macros[macro]["class"].startswith("BLOCK")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell(design["name"])
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(STYLES) if name != "density"}
    layers.update({f"density{level}": layout.layer(100 + level, 0) for level in range(len(DENSITY_COLOURS))})

    # Sort components into macros and the cells that count for density
    macros = []
    cells = []
    spare_sites = {}
    for instance, macro, x, y, orient in design["components"]:
        place, box = place_macro(macro, orient, x, y)
        cell_class = lef_macros[macro]["class"]
        if cell_class.startswith("BLOCK"):
            macros.append((instance, macro, place, box))
        elif cell_class.startswith("CORE") and cell_class != "CORE SPACER":
            cells.append(box)
        site = re.match(r"spare_(\d+)_", instance)
        if site:
            spare_sites.setdefault(site.group(1), []).append(box.center())

    # Bin the cell area into squares a whole number of rows high
    pixel = die.width() / arguments.width
    rows_per_bin = max(1, round(4 * pixel / design["row_height"]))
    bin_size = rows_per_bin * design["row_height"]
    columns = -(-die.width() // bin_size)
    rows = -(-die.height() // bin_size)
    area = numpy.zeros((rows, columns))
    for box in cells:
        for row in range(max(0, (box.bottom - die.bottom) // bin_size), min(rows, (box.top - die.bottom - 1) // bin_size + 1)):
            for column in range(max(0, (box.left - die.left) // bin_size), min(columns, (box.right - die.left - 1) // bin_size + 1)):
                tile = db.Box(die.left + column * bin_size, die.bottom + row * bin_size,
                              die.left + (column + 1) * bin_size, die.bottom + (row + 1) * bin_size)
                area[row, column] += (tile & box).area()

    # Average the density over a square window, which hides the row-by-row noise
    reach = max(1, round(arguments.window * units / bin_size / 2))
    padded = numpy.pad(area, reach)
    summed = padded.cumsum(0).cumsum(1)
    summed = numpy.pad(summed, ((1, 0), (1, 0)))
    span = 2 * reach + 1
    window = summed[span:, span:] - summed[:-span, span:] - summed[span:, :-span] + summed[:-span, :-span]
    density = window / (span * bin_size) ** 2
    window_size = span * bin_size / units
    print(f"picture: {len(cells)} cells in {columns} x {rows} bins of {bin_size / units:g} um, "
          f"averaged over {window_size:.0f} um, peak {density.max():.0%}")

    # Shade each bin by its density, leaving bins without cells nearby blank
    levels = numpy.minimum(len(DENSITY_COLOURS) - 1, (density * len(DENSITY_COLOURS)).astype(int))
    for level in range(len(DENSITY_COLOURS)):
        shade = db.Region()
        for row, column in zip(*(indices.tolist() for indices in numpy.nonzero((levels == level) & (density > 0.02)))):
            shade.insert(db.Box(die.left + column * bin_size, die.bottom + row * bin_size,
                                die.left + (column + 1) * bin_size, die.bottom + (row + 1) * bin_size))
        top.shapes(layers[f"density{level}"]).insert(shade.merged() & db.Region(die))
    top.shapes(layers["die"]).insert(die)

    # Draw the macros and partitions, and the macros and pins inside the partitions
    tick = round(10 * pixel)
    least = round(2 * pixel)
    kinds = set()
    labels = []
    for instance, macro, place, box in macros:
        kind = macro_kind(macro)
        kinds.add(kind)
        top.shapes(layers[kind]).insert(box)
        if kind == "block":
            labels.append(("block_label", instance, box, min(box.width() / (len(instance) * 0.8), 22 * pixel), "bottom"))
        else:
            labels.append(("label", re.sub(r"RM_IHPSG13_(\dP)_(\d+x\d+).*", r"\1 \2", macro), box, 20 * pixel, "centre"))
        if macro not in inner:
            continue
        for inner_instance, inner_macro, x, y, orient in inner[macro]["components"]:
            if is_macro(inner_macro):
                inner_box = place * place_macro(inner_macro, orient, x, y)[1]
                kinds.add(macro_kind(inner_macro))
                top.shapes(layers[macro_kind(inner_macro)]).insert(inner_box)
                name = re.sub(r"RM_IHPSG13_(\dP)_(\d+x\d+).*", r"\1 \2", inner_macro)
                labels.append(("label", name, inner_box, 11 * pixel, "centre"))
        for direction, shape in inner[macro]["pins"]:
            marker = pin_tick(place * shape, box, tick // 2, least)
            top.shapes(layers["pin_output" if direction == "OUTPUT" else "pin_input"]).insert(marker)
        inner_sites = {}
        for inner_instance, inner_macro, x, y, orient in inner[macro]["components"]:
            site = re.match(r"spare_(\d+)_", inner_instance)
            if site:
                inner_box = place * place_macro(inner_macro, orient, x, y)[1]
                inner_sites.setdefault(site.group(1), []).append(inner_box.center())
        for number, centres in inner_sites.items():
            spare_sites[f"{instance}/{number}"] = centres

    # Mark the spare sites at the centres of their cells
    marker = round(5 * pixel)
    for centres in spare_sites.values():
        centre_x = sum(point.x for point in centres) // len(centres)
        centre_y = sum(point.y for point in centres) // len(centres)
        top.shapes(layers["spare"]).insert(db.Box(centre_x - marker, centre_y - marker, centre_x + marker, centre_y + marker))
    if spare_sites:
        kinds.add("spare")
    print(f"picture: {len(spare_sites)} spare sites marked")

    # Draw the design's own pins
    for direction, shape in design["pins"]:
        marker = pin_tick(shape, die, tick, least)
        top.shapes(layers["pin_output" if direction == "OUTPUT" else "pin_input"]).insert(marker)

    # Write the names over the boxes
    for layer, string, box, height, where in labels:
        height = min(height, box.height() * 0.3, box.width() * 0.9 / (len(string) * 0.75))
        text = text_region(string, height / units, units)
        if where == "bottom":
            offset = db.Vector(box.center().x - text.bbox().center().x, box.bottom + round(12 * pixel) - text.bbox().bottom)
        else:
            offset = box.center() - text.bbox().center()
        top.shapes(layers[layer]).insert(text.moved(offset))

    # Write the title above the die and the legend below it, wrapping at the die width
    text_height = round(14 * pixel) / units
    swatch = round(14 * pixel)
    gap = round(22 * pixel)
    title = text_region(f"{design['name']}  {die.width() / units:g} x {die.height() / units:g} um", text_height, units)
    top.shapes(layers["label"]).insert(title.moved(db.Vector(die.left, die.top + round(12 * pixel)) - title.bbox().p1))
    entries = [(kind, LEGEND_NAMES[kind]) for kind in LEGEND_NAMES if kind in kinds or kind.startswith("pin")]
    entries.append(("density", f"cell density 0 to 100 %, {window_size:.0f} um window"))
    x = die.left
    y = die.bottom - round(26 * pixel) - swatch
    for kind, name in entries:
        width = swatch * (8 if kind == "density" else 1)
        text = text_region(name, text_height, units)
        if x + width + round(6 * pixel) + text.bbox().width() > die.right:
            x = die.left
            y -= round(24 * pixel)
        if kind == "density":
            for level in range(len(DENSITY_COLOURS)):
                left = x + width * level // len(DENSITY_COLOURS)
                right = x + width * (level + 1) // len(DENSITY_COLOURS)
                top.shapes(layers[f"density{level}"]).insert(db.Box(left, y, right, y + swatch))
        else:
            top.shapes(layers[kind]).insert(db.Box(x, y, x + swatch, y + swatch))
        text = text.moved(db.Vector(x + width + round(6 * pixel), y) - text.bbox().p1)
        top.shapes(layers["label"]).insert(text)
        x = text.bbox().right + gap

    # Give every layer its own solid colour
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, style in STYLES.items():
        if name == "density":
            styled = [(f"density{level}", (colour, colour, 0)) for level, colour in enumerate(DENSITY_COLOURS)]
        else:
            styled = [(name, style)]
        for layer_name, (fill, frame, width) in styled:
            properties = lay.LayerPropertiesNode()
            properties.source_layer_index = layers[layer_name]
            properties.source_cellview = 0
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = 0
            properties.width = width
            properties.name = layer_name
            view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # Save the picture with a small margin
    margin = round(12 * pixel)
    frame = top.bbox().enlarged(margin, margin)
    height = round(arguments.width * frame.height() / frame.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)
    print(f"picture: {arguments.png} ({arguments.width} x {height} pixels)")


if __name__ == "__main__":
    main()
