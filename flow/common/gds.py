#!/usr/bin/env python3
"""Stream a level's DEF to GDS, with the kit's cells, the macros and the partitions merged in."""

import argparse
import collections
import fnmatch
import os
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
LABEL_DATATYPE = 2


def read_def(def_file, technology_file, lef_files):
    missing = [path for path in lef_files if not os.path.isfile(path)]
    if missing:
        sys.exit(f"gds: LEF not found: {' '.join(missing)}")

    # The platform's technology file gives the layer map. Its LEF list is taken from the
    # DEF's folder, where nothing is found, and the reader then drops every via with only
    # a warning. The full paths are given here instead.
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    # Every cell comes in as an empty placeholder, filled below from the GDS files
    config.macro_resolution_mode = 2
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def via_usage(def_file):
    """Via placements in the DEF's routing, by via name, with via arrays counted whole.

    A via is the word that follows a point in a routing statement. Names are not taken
    from the LEF files, so a via whose definition was not read still counts here.
    """
    with open(def_file) as handle:
        text = handle.read()
    keywords = {"(", "NEW", ";", "+", "-", "MASK", "RECT", "VIRTUAL"}
    count = collections.Counter()
    for section in re.finditer(r"^(SPECIALNETS|NETS)\b.*?^END \1", text, re.M | re.S):
        words = section.group(0).split()
        for at in range(1, len(words)):
            if words[at - 1] != ")" or words[at] in keywords:
                continue
            if words[at + 1:at + 2] == ["DO"] and words[at + 3:at + 4] == ["BY"]:
                count[words[at]] += int(words[at + 2]) * int(words[at + 4])
            else:
                count[words[at]] += 1
    return count


def def_section(def_file, name, pattern):
    with open(def_file) as handle:
        section = re.search(rf"^{name}\b.*?^END {name}", handle.read(), re.M | re.S)
    return set(re.findall(pattern, section.group(0), re.M)) if section else set()


def lef_macros(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            names |= set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    return names


class Merge:
    """Fills the DEF's placeholder cells from GDS files.

    A kit cell exists once in the output, taken from the first cell library that holds it.
    A block (macro or partition) is copied with its whole tree. Its kit cells are the
    shared ones, and its other cells (vias, inner macros) are copied under their own
    names, renamed only where the name is taken.
    """

    def __init__(self, layout, cell_files, block_files):
        self.layout = layout
        self.libraries = [self.load(path) for path in cell_files]
        self.blocks = [self.load(path) for path in block_files]
        self.kit = {}
        self.copied = {}

    def load(self, path):
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - self.layout.dbu) > 1e-12:
            sys.exit(f"gds: {path} has a unit of {source.dbu} um, the DEF was read at {self.layout.dbu} um")
        return source

    def library_cell(self, name):
        for source in self.libraries:
            if source.has_cell(name):
                return source, source.cell(name)
        return None

    def block_cell(self, name):
        for source in self.blocks:
            if source.has_cell(name):
                return source, source.cell(name)
        return None

    def kit_cell(self, name):
        """Index of the shared copy of a kit cell, made on first use."""
        if name not in self.kit:
            source, cell = self.library_cell(name)
            target = self.layout.cell(name) if self.layout.has_cell(name) else self.layout.create_cell(name)
            self.fill(target, source, cell)
            self.kit[name] = target.cell_index()
        return self.kit[name]

    def fill(self, target, source, cell):
        for index in source.layer_indexes():
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                info = source.get_info(index)
                target.shapes(self.layout.layer(info.layer, info.datatype)).insert(shapes)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = self.child(source, instance.cell_index)
            target.insert(array)
        target.ghost_cell = False

    def child(self, source, index):
        key = (id(source), index)
        if key not in self.copied:
            name = source.cell(index).name
            if self.library_cell(name):
                self.copied[key] = self.kit_cell(name)
            else:
                target = self.layout.create_cell(self.free_name(name))
                self.fill(target, source, source.cell(index))
                self.copied[key] = target.cell_index()
        return self.copied[key]

    def free_name(self, name):
        if not self.layout.has_cell(name):
            return name
        number = 1
        while self.layout.has_cell(f"{name}${number}"):
            number += 1
        return f"{name}${number}"

    def placeholders(self, allow_empty):
        """Fill every placeholder. One with no layout stays a placeholder unless allow_empty names it."""
        for cell in [cell for cell in self.layout.each_cell() if cell.is_ghost_cell()]:
            if self.library_cell(cell.name):
                self.kit_cell(cell.name)
            elif found := self.block_cell(cell.name):
                self.fill(cell, *found)
            elif allowed(cell.name, allow_empty):
                cell.ghost_cell = False


