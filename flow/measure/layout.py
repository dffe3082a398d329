#!/usr/bin/env python3
"""Utilization, top channel widths and SLVT share of the routed levels, from their DEFs."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_layout import Report, lef_sizes, read_def  # noqa: E402

# Limits of the specification
CHANNEL_MAX = 12.0
SLVT_SHARE_MAX = 0.25

PARTITION = "ulp_port"
PARTITION_COUNT = 4
BANK = "fakeram_256x128"
BANK_COUNT = 16
MACROS = {"fakeregfile_64x64", "fakeram_256x128", "fakeram7_128x64"}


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
    """Standard cells without fill, their area and SLVT count, and the area of the macros."""
    cells = slvt = 0
    cell_area = block_area = 0.0
    for component in design["components"].values():
        master = component["master"]
        width, height = sizes[master]
        if master in MACROS:
            block_area += width * height
        elif master != PARTITION and not master.startswith("FILLER"):
            cell_area += width * height
            if not master.startswith("TAPCELL"):
                cells += 1
                slvt += master.endswith("_SL")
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
        partition = load(args.partition, sizes)
        cells, slvt, cell_area, block_area = utilization("ulp_port", partition, sizes)
        if args.top is None:
            check_slvt(report, "ulp_port", cells, slvt)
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
    # The DEF reader of the layout check stops with SystemExit on a missing section
    except (Missing, SystemExit) as problem:
        report.check("layout measurement inputs", False, str(problem))
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
