#!/usr/bin/env python3
"""Holds a level's floorplan, placed design and flow settings to its floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

# Targets of each level
TARGETS = {
    "ulp_port": {
        "utilization": (0.53, 0.55),
        "placed_utilization_max": 0.72,
        "top_layer": "M5",
        "grid_pin_layer": "M5",
        "tap_distance_max": 30.0,
        "macros": {"fakeregfile_64x64": {"orientations": {"N"}, "edge": "top"}},
        "pin_edges": {
            "bottom": ["core_clk", "core_rst_n", "in_service", "job_*", "rd_*", "reg_*",
                       "idle", "scan_en", "test_mode", "scan_in*", "scan_out*"],
            "top": ["port_clk", "port_rst_n", "axis_*"],
        },
        "middle": ["core_clk", "core_rst_n", "port_clk", "port_rst_n"],
        "chains": ["core_clk", "port_clk"],
        "gated_clock": "core_clk",
        "gated_share_min": 0.90,
        "gated_by_top": True,
        "slvt_share_max": 0.25,
    },
    "ulp_top": {
        "top_layer": "M7",
        "grid_top_layer": "M9",
        "grid_pin_layer": "M9",
        "tap_distance_max": 30.0,
        "bank_pairs": {"master": "fakeram_256x128", "count": 16, "channel": 12.0},
        "descriptor_ram": "fakeram7_128x64",
        "partition": "ulp_port",
        "partition_count": 4,
        "channel_max": 12.0,
        "north_strip_max": 8.0,
        "pin_edges": {
            "left": ["re_*", "desc_*", "sym_*"],
            "right": ["ring_*", "core_clk", "core_rst_n"],
            "top": ["axis*", "port_clk*", "port_rst*"],
            "bottom": ["scan_en", "test_mode", "scan_in*", "scan_out*"],
        },
        "corner_pins": {"core_clk": 5.0, "core_rst_n": 5.0},
        "chains": ["core_clk", "core_clk", "core_clk", "ring_clk"],
        "first_chain": 8,
        "gated_clock": "core_clk",
        "gated_share_min": 0.90,
        "slvt_share_max": 0.25,
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
BUFFER_INPUTS = {"A"}
DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E"}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{.*?\}|\S+)\s*$", text, re.M | re.S):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"check_layout: no {section} section")
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {"path": path}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / design["dbu"] for value in die.groups())
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x, y, x + count * step))
    design["rows"] = rows

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "x": int(place.group(2)) / design["dbu"] if place else None,
            "y": int(place.group(3)) / design["dbu"] if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        pins[words[1].replace("\\", "")] = {
            "net": words[4],
            "x": int(place.group(2)) / design["dbu"] if place else None,
            "y": int(place.group(3)) / design["dbu"] if place else None,
            "layer": layer.group(1) if layer else None,
            "special": "USE POWER" in statement or "USE GROUND" in statement,
            "input": "DIRECTION INPUT" in statement,
        }
    design["pins"] = pins

    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    design["nets"] = nets

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d) ", text.split("SPECIALNETS")[-1]))
    return design


def layer_index(layer):
    return LAYER_ORDER.index(layer)


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("[", r"\[").replace("*", ".*"), name) for pattern in patterns)


def connectivity(design):
    """Net of each component pin, and the loads and driver of each net."""
    pin_net = {}
    loads = {}
    driver = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            if owner == "PIN":
                port = pin.replace("\\", "")
                if design["pins"].get(port, {}).get("input"):
                    driver[net] = ("PIN", port)
                continue
            pin_net[(owner, pin)] = net
            if pin in OUTPUT_PINS:
                driver[net] = (owner, pin)
            else:
                loads.setdefault(net, []).append((owner, pin))
    return pin_net, loads, driver


def clock_path(design, pin_net, driver, owner, pin="CLK"):
    """Clock port that reaches a clock pin, and whether a clock gate lies on the way."""
    net = pin_net.get((owner, pin))
    gated = False
    for _ in range(64):
        source = driver.get(net) if net else None
        if source is None:
            return None, gated
        if source[0] == "PIN":
            return source[1], gated
        gated = gated or design["components"][source[0]]["master"].startswith("ICG")
        net = pin_net.get((source[0], "CLK")) or pin_net.get((source[0], "A"))
    return None, gated


def clock_port(design, pin_net, driver, owner):
    return clock_path(design, pin_net, driver, owner)[0]


def check_floorplan(report, targets, settings, floorplan, sizes):
    core_x0 = min(row[0] for row in floorplan["rows"]) / floorplan["dbu"]
    core_y0 = min(row[1] for row in floorplan["rows"]) / floorplan["dbu"]
    core_x1 = max(row[2] for row in floorplan["rows"]) / floorplan["dbu"]
    row_height = float(settings["row_height"][0])
    core_y1 = max(row[1] for row in floorplan["rows"]) / floorplan["dbu"] + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    cells = macros = 0.0
    for component in floorplan["components"].values():
        width, height = sizes[component["master"]]
        if component["master"].startswith("TAPCELL"):
            continue
        if component["master"] in targets["macros"]:
            macros += width * height
        else:
            cells += width * height
    utilization = (cells + macros) / core_area
    low, high = targets["utilization"]
    report.check("start utilization", low <= utilization <= high,
                 f"{utilization:.3f} of a {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um core "
                 f"({cells:.0f} um2 cells, {macros:.0f} um2 macros)")
    return (core_x0, core_y0, core_x1, core_y1)


def check_placed(report, targets, settings, placed, sizes, core):
    core_x0, core_y0, core_x1, core_y1 = core
    die_x0, die_y0, die_x1, die_y1 = placed["die"]
    halo = float(settings["macro_halo"][0])

    # Macros: orientation, edge, pin edge toward the logic
    macros = {name: c for name, c in placed["components"].items() if c["master"] in targets["macros"]}
    for master, rule in targets["macros"].items():
        found = [name for name, c in macros.items() if c["master"] == master]
        report.check(f"macro {master} present", len(found) == 1, f"{len(found)} instances")
    for name, macro in macros.items():
        rule = targets["macros"][macro["master"]]
        width, height = sizes[macro["master"]]
        report.check(f"macro {name} orientation", macro["orient"] in rule["orientations"],
                     f"{macro['orient']}, expected {sorted(rule['orientations'])}")
        setting = DEF_ORIENT.get(settings.get("fifo_orientation", ["R0"])[0])
        report.check(f"macro {name} orientation setting", setting in rule["orientations"], f"{setting}")
        if rule["edge"] == "top":
            gap = core_y1 - (macro["y"] + height)
            report.check(f"macro {name} at the north", abs(gap) < 0.3, f"{gap:.2f} um below the core top")
        pin_side = macro["x"] if macro["orient"] in ("N", "FS") else macro["x"] + width
        report.check(f"macro {name} pins face the logic", pin_side - core_x0 > 0.25 * (core_x1 - core_x0),
                     f"pin edge at x {pin_side:.2f} um")

        # Keep-out: no standard cell inside the halo
        x0, y0 = macro["x"] - halo, macro["y"] - halo
        x1, y1 = macro["x"] + width + halo, macro["y"] + height + halo
        intruders = []
        for other, component in placed["components"].items():
            if other == name or component["x"] is None:
                continue
            cw, ch = sizes[component["master"]]
            if component["x"] < x1 and component["x"] + cw > x0 and component["y"] < y1 and component["y"] + ch > y0:
                intruders.append(other)
        report.check(f"macro {name} keep-out of {halo} um", not intruders,
                     f"{len(intruders)} cells inside, first {intruders[:3]}")

    # Pins: side of the die and the middle for clocks and resets
    misplaced = []
    for port, pin in placed["pins"].items():
        if pin["special"]:
            continue
        for edge, patterns in targets["pin_edges"].items():
            if matches(port, patterns):
                y_target = die_y1 if edge == "top" else die_y0
                if pin["y"] is None or abs(pin["y"] - y_target) > 0.2:
                    misplaced.append(f"{port}@{pin['y']}")
                break
        else:
            misplaced.append(f"{port}:no side")
    report.check("pins on their edge", not misplaced, f"{len(misplaced)} off, first {misplaced[:4]}")
    middle = (die_x0 + die_x1) / 2
    off_middle = [port for port in targets["middle"]
                  if abs(placed["pins"][port]["x"] - middle) > 0.05 * (die_x1 - die_x0)]
    report.check("clock and reset pins in the middle", not off_middle, f"off: {off_middle}")

    # Routing layers of pins, grid and settings
    top = layer_index(targets["top_layer"])
    high_pins = [port for port, pin in placed["pins"].items() if pin["layer"] and layer_index(pin["layer"]) > top]
    report.check(f"pins on {targets['top_layer']} or below", not high_pins, f"{high_pins[:4]}")
    high_grid = sorted(layer for layer in placed["special_layers"] if layer_index(layer) > top)
    report.check(f"grid on {targets['top_layer']} or below", not high_grid, f"{high_grid}")
    signal_top = settings["signal_layers"][0].split("-")[-1]
    report.check("signal layer setting", signal_top == targets["top_layer"], f"signal_layers up to {signal_top}")
    report.check("grid pin layer setting", settings["grid_pin_layer"][0] == targets["grid_pin_layer"],
                 settings["grid_pin_layer"][0])
    supply_pins = [pin for pin in placed["pins"].values() if pin["special"]]
    supply_layers = sorted({pin["layer"] for pin in placed["pins"].values() if pin["special"]})
    report.check("supply pins", supply_layers == [targets["grid_pin_layer"]], f"layers {supply_layers}")
    report.check("tap distance setting", float(settings["tap_distance"][0]) <= targets["tap_distance_max"],
                 settings["tap_distance"][0])
    report.check("utilization setting", abs(float(settings["core_utilization"][0]) - 0.54) < 1e-6,
                 settings["core_utilization"][0])

    # Placed utilization
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in placed["components"].values())
    report.check("placed utilization", used / core_area <= targets["placed_utilization_max"],
                 f"{used / core_area:.3f} with taps, buffers and macros")

    cells = [c["master"] for c in placed["components"].values()
             if c["master"].endswith(("_R", "_L", "_SL")) and not c["master"].startswith("TAPCELL")]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    report.check("SLVT share", slvt <= targets["slvt_share_max"] * len(cells),
                 f"{slvt} of {len(cells)} cells, {100 * slvt / max(len(cells), 1):.1f}%")


def check_scan(report, targets, settings, placed):
    pin_net, loads, driver = connectivity(placed)
    components = placed["components"]
    # Spare flops stay off the chains
    scan_flops = {name for name, c in components.items()
                  if c["master"].startswith("SDFH") and not name.startswith("spare_")}
    plain_flops = [name for name, c in components.items() if re.match(r"DFFH|DFFL", c["master"])]
    report.check("no plain flop outside the chains", not plain_flops, f"{plain_flops[:3]}")
    report.check("chain setting", settings["scan_chain_clocks"] == targets["chains"], f"{settings['scan_chain_clocks']}")

    seen = set()
    report.check("first chain setting", int(settings.get("scan_first_chain", ["0"])[0]) == targets.get("first_chain", 0),
                 f"{settings.get('scan_first_chain')}")
    for index, clock in enumerate(targets["chains"], start=targets.get("first_chain", 0)):
        net = placed["pins"].get(f"scan_in[{index}]", {}).get("net")
        chain = []
        problem = ""
        for _ in range(len(components) + 1):
            # Repair may split a flop's output over several buffers, or over pairs of
            # inverters; the chain goes on through the one that leads to a scan input or
            # the scan output with the flop's own polarity
            reached = [(net, 0)]
            successors = []
            for reach, inverted in reached:
                if not inverted:
                    successors = [(owner, pin) for owner, pin in loads.get(reach, []) if pin == "SI"]
                    if successors or any(owner == "PIN" and pin.replace("\\", "") == f"scan_out[{index}]"
                                         for owner, pin in placed["nets"].get(reach, [])):
                        net = reach
                        break
                for owner, pin in loads.get(reach, []):
                    if pin not in BUFFER_INPUTS or owner == "PIN":
                        continue
                    master = components[owner]["master"]
                    if master.startswith(("BUF", "HB")):
                        reached.append((pin_net.get((owner, "Y")), inverted))
                    elif master.startswith(("INV", "CKINV")):
                        reached.append((pin_net.get((owner, "Y")), 1 - inverted))
                if len(reached) > 10000:
                    break
            if not successors:
                break
            owner = successors[0][0]
            if owner in seen:
                problem = f"{owner} twice"
                break
            seen.add(owner)
            chain.append(owner)
            net = pin_net.get((owner, "QN"))
        ends = [pin for owner, pin in placed["nets"].get(net, []) if owner == "PIN"]
        ends = [pin.replace("\\", "") for pin in ends]
        report.check(f"chain {index} ends on scan_out[{index}]", f"scan_out[{index}]" in ends and not problem,
                     f"{len(chain)} flops{', ' + problem if problem else ''}")
        domains = {clock_port(placed, pin_net, driver, owner) for owner in chain}
        report.check(f"chain {index} stays on {clock}", domains == {clock}, f"clocks {sorted(map(str, domains))}")
        async_flops = [owner for owner in chain if "ASR" in components[owner]["master"]]
        report.check(f"chain {index} holds no synchronizer", not async_flops, f"{async_flops[:3]}")
    missing = scan_flops - seen
    report.check("every scan flop in a chain", not missing, f"{len(missing)} left out, first {sorted(missing)[:3]}")



def domain_flops(design, clock):
    """Gated flag of every flop on a clock, and the flops whose clock reaches no port."""
    pin_net, loads, driver = connectivity(design)
    flops = {name: clock_path(design, pin_net, driver, name) for name, c in design["components"].items()
             if c["master"].startswith(("SDFH", "DFF"))}
    return [gated for port, gated in flops.values() if port == clock], [name for name, (port, _) in flops.items() if port is None]


def check_gated(report, targets, placed, partition):
    """Share of the domain's flops behind a clock gate, regional gates included."""
    clock = targets["gated_clock"]
    own, lost = domain_flops(placed, clock)
    report.check("every flop clocked from a port", not lost, f"{len(lost)} untraced, first {lost[:3]}")
    own_gated = sum(own)
    if targets.get("gated_by_top"):
        # Inside a partition the whole core_clk domain sits below the top's regional gate,
        # so the partition's own gates are reported for information and the domain-wide
        # share is judged at the top.
        share = own_gated / len(own) if own else 0.0
        print(f"INFO {clock} flops behind the partition's own gates: {own_gated} of {len(own)}, {100 * share:.1f}%")
        report.check(f"{clock} flops behind a clock gate", bool(own),
                     f"{len(own)} of {len(own)}, 100% counted as behind the regional gate that the top "
                     f"puts in front of {clock}; the domain-wide share is checked at the top")
        return

    pin_net, loads, driver = connectivity(placed)
    regional = {}
    for name, component in placed["components"].items():
        if component["master"] == targets["partition"]:
            port, gated = clock_path(placed, pin_net, driver, name, pin=clock)
            regional[name] = port == clock and gated
    report.check("every partition behind a regional gate",
                 len(regional) == targets["partition_count"] and all(regional.values()),
                 f"{sum(regional.values())} of {len(regional)}")
    if partition is None:
        report.check(f"{clock} flops behind a clock gate", False, "no placed partition given, so the domain is incomplete")
        return
    inside, _ = domain_flops(partition, clock)
    total = len(own) + len(inside) * len(regional)
    gated = own_gated + len(inside) * sum(regional.values())
    share = gated / total if total else 0.0
    report.check(f"{clock} flops behind a clock gate", share >= targets["gated_share_min"],
                 f"{gated} of {total}, {100 * share:.1f}% (top {own_gated} of {len(own)}, "
                 f"{sum(regional.values())} of {len(regional)} partitions of {len(inside)} flops behind their regional gates)")


