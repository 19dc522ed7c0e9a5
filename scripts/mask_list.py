#!/usr/bin/env python3
# Mask list of a metal-only change

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as tree
from collections import Counter

import klayout.db as db

ALLOWED = re.compile(r"^(Metal[1-5]|Via[1-4])\.")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
LAYER_PROPERTIES = os.path.join(KIT, "libs.tech", "klayout", "tech", "sg13g2.lyp")


class Refused(Exception):
    pass


def say(text):
    print(f"mask list: {text}", flush=True)


# Read the kit's layer names
def kit_layer_names():
    try:
        root = tree.parse(LAYER_PROPERTIES).getroot()
    except (OSError, tree.ParseError) as error:
        raise Refused(f"cannot read the kit's layer names ({error})")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        match = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise Refused(f"no layer names in {LAYER_PROPERTIES}")
    return names


def file_sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError:
        return "unreadable"
    return digest.hexdigest()


def read_layout(path):
    if not os.path.isfile(path):
        raise Refused(f"missing file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Refused(f"cannot read {path} ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        found = ", ".join(cell.name for cell in tops) or "none"
        raise Refused(f"{path} needs exactly one top cell, has {found}")
    return layout, tops[0]


def properties_key(layout, item):
    if not item.prop_id:
        return ""
    return " props " + repr(sorted(repr(pair) for pair in layout.properties(item.prop_id)))


# Turn a shape into a canonical string
# Boxes and polygons share the polygon form, whose points KLayout keeps in a
# fixed order, so the same outline written either way compares equal.
def shape_key(layout, shape):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        key = "polygon " + str(shape.polygon)
    elif shape.is_path():
        key = "path " + str(shape.path)
    elif shape.is_text():
        text = shape.text
        key = f"text {text.string!r} {text.trans} s={text.size} f={text.font} h={text.halign} v={text.valign}"
    else:
        raise Refused(f"shape of unknown kind {shape}")
    return key + properties_key(layout, shape)


def instance_key(layout, instance):
    array = ""
    if instance.is_regular_array():
        array = f"{instance.a} {instance.b} {instance.na} {instance.nb}"
    name = layout.cell(instance.cell_index).name
    return name, str(instance.cplx_trans), array, instance.size(), properties_key(layout, instance)


def cell_layers(layout):
    return {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes()}


def reachable_names(layout, top):
    return {layout.cell(index).name for index in top.called_cells()} | {top.name}


# Count the flattened shapes of a cell on every layer
class FlatCounts:
    def __init__(self, layout):
        self.layout = layout
        self.layers = cell_layers(layout)
        self.memo = {}

    def of(self, cell_index):
        if cell_index in self.memo:
            return self.memo[cell_index]
        cell = self.layout.cell(cell_index)
        counts = Counter()
        for index, layer in self.layers.items():
            size = cell.shapes(index).size()
            if size:
                counts[layer] += size
        children = Counter()
        for instance in cell.each_inst():
            children[instance.cell_index] += instance.size()
        for child, copies in children.items():
            for layer, size in self.of(child).items():
                counts[layer] += copies * size
        self.memo[cell_index] = counts
        return counts


class Side:
    def __init__(self, path):
        self.path = path
        self.layout, self.top = read_layout(path)
        self.layers = cell_layers(self.layout)
        self.flat = FlatCounts(self.layout)
        self.reachable = reachable_names(self.layout, self.top)

    def shape_lists(self, cell):
        lists = {}
        for index, layer in self.layers.items():
            shapes = cell.shapes(index)
            if shapes.size():
                lists[layer] = Counter(shape_key(self.layout, shape) for shape in shapes.each())
        return lists

    def instance_list(self, cell):
        return Counter(instance_key(self.layout, instance) for instance in cell.each_inst())


# Compare one cell definition on both sides
# A placement that is only on one side counts every shape of its cell's
# flattened content there.
def compare_cell(name, base, eco, only_base, only_eco):
    base_cell = base.layout.cell(name)
    eco_cell = eco.layout.cell(name)
    base_shapes = base.shape_lists(base_cell)
    eco_shapes = eco.shape_lists(eco_cell)
    for layer in set(base_shapes) | set(eco_shapes):
        before = base_shapes.get(layer, Counter())
        after = eco_shapes.get(layer, Counter())
        if before != after:
            only_base[layer] += sum((before - after).values())
            only_eco[layer] += sum((after - before).values())

    base_instances = base.instance_list(base_cell)
    eco_instances = eco.instance_list(eco_cell)
    if base_instances == eco_instances:
        return
    for side, extra, counts in ((base, base_instances - eco_instances, only_base),
                                (eco, eco_instances - base_instances, only_eco)):
        for key, copies in extra.items():
            name, size = key[0], key[3]
            for layer, shapes in side.flat.of(side.layout.cell(name).cell_index()).items():
                counts[layer] += copies * size * shapes
                only_base.setdefault(layer, 0)
                only_eco.setdefault(layer, 0)


def main():
    parser = argparse.ArgumentParser(description="List the layers that differ between two GDS files.")
    parser.add_argument("base", metavar="BASE.gds")
    parser.add_argument("eco", metavar="ECO.gds")
    parser.add_argument("--out", metavar="LIST.txt")
    options = parser.parse_args()
    start = time.time()
    lines = []
    faults = []

    # Write the hand-off list and end
    def finish(verdict):
        print(verdict, flush=True)
        say(f"done in {time.time() - start:.1f} s")
        if options.out:
            header = (f"mask list, base {os.path.basename(options.base)} sha256 {file_sha256(options.base)},"
                      f" eco {os.path.basename(options.eco)} sha256 {file_sha256(options.eco)}")
            with open(options.out, "w") as stream:
                stream.write("\n".join([header] + lines + [verdict]) + "\n")
            say(f"list written to {options.out}")
        sys.exit(0 if verdict.startswith("mask list: PASS") else 1)

    try:
        names = kit_layer_names()
        say(f"{len(names)} layer names from the kit")

        # Read both files
        say(f"reading base {options.base}")
        base = Side(options.base)
        say(f"reading eco {options.eco}")
        eco = Side(options.eco)
        say(f"top cells {base.top.name} and {eco.top.name},"
            f" {len(base.reachable)} and {len(eco.reachable)} cells in use")

        # Check the top cell, units and die
        if base.top.name != eco.top.name:
            raise Refused(f"top cells differ, {base.top.name} and {eco.top.name}")
        if base.layout.dbu != eco.layout.dbu:
            raise Refused(f"database units differ, {base.layout.dbu} and {eco.layout.dbu} um")
        base_die = base.top.dbbox()
        eco_die = eco.top.dbbox()
        say(f"die {base_die} and {eco_die} um")
        if base_die != eco_die:
            faults.append(f"die outlines differ, {base_die} and {eco_die} um")

        # Compare every cell definition
        # A cell on one side only is counted through the placements of it in
        # its parents, and only its layers are added here.
        only_base = Counter()
        only_eco = Counter()
        cells = sorted(base.reachable | eco.reachable)
        say(f"comparing {len(cells)} cells")
        for number, name in enumerate(cells, 1):
            if name in base.reachable and name in eco.reachable:
                compare_cell(name, base, eco, only_base, only_eco)
            else:
                side = base if name in base.reachable else eco
                which = "base" if side is base else "eco"
                say(f"cell {name} only in {which}")
                for layer in side.flat.of(side.layout.cell(name).cell_index()):
                    only_base.setdefault(layer, 0)
                    only_eco.setdefault(layer, 0)
            if number % 100 == 0:
                say(f"{number} of {len(cells)} cells compared")
    except Refused as error:
        finish(f"mask list: FAIL, {error}")
    except Exception as error:
        finish(f"mask list: FAIL, stopped by {type(error).__name__}: {error}")

    # List the differing layers
    outside = []
    for layer in sorted(set(only_base) | set(only_eco)):
        name = names.get(layer)
        number = f"{layer[0]}/{layer[1]}"
        line = (f"{name or 'unnamed':22} {number:7} {only_base[layer]:8} only in base"
                f" {only_eco[layer]:8} only in eco")
        lines.append(line)
        print("  " + line)
        if name is None:
            outside.append(f"{number} (no name in the kit)")
        elif not ALLOWED.match(name):
            outside.append(f"{name} {number}")

    # Judge
    count = f"{len(lines)} layer differs" if len(lines) == 1 else f"{len(lines)} layers differ"
    if outside:
        faults.append(", ".join(outside) + " outside Metal1 to Metal5 and Via1 to Via4")
    if faults:
        finish(f"mask list: FAIL, {count}, " + ", ".join(faults))
    if not lines:
        finish("mask list: PASS, no layer differs")
    finish(f"mask list: PASS, {count}, all within Metal1 to Metal5 and Via1 to Via4")


if __name__ == "__main__":
    main()