def allowed(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def checks(layout, top, def_file, lef_files, allow_empty, via_cells):
    faults, notes = [], []

    # Masters: a cell without its LEF is placed without its size, so flipped rows go wrong
    masters = def_section(def_file, "COMPONENTS", r"^\s*-\s+\S+\s+(\S+)")
    for name in sorted(masters - lef_macros(lef_files)):
        faults.append(f"cell {name} has no LEF macro")

    # Vias: the DEF's placements against the via cells' instances
    wanted = via_usage(def_file)
    found = collections.Counter()
    for instance in top.each_inst():
        if instance.cell_index in via_cells:
            found[layout.cell(instance.cell_index).name.removeprefix("VIA_")] += instance.size()
    for name in sorted(wanted.keys() | found.keys()):
        if wanted[name] != found[name]:
            faults.append(f"via {name}: {wanted[name]} in the DEF, {found[name]} in the GDS")
    notes.append(f"vias: {sum(found.values())} placed, {sum(wanted.values())} in the DEF")

    # Cells: none empty but the macros that have no layout
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell():
            faults.append(f"cell {cell.name} is in no GDS file given and not allowed empty")
        elif cell.bbox().empty():
            empty.append(cell.name)
    for name in sorted(empty):
        if allowed(name, allow_empty):
            notes.append(f"cell {name} is empty, as allowed")
        else:
            faults.append(f"cell {name} is empty")
    notes.append(f"cells: {len(top.called_cells())} kinds under {top.name}")

    # Pins: each DEF pin labelled, on a shape of the pin datatype of its layer
    labels = collections.defaultdict(list)
    pin_shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == LABEL_DATATYPE:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                place = shape.text_trans.disp
                labels[shape.text_string].append((info.layer, db.Point(place.x, place.y)))
        elif info.datatype == PIN_DATATYPE and not top.shapes(index).is_empty():
            pin_shapes[info.layer] = db.Region(top.shapes(index))
        elif info.datatype != 0 and not top.shapes(index).is_empty() and info.layer != 235:
            faults.append(f"top-level shapes on {info.layer}/{info.datatype}, neither drawn nor pin")
    pins = def_section(def_file, "PINS", r"^\s*-\s+(\S+)\s+\+\s+NET")
    for name in sorted(pins - labels.keys()):
        faults.append(f"pin {name} has no label")
    for name in sorted(labels.keys() - pins):
        faults.append(f"label {name} names no pin of the DEF")
    for name, places in sorted(labels.items()):
        for layer, point in places:
            region = pin_shapes.get(layer, db.Region())
            if region.interacting(db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))).is_empty():
                faults.append(f"pin {name}: its label on layer {layer} lies on no shape of datatype {PIN_DATATYPE}")
    notes.append(f"pins: {len(labels)} labelled of {len(pins)}, on datatype {PIN_DATATYPE} of layers "
                 + " ".join(str(layer) for layer in sorted(pin_shapes)))
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the cells' and blocks' layouts merged in.")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology file, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then cell, macro and partition LEFs")
    parser.add_argument("--cell-gds", nargs="+", required=True, help="the kit's cell libraries, searched in order")
    parser.add_argument("--block-gds", nargs="*", default=[], help="layouts of macros and partitions")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.technology, args.lef)
    top = layout.top_cells()[0]
    via_cells = {cell.cell_index() for cell in layout.each_cell()
                 if not cell.is_ghost_cell() and cell.cell_index() != top.cell_index()}

    Merge(layout, args.cell_gds, args.block_gds).placeholders(args.allow_empty)
    faults, notes = checks(layout, top, args.def_file, args.lef, args.allow_empty, via_cells)
    for note in notes:
        print(f"gds: {note}")
    for fault in faults:
        print(f"gds: FAULT {fault}")
    if faults:
        if os.path.exists(args.out):
            os.remove(args.out)
        sys.exit(f"gds: {len(faults)} faults, {args.out} not written")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.select_cell(top.cell_index())
    partial = args.out + ".partial"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(partial, options)
    os.replace(partial, args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