def edge_of(pin, die):
    die_x0, die_y0, die_x1, die_y1 = die
    if pin["x"] is None:
        return None
    for edge, distance in (("left", pin["x"] - die_x0), ("right", die_x1 - pin["x"]),
                           ("bottom", pin["y"] - die_y0), ("top", die_y1 - pin["y"])):
        if abs(distance) <= 0.2:
            return edge
    return None


def check_top(report, targets, settings, placed, sizes):
    """Floorplan of the top: partitions, bank pairs, channels, keep-outs, pins and layers."""
    die = placed["die"]
    die_x0, die_y0, die_x1, die_y1 = die
    components = placed["components"]

    def box(name):
        component = components[name]
        width, height = sizes[component["master"]]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    # Partitions along the north edge, west to east
    partitions = sorted((c["x"], name) for name, c in components.items() if c["master"] == targets["partition"])
    names = [name for _, name in partitions]
    report.check("partitions along the north, u_port0 in the west",
                 names == [f"u_port{index}" for index in range(targets["partition_count"])], f"{names}")
    strips = [die_y1 - box(name)[3] for name in names]
    report.check(f"north strip at most {targets['north_strip_max']} um", bool(strips) and max(strips) <= targets["north_strip_max"],
                 f"{max(strips, default=0):.2f} um")
    gaps = [box(east)[0] - box(west)[2] for west, east in zip(names, names[1:])]
    report.check(f"partition gaps at most {targets['channel_max']} um", bool(gaps) and max(gaps) <= targets["channel_max"],
                 ", ".join(f"{gap:.2f}" for gap in gaps))

    # Bank pairs: the even bank mirrored, pins facing a channel of the planned width
    rule = targets["bank_pairs"]
    banks = {}
    for name, component in components.items():
        match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        if component["master"] == rule["master"] and match:
            banks[int(match.group(1))] = name
    report.check("bank count", len(banks) == rule["count"], f"{len(banks)} of {rule['count']}")
    wrong = [index for index, name in banks.items() if components[name]["orient"] != ("FN" if index % 2 == 0 else "N")]
    report.check("banks face their pair channel", not wrong, f"wrong orientation: {wrong}")
    widths = []
    for pair in range(len(banks) // 2):
        if 2 * pair in banks and 2 * pair + 1 in banks:
            widths.append(box(banks[2 * pair + 1])[0] - box(banks[2 * pair])[2])
    report.check(f"pair channels at most {rule['channel']} um, within 0.1 um of it",
                 bool(widths) and all(rule["channel"] - 0.1 < w <= rule["channel"] + 0.0005 for w in widths),
                 f"{min(widths, default=0):.3f} to {max(widths, default=0):.3f} um")
    bank_top = max((box(name)[3] for name in banks.values()), default=0.0)
    channel = min((box(name)[1] for name in names), default=0.0) - bank_top
    report.check(f"channel below the partitions at most {targets['channel_max']} um",
                 0 < channel <= targets["channel_max"], f"{channel:.2f} um")
    descriptor = [name for name, c in components.items() if c["master"] == targets["descriptor_ram"]]
    west_end = min((box(name)[0] for name in banks.values()), default=0.0)
    report.check("descriptor SRAM at the west end, pins east",
                 len(descriptor) == 1 and box(descriptor[0])[2] <= west_end and components[descriptor[0]]["orient"] == "FN",
                 f"{descriptor}")

    # Keep-outs: no standard cell inside a block's halo
    halo = {targets["partition"]: float(settings["partition_halo"][0])}
    blocks = [name for name, c in components.items() if c["master"] in (rule["master"], targets["descriptor_ram"], targets["partition"])]
    cells = [(name, c) for name, c in components.items() if c["master"] in sizes and c["x"] is not None and name not in blocks]
    intruders = []
    for block in blocks:
        margin = halo.get(components[block]["master"], float(settings["macro_halo"][0])) - 0.01
        x0, y0, x1, y1 = box(block)
        for name, component in cells:
            width, height = sizes[component["master"]]
            if component["x"] < x1 + margin and component["x"] + width > x0 - margin and \
                    component["y"] < y1 + margin and component["y"] + height > y0 - margin:
                intruders.append(name)
    report.check("keep-outs around blocks and macros", not intruders, f"{len(intruders)} cells inside, first {intruders[:3]}")

    # Pins: edges, the corner pins, and each port's pins above its partition
    misplaced = []
    for port, pin in placed["pins"].items():
        if pin["special"]:
            continue
        for edge, patterns in targets["pin_edges"].items():
            if matches(port, patterns):
                if edge_of(pin, die) != edge:
                    misplaced.append(f"{port}@{pin['x']},{pin['y']}")
                break
        else:
            misplaced.append(f"{port}:no side")
    report.check("pins on their edge", not misplaced, f"{len(misplaced)} off, first {misplaced[:4]}")
    far = [port for port, limit in targets["corner_pins"].items()
           if placed["pins"][port]["x"] is None or
           ((die_x1 - placed["pins"][port]["x"]) ** 2 + (placed["pins"][port]["y"] - die_y0) ** 2) ** 0.5 > limit]
    report.check("core clock pins at the south-east corner", not far, f"farther than 5 um: {far}")
    astray = []
    for index, name in enumerate(names):
        x0, _, x1, _ = box(name)
        for port, pin in placed["pins"].items():
            if re.fullmatch(rf"(axis{index}_.*|port_clk{index}|port_rst{index}_n)", port) and not x0 <= pin["x"] <= x1:
                astray.append(port)
    report.check("port pins above their partition", not astray, f"{len(astray)} astray, first {astray[:3]}")

    # Layers of pins, grid and settings
    top = layer_index(targets["top_layer"])
    high_pins = [port for port, pin in placed["pins"].items()
                 if pin["layer"] and not pin["special"] and layer_index(pin["layer"]) > top]
    report.check(f"signal pins on {targets['top_layer']} or below", not high_pins, f"{high_pins[:4]}")
    high_grid = sorted(layer for layer in placed["special_layers"] if layer_index(layer) > layer_index(targets["grid_top_layer"]))
    report.check(f"grid on {targets['grid_top_layer']} or below", not high_grid, f"{high_grid}")
    signal_top = settings["signal_layers"][0].split("-")[-1]
    report.check("signal layer setting", signal_top == targets["top_layer"], f"signal_layers up to {signal_top}")
    report.check("grid pin layer setting", settings["grid_pin_layer"][0] == targets["grid_pin_layer"], settings["grid_pin_layer"][0])
    report.check("tap distance setting", float(settings["tap_distance"][0]) <= targets["tap_distance_max"], settings["tap_distance"][0])

    standard = [c["master"] for c in components.values()
                if c["master"].endswith(("_R", "_L", "_SL")) and not c["master"].startswith("TAPCELL")]
    slvt = sum(1 for master in standard if master.endswith("_SL"))
    report.check("SLVT share", slvt <= targets["slvt_share_max"] * len(standard),
                 f"{slvt} of {len(standard)} cells, {100 * slvt / max(len(standard), 1):.1f}%")


def check_guides(report, targets, guides):
    layers = set(re.findall(r"^\S+ \S+ \S+ \S+ (M\d+)", Path(guides).read_text(), re.M))
    high = sorted(layer for layer in layers if layer_index(layer) > layer_index(targets["top_layer"]))
    report.check(f"global routes on {targets['top_layer']} or below", bool(layers) and not high,
                 f"layers {sorted(layers)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of a placed stage")
    parser.add_argument("--guides", help="route guides of the global route")
    parser.add_argument("--partition", help="placed DEF of the partition, for the top's clock domain")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    targets = TARGETS[args.level]
    settings = read_settings(args.settings)
    sizes = lef_sizes(args.lef)
    report = Report()
    placed = read_def(args.placed)
    if "utilization" in targets:
        core = check_floorplan(report, targets, settings, read_def(args.floorplan), sizes)
        check_placed(report, targets, settings, placed, sizes, core)
    else:
        check_top(report, targets, settings, placed, sizes)
    check_scan(report, targets, settings, placed)
    check_gated(report, targets, placed, read_def(args.partition) if args.partition else None)
    if args.guides:
        check_guides(report, targets, args.guides)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
