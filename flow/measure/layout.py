#!/usr/bin/env python3
"""Utilization, top channel widths, SLVT share, cell and hold-cell counts of the routed levels, from their DEFs."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_layout import Report, lef_sizes, read_def  # noqa: E402

# Limits of the specification
CHANNEL_MAX = 12.0
SLVT_SHARE_MAX = 0.25

# Release 1.1 targets on the routed databases
HOLD_CELLS_MAX = {"ulp_port": 1150, "ulp_top": 2950}
CELLS_MAX = {"ulp_port": 21000, "ulp_top": 56500}

PARTITION = "ulp_port"
PARTITION_COUNT = 4
BANK = "fakeram_256x128"
BANK_COUNT = 16
MACROS = {"fakeregfile_64x64", "fakeram_256x128", "fakeram7_128x64"}

HOLD_CELL = re.compile(r"hold\d+$")
REGISTER = re.compile(r"(S?DFF|SDF|DHL|DLL|ASYNC_DFF)")
SYNCHRONIZER = re.compile(r"DFFASR")
TERMINAL = re.compile(r"\( (\S+) (\S+) \)")

# Where a hold cell's output ends, in the order that decides a cell with several kinds of load
ENDS = ["scan flop SI pin", "another hold cell", "flop D pin", "SRAM or FIFO macro pin",
        "partition pin", "output port", "other gate"]


class Missing(Exception):
    pass


def load(path, sizes):
    if not Path(path).is_file():
        raise Missing(f"no file {path}")
    design = read_def(path)
    if not design["rows"] or not design["components"]:
        raise Missing(f"{path} has no rows or no components")
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    if unknown:
        raise Missing(f"{path} uses masters that no LEF gives: {unknown[:4]}")
    unplaced = [name for name, c in design["components"].items() if c["x"] is None]
    if unplaced:
        raise Missing(f"{path} has {len(unplaced)} unplaced components, first {unplaced[:3]}")
    return design


def lef_outputs(paths):
    """Output pins of each LEF macro."""
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                outputs[macro].add(pin)
            elif words[:1] == ["END"] and words[1:] == [pin]:
                pin = None
    return outputs


def net_terminals(path):
    """Instance pins of each net. The routes that follow them in a routed DEF are skipped."""
    nets = {}
    inside = collecting = False
    terminals = []
    with open(path) as lines:
        for line in lines:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name, _, text = text[2:].partition(" ")
                terminals = nets[name] = []
                collecting = True
            if collecting:
                stops = [index for index in (text.find("+"), text.find(";")) if index >= 0]
                end = min(stops) if stops else len(text)
                terminals.extend(TERMINAL.findall(text[:end]))
                collecting = not stops
    if not inside:
        raise Missing(f"{path} has no NETS section")
    if not nets:
        raise Missing(f"{path} has an empty NETS section")
    return nets


def load_kind(owner, pin, components):
    if owner == "PIN":
        return "output port"
    if HOLD_CELL.match(owner):
        return "another hold cell"
    master = components[owner]["master"]
    if master.startswith("SDFH") and pin == "SI":
        return "scan flop SI pin"
    if REGISTER.match(master) and pin == "D":
        return "flop D pin"
    if master in MACROS:
        return "SRAM or FIFO macro pin"
    if master == PARTITION:
        return "partition pin"
    return "other gate"


def first_end(kinds):
    return next((kind for kind in ENDS if kind in kinds), "nothing")


def hold_cells(report, name, design, path, outputs):
    """Hold cells with their masters and their loads, and the end of each chain of hold cells."""
    components = design["components"]
    holds = {cell: c["master"] for cell, c in components.items() if HOLD_CELL.match(cell)}
    nets = net_terminals(path)

    # Output and input net of each hold cell, loads of each net
    output_net, input_net, loads = {}, {}, {}
    unknown = set()
    for net, terminals in nets.items():
        for owner, pin in terminals:
            if owner != "PIN" and owner not in components:
                unknown.add(owner)
                continue
            if owner in holds and pin in outputs.get(holds[owner], ()):
                output_net[owner] = net
                continue
            if owner in holds:
                input_net[owner] = net
            if owner == "PIN" and design["pins"].get(pin.replace("\\", ""), {}).get("input"):
                continue
            if owner == "PIN" or pin not in outputs.get(components[owner]["master"], ()):
                loads.setdefault(net, []).append((owner, pin))
    unconnected = sorted(cell for cell in holds if cell not in output_net or cell not in input_net
                         or not loads.get(output_net[cell]))
    report.check(f"hold cell connections, {name}", not unknown and not unconnected,
                 f"{len(holds)} hold cells, {len(unconnected)} without an input, an output or a load"
                 f"{' (first ' + ', '.join(unconnected[:3]) + ')' if unconnected else ''}, "
                 f"{len(unknown)} instances of NETS missing from COMPONENTS"
                 f"{' (first ' + ', '.join(sorted(unknown)[:3]) + ')' if unknown else ''}")

    masters = {}
    for master in holds.values():
        masters[master] = masters.get(master, 0) + 1
    print(f"INFO {name} hold cells: {len(holds)} ("
          + ", ".join(f"{count} {master}" for master, count in sorted(masters.items(), key=lambda item: -item[1]))
          + ")")

    # Next load, and the kinds of load at the end of the chain through further hold cells
    next_kinds = {cell: {load_kind(owner, pin, components) for owner, pin in loads.get(output_net.get(cell), [])}
                  for cell in holds}
    next_holds = {cell: [owner for owner, _ in loads.get(output_net.get(cell), []) if owner in holds]
                  for cell in holds}
    chain_ends = {}
    lengths = {}

    def ends(cell):
        if cell not in chain_ends:
            chain_ends[cell] = found = next_kinds[cell] - {"another hold cell"}
            for owner in next_holds[cell]:
                found |= ends(owner)
        return chain_ends[cell]

    def length(cell):
        if cell not in lengths:
            lengths[cell] = 1
            lengths[cell] = 1 + max((length(owner) for owner in next_holds[cell]), default=0)
        return lengths[cell]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 4 * len(holds) + 1000))
    driven_by_hold = {owner for owners in next_holds.values() for owner in owners}
    chains = [length(cell) for cell in holds if cell not in driven_by_hold and length(cell) > 1]

    by_next = {kind: 0 for kind in ENDS + ["nothing"]}
    by_end = dict(by_next)
    for cell in holds:
        by_next[first_end(next_kinds[cell])] += 1
        by_end[first_end(ends(cell))] += 1
    print(f"INFO {name} hold cells by the load they drive, and by where their chain of hold cells ends:")
    print(f"INFO   {'load':<24} {'next':>6} {'chain end':>10}")
    for kind in ENDS + ["nothing"]:
        if by_next[kind] or by_end[kind]:
            print(f"INFO   {kind:<24} {by_next[kind]:>6} {by_end[kind]:>10}")
    several = sum(1 for kinds in next_kinds.values() if len(kinds) > 1)
    synchronized = sum(1 for cell in holds if first_end(next_kinds[cell]) == "flop D pin"
                       and any(pin == "D" and SYNCHRONIZER.match(components[owner]["master"])
                               for owner, pin in loads[output_net[cell]] if owner in components))
    print(f"INFO {name} hold cells with loads of several kinds: {several}, each counted under the first kind above")
    print(f"INFO {name} hold cells on a synchronizer's D pin: {synchronized} of the {by_next['flop D pin']} "
          f"on a flop's D pin")
    print(f"INFO {name} chains of two or more hold cells: {len(chains)}, the longest {max(chains, default=0)}")
    return len(holds)


def check_counts(report, name, cells, holds):
    report.check(f"hold cells, {name}", holds <= HOLD_CELLS_MAX[name],
                 f"{holds}, at most {HOLD_CELLS_MAX[name]}")
    report.check(f"cells after trees, repair and routing, {name}", cells <= CELLS_MAX[name],
                 f"{cells}, at most {CELLS_MAX[name]}")


def core_box(design):
    dbu = design["dbu"]
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not steps:
        raise Missing(f"{design['path']} has a single row height")
    row_height = min(steps)
    return (min(row[0] for row in rows) / dbu, heights[0] / dbu,
            max(row[2] for row in rows) / dbu, (heights[-1] + row_height) / dbu)


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def area(box_corners):
    x0, y0, x1, y1 = box_corners
    return (x1 - x0) * (y1 - y0)


def cell_counts(design, sizes):
    """Standard cells without fill, their area and SLVT count, and the area of the macros.

    Spare cells and their tie cells fill area but are counted apart from the cells."""
    cells = slvt = spares = 0
    cell_area = block_area = spare_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        width, height = sizes[master]
        if master in MACROS:
            block_area += width * height
        elif master != PARTITION and not master.startswith("FILLER"):
            cell_area += width * height
            if name.startswith("spare_"):
                spares += 1
                spare_area += width * height
            elif not master.startswith("TAPCELL"):
                cells += 1
                slvt += master.endswith("_SL")
    if spares:
        print(f"INFO spare cells with their tie cells, counted apart: {spares}, {spare_area:.1f} um2")
    return cells, slvt, cell_area, block_area


def utilization(name, design, sizes, excluded=0.0):
    core = core_box(design)
    cells, slvt, cell_area, block_area = cell_counts(design, sizes)
    free = area(core) - excluded
    print(f"INFO {name} utilization: {(cell_area + block_area) / free:.3f} "
          f"({cell_area:.0f} um2 of cells and taps, {block_area:.0f} um2 of macros, "
          f"over {free:.0f} um2 of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core)")
    return cells, slvt, cell_area, block_area


def check_slvt(report, name, cells, slvt):
    share = slvt / cells if cells else 1.0
    report.check(f"SLVT share, {name}", bool(cells) and share <= SLVT_SHARE_MAX,
                 f"{slvt} of {cells} cells, {100 * share:.1f}%, limit {100 * SLVT_SHARE_MAX:.0f}%")


def check_channels(report, top, sizes):
    components = top["components"]
    partitions = sorted((c["x"], name) for name, c in components.items() if c["master"] == PARTITION)
    banks = {}
    for name, component in components.items():
        match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        if component["master"] == BANK and match:
            banks[int(match.group(1))] = name
    report.check("blocks found", len(partitions) == PARTITION_COUNT and sorted(banks) == list(range(BANK_COUNT)),
                 f"{len(partitions)} partitions, {len(banks)} banks")
    if len(partitions) != PARTITION_COUNT or sorted(banks) != list(range(BANK_COUNT)):
        return

    channels = []
    boxes = [box(components[name], sizes) for _, name in partitions]
    for (_, west), (_, east), west_box, east_box in zip(partitions, partitions[1:], boxes, boxes[1:]):
        channels.append((f"gap {west} to {east}", east_box[0] - west_box[2]))
    bank_boxes = [box(components[banks[index]], sizes) for index in range(BANK_COUNT)]
    for index in range(BANK_COUNT - 1):
        kind = "pair channel" if index % 2 == 0 else "between pairs"
        channels.append((f"{kind} bank {index} to {index + 1}", bank_boxes[index + 1][0] - bank_boxes[index][2]))
    channels.append(("channel below the partitions",
                     min(corners[1] for corners in boxes) - max(corners[3] for corners in bank_boxes)))

    for name, width in channels:
        print(f"INFO {name}: {width:.3f} um")
    overlapping = [name for name, width in channels if width < 0]
    widest = max(channels, key=lambda channel: channel[1])
    report.check(f"top channels at most {CHANNEL_MAX:.0f} um", widest[1] <= CHANNEL_MAX + 1e-6 and not overlapping,
                 f"widest {widest[1]:.3f} um ({widest[0]}) of {len(channels)}"
                 f"{', overlapping: ' + ', '.join(overlapping) if overlapping else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="routed DEF of the partition")
    parser.add_argument("--top", help="routed DEF of the top; without it only the partition is measured")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        sizes = lef_sizes(args.lef)
        outputs = lef_outputs(args.lef)
        partition = load(args.partition, sizes)
        cells, slvt, cell_area, block_area = utilization("ulp_port", partition, sizes)
        if args.top is None:
            check_slvt(report, "ulp_port", cells, slvt)
            holds = hold_cells(report, "ulp_port", partition, args.partition, outputs)
            check_counts(report, "ulp_port", cells, holds)
        else:
            top = load(args.top, sizes)
            blocks = [c for c in top["components"].values() if c["master"] == PARTITION]
            footprint = sum(area(box(c, sizes)) for c in blocks)
            top_cells, top_slvt, top_area, top_blocks = utilization(
                "ulp_top outside the partitions", top, sizes, excluded=footprint)
            die = area(core_box(top))
            chip = top_area + top_blocks + len(blocks) * (cell_area + block_area)
            print(f"INFO ulp_top utilization with its {len(blocks)} partitions counted by their content: {chip / die:.3f}")
            check_slvt(report, "ulp_port", cells, slvt)
            check_slvt(report, "ulp_top's own cells", top_cells, top_slvt)
            check_slvt(report, f"ulp_top with its {len(blocks)} partitions",
                       top_cells + len(blocks) * cells, top_slvt + len(blocks) * slvt)
            check_channels(report, top, sizes)
            holds = hold_cells(report, "ulp_top", top, args.top, outputs)
            check_counts(report, "ulp_top", top_cells, holds)
    # The DEF reader of the layout check stops with SystemExit on a missing section
    except (Missing, SystemExit) as problem:
        report.check("layout measurement inputs", False, str(problem))
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
