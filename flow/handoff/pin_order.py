#!/usr/bin/env python3
"""Pin order of a routed level, from its final DEF, checked against its abstract LEF."""

import argparse
import re
import sys
from pathlib import Path

EDGES = ("N", "E", "S", "W")
SUPPLY_USES = {"POWER", "GROUND"}


class Unreadable(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    statements = [" ".join(part.split()) for part in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    return int(match.group(1)), statements


def read_def_pins(path):
    if not Path(path).is_file():
        raise Unreadable(f"no file {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not units or not die or not design:
        raise Unreadable(f"{path}: no DESIGN, UNITS or rectangular DIEAREA line")
    dbu = int(units.group(1))
    die_box = tuple(int(value) for value in die.groups())

    count, statements = section(text, "PINS", path)
    pins = []
    for statement in statements:
        if not statement.startswith("- "):
            raise Unreadable(f"{path}: unreadable PINS statement '{statement[:60]}'")
        words = statement.split()
        net = re.search(r"\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins.append({"name": words[1].replace("\\", ""), "net": net.group(1) if net else None,
                     "direction": direction.group(1) if direction else None,
                     "use": use.group(1) if use else "SIGNAL", "ports": []})
        ports = re.split(r"\+ PORT\b", statement)
        for port in ports:
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if shapes or place:
                pins[-1]["ports"].append((shapes, place.groups() if place else None))
    if len(pins) != count:
        raise Unreadable(f"{path}: PINS announces {count} pins, {len(pins)} read")
    return design.group(1), dbu, die_box, pins


def pin_shape(pin, path):
    """Layer and box of a signal pin's one shape, in DEF units on the die."""
    if len(pin["ports"]) != 1 or len(pin["ports"][0][0]) != 1:
        raise Unreadable(f"{path}: signal pin {pin['name']} has {len(pin['ports'])} ports and is not one shape")
    shapes, place = pin["ports"][0]
    if place is None:
        raise Unreadable(f"{path}: pin {pin['name']} is not placed")
    status, x, y, orient = place
    if orient != "N":
        raise Unreadable(f"{path}: pin {pin['name']} is placed {orient}, and only N is read")
    layer, x0, y0, x1, y1 = shapes[0]
    x, y = int(x), int(y)
    return layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))


def edge_of(box, die_box):
    touching = []
    if box[0] <= die_box[0]:
        touching.append("W")
    if box[2] >= die_box[2]:
        touching.append("E")
    if box[1] <= die_box[1]:
        touching.append("S")
    if box[3] >= die_box[3]:
        touching.append("N")
    return touching


def read_lef_pins(path, macro):
    """Signal pins of the macro with their layer and box in um, and its supply pins."""
    if not Path(path).is_file():
        raise Unreadable(f"no file {path}")
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}$", text, re.M | re.S)
    if not body:
        raise Unreadable(f"{path}: no MACRO {macro}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body.group(1), re.M | re.S):
        name, pin_text = match.groups()
        use = re.search(r"USE (\S+) ;", pin_text)
        layers = re.findall(r"LAYER (\S+) ;", pin_text)
        rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin_text)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers,
                      "rects": [tuple(float(value) for value in rect) for rect in rects]}
    if not pins:
        raise Unreadable(f"{path}: MACRO {macro} has no pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--lef", required=True, help="abstract LEF of the level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design, dbu, die_box, pins = read_def_pins(args.def_path)
        lef_pins = read_lef_pins(args.lef, design)
        rows = []
        supplies = []
        for pin in pins:
            if pin["use"] in SUPPLY_USES:
                shapes = [shape for shapes, _ in pin["ports"] for shape in shapes]
                layers = sorted({shape[0] for shape in shapes})
                supplies.append(f"{pin['name']}: {len(shapes)} shapes on {', '.join(layers) or 'no layer'}")
                continue
            layer, box = pin_shape(pin, args.def_path)
            edges = edge_of(box, die_box)
            if len(edges) != 1:
                raise Unreadable(f"{args.def_path}: pin {pin['name']} touches the die edges {edges or 'none'}")
            x = (box[0] + box[2]) / 2 / dbu
            y = (box[1] + box[3]) / 2 / dbu
            rows.append({"edge": edges[0], "pin": pin["name"], "direction": (pin["direction"] or "-").lower(),
                         "layer": layer, "x": x, "y": y, "box": tuple(value / dbu for value in box)})

        # The abstract is what the chip reads, so it must hold the same pins in the same places
        signal_lef = {name for name, pin in lef_pins.items() if pin["use"] not in SUPPLY_USES}
        signal_def = {row["pin"] for row in rows}
        if signal_lef != signal_def:
            raise Unreadable(f"{args.lef} and {args.def_path} differ in signal pins: "
                             f"only in the LEF {sorted(signal_lef - signal_def)[:5]}, "
                             f"only in the DEF {sorted(signal_def - signal_lef)[:5]}")
        for row in rows:
            lef_pin = lef_pins[row["pin"]]
            if lef_pin["layers"] != [row["layer"]] or len(lef_pin["rects"]) != 1 or \
                    any(abs(a - b) > 0.5 / dbu for a, b in zip(lef_pin["rects"][0], row["box"])):
                raise Unreadable(f"pin {row['pin']}: LEF {lef_pin['layers']} {lef_pin['rects']} against "
                                 f"DEF {row['layer']} {row['box']}")

        # Rank along each edge, west to east on N and S, south to north on E and W
        table = []
        for edge in EDGES:
            along = "x" if edge in ("N", "S") else "y"
            members = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row[along], row["pin"]))
            for first, second in zip(members, members[1:]):
                if first[along] == second[along] and first["layer"] == second["layer"]:
                    raise Unreadable(f"pins {first['pin']} and {second['pin']} share {edge} {along} "
                                     f"{first[along]} on {first['layer']}")
            for rank, row in enumerate(members, start=1):
                table.append((edge, rank, row))
    except Unreadable as problem:
        print(f"pin_order: {problem}", file=sys.stderr)
        return 1

    out = Path(args.out)
    part = out.with_name(out.name + ".part")
    with part.open("w") as file:
        file.write(f"# {design} pin order from {Path(args.def_path).name}, checked against {Path(args.lef).name}\n")
        file.write(f"# die {die_box[2] / dbu:.3f} x {die_box[3] / dbu:.3f} um; x and y are pin shape centres in um\n")
        file.write("# rank counts from 1 west to east along N and S, south to north along E and W\n")
        for supply in supplies:
            file.write(f"# supply {supply}, drawn in the abstract LEF\n")
        file.write(f"{'edge':<4} {'rank':>4}  {'pin':<28} {'direction':<9} {'layer':<5} {'x_um':>9} {'y_um':>9}\n")
        for edge, rank, row in table:
            file.write(f"{edge:<4} {rank:>4}  {row['pin']:<28} {row['direction']:<9} {row['layer']:<5} "
                       f"{row['x']:>9.3f} {row['y']:>9.3f}\n")
    part.rename(out)
    counts = ", ".join(f"{edge} {sum(1 for entry in table if entry[0] == edge)}" for edge in EDGES)
    print(f"pin_order: {len(table)} signal pins of {design} ({counts}) in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
