#!/usr/bin/env python3
"""Spare-cell islands of a placed or routed level, checked from its DEF and the cell LEFs."""

import argparse
import math
import re
import sys
import time
from pathlib import Path

SPARE = re.compile(r"spare_([A-Za-z0-9]+)_i(\d{2,})_([A-Za-z0-9]+)$")
ISLAND = re.compile(r"([A-Za-z0-9]+)_i(\d{2,})$")
TIE_MASTER = re.compile(r"TIE(HI|LO)")
FLOP_MASTER = re.compile(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_PINS = {"CLK", "CLKN"}

PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ANTENNACELL"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
PLACED = {"PLACED", "FIXED", "COVER"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS",
                    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS",
                    "GROUPS", "BEGINEXT"}
PLAN_HEADER = ["island", "region", "x_um", "y_um"]
SPARE_FILE_HEADER = ["instance", "cell", "island", "region", "x_um", "y_um", "orientation", "tie_nets"]
EXAMPLES = 5


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, faults, summary=""):
        if faults:
            self.failed += 1
            shown = "; ".join(faults[:EXAMPLES])
            more = f" (and {len(faults) - EXAMPLES} more)" if len(faults) > EXAMPLES else ""
            print(f"FAIL {name}: {summary}{shown}{more}")
        else:
            print(f"PASS {name}")

    def fail(self, name, reason):
        self.failed += 1
        print(f"FAIL {name}: {reason}")


def first(items):
    items = sorted(items)
    return ", ".join(items[:EXAMPLES]) + (f" and {len(items) - EXAMPLES} more" if len(items) > EXAMPLES else "")


# Cell LEFs

def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            macro = name = pin = None
            for number, line in enumerate(handle, 1):
                words = [word for word in line.split() if word != ";"]
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    if len(words) < 2:
                        raise InputError(f"{path}:{number}: MACRO without a name")
                    name = words[1]
                    macro = macros[name] = {"class": "", "size": None, "inputs": [], "outputs": []}
                    pin = None
                elif macro is None:
                    continue
                elif key == "END" and words[1:2] == [name] and pin is None:
                    macro = None
                elif key == "PIN" and pin is None and len(words) >= 2:
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                elif key == "END" and pin is not None and words[1:2] == [pin["name"]]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        if pin["direction"] in ("INPUT", "INOUT"):
                            macro["inputs"].append(pin["name"])
                        elif pin["direction"] == "OUTPUT":
                            macro["outputs"].append(pin["name"])
                    pin = None
                elif pin is not None:
                    if key == "DIRECTION" and len(words) >= 2:
                        pin["direction"] = words[1]
                    elif key == "USE" and len(words) >= 2:
                        pin["use"] = words[1]
                elif key == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif key == "SIZE":
                    try:
                        if words[2] != "BY":
                            raise ValueError
                        macro["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot parse SIZE: {line.strip()}")
    if not macros:
        raise InputError("no MACRO in the LEFs " + " ".join(paths))
    return macros


def physical_only(master, macro):
    classes = macro["class"].split()
    if not classes or classes[0] != "CORE":
        return True
    return master.startswith(PHYSICAL_PREFIXES) or any(word in PHYSICAL_CLASSES for word in classes[1:])


# DEF

class Level:
    def __init__(self, macros):
        self.macros = macros
        self.dbu = None
        self.design = None
        self.component_count = 0
        self.net_count = 0
        self.islands = {}
        self.members = {}
        self.misnamed = []
        self.unknown_masters = {}
        self.unplaced = set()
        self.cells = []
        self.cell_area = 0.0
        self.nets = {}
        self.masters = {}

    def centre(self, master, x, y, orient):
        width, height = self.macros[master]["size"]
        if orient in ROTATED:
            width, height = height, width
        return x / self.dbu + width / 2, y / self.dbu + height / 2

    def add_component(self, name, master, status, x, y, orient, where):
        self.component_count += 1
        macro = self.macros.get(master)
        match = SPARE.match(name) if name.startswith("spare_") else None
        if name.startswith("spare_") and not match:
            self.misnamed.append(f"{name} does not read spare_<region>_i<NN>_<kind>")
        if macro is None:
            self.unknown_masters.setdefault(master, []).append(name)
            return
        self.masters[name] = master
        if status not in PLACED:
            self.unplaced.add(name)
            return
        if match is None and physical_only(master, macro):
            return
        if macro["size"] is None:
            raise InputError(f"{where}: master {master} of {name} has no SIZE in the LEFs")
        x_um, y_um = self.centre(master, x, y, orient)
        area = macro["size"][0] * macro["size"][1]

        if match is None:
            self.cells.append((x_um, y_um, name))
            self.cell_area += area
            return

        region, number, kind = match.groups()
        island_id = f"{region}_i{number}"
        tie = bool(TIE_MASTER.match(master))
        if tie != kind.startswith("tie"):
            self.misnamed.append(f"{name} is a {master}")
        island = self.islands.setdefault(island_id, {"region": region, "number": int(number),
                                                     "spares": [], "ties": []})
        island["ties" if tie else "spares"].append(name)
        self.members[name] = {"island": island_id, "region": region, "master": master, "kind": kind,
                              "tie": tie, "x": x_um, "y": y_um, "orient": orient, "area": area}

    def read(self, path):
        try:
            handle = open(path, errors="replace")
        except OSError as error:
            raise InputError(f"cannot read DEF {path}: {error.strerror}")
        seen = set()
        with handle:
            lines = enumerate(handle, 1)
            for number, line in lines:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    try:
                        self.dbu = int(words[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot parse UNITS: {line.strip()}")
                elif key == "DESIGN" and len(words) >= 2:
                    self.design = words[1]
                elif key == "COMPONENTS":
                    if self.dbu is None:
                        raise InputError(f"{path}:{number}: COMPONENTS before UNITS DISTANCE MICRONS")
                    self.read_components(path, lines, declared(path, number, words))
                    seen.add(key)
                elif key == "NETS":
                    self.read_nets(path, lines, declared(path, number, words))
                    seen.add(key)
                elif key in SKIPPED_SECTIONS:
                    skip_section(path, lines, key)
                elif key == "END" and words[1:2] == ["DESIGN"]:
                    seen.add("END DESIGN")
                    break
        for section in ("COMPONENTS", "NETS", "END DESIGN"):
            if section not in seen:
                raise InputError(f"{path} has no {section}" + (" section" if section != "END DESIGN" else ""))

    def read_components(self, path, lines, count):
        statement = []
        start = 0
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                if statement:
                    raise InputError(f"{path}:{start}: component not closed by ';'")
                if self.component_count != count:
                    raise InputError(f"{path}: COMPONENTS declares {count} components and lists "
                                     f"{self.component_count}")
                if self.unknown_masters:
                    raise InputError(f"{path}: masters missing from the LEFs: "
                                     + ", ".join(f"{master} ({self.unknown_masters[master][0]}"
                                                 f"{' and others' if len(self.unknown_masters[master]) > 1 else ''})"
                                                 for master in sorted(self.unknown_masters)[:EXAMPLES]))
                return
            if statement and words[0] == "-":
                raise InputError(f"{path}:{start}: component not closed by ';'")
            if not statement:
                start = number
            statement.extend(words)
            if words[-1] == ";":
                self.add_component(*parse_component(path, start, statement), where=f"{path}:{start}")
                statement = []
        raise InputError(f"{path} ends inside COMPONENTS")

    def read_nets(self, path, lines, count):
        # Only the connections before the first '+' are parsed; the routes after it are skipped.
        routing = False
        name = None
        connections = []
        for number, line in lines:
            if routing:
                if line.rstrip().endswith(";"):
                    routing = False
                continue
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] == "END" and words[1:2] == ["NETS"]:
                    if self.net_count != count:
                        raise InputError(f"{path}: NETS declares {count} nets and lists {self.net_count}")
                    return
                if words[0] != "-" or len(words) < 2:
                    raise InputError(f"{path}:{number}: cannot parse net: {line.strip()}")
                name = words[1]
                connections = []
                self.net_count += 1
                words = words[2:]

            index = 0
            end = None
            while index < len(words):
                word = words[index]
                if word == "(":
                    group = words[index + 1:index + 4]
                    if len(group) == 3 and group[2] == ")":
                        index += 4
                    elif len(group) == 3 and group[2] == "+" and words[index + 5:index + 6] == [")"]:
                        index += 6
                    else:
                        raise InputError(f"{path}:{number}: cannot parse connection of net {name}: "
                                         f"{line.strip()}")
                    connections.append((group[0], group[1]))
                elif word in ("+", ";"):
                    end = word
                    break
                else:
                    raise InputError(f"{path}:{number}: cannot parse connection of net {name}: {line.strip()}")
            if end is None:
                continue

            if any(instance.startswith("spare_") for instance, _ in connections):
                self.nets[name] = connections
            routing = end == "+" and words[-1] != ";"
            name = None
        raise InputError(f"{path} ends inside NETS")


def declared(path, number, words):
    try:
        return int(words[1])
    except (IndexError, ValueError):
        raise InputError(f"{path}:{number}: cannot parse {words[0]} count")


def skip_section(path, lines, key):
    for _, line in lines:
        stripped = line.strip()
        if stripped.startswith("END") and stripped.split()[1:2] == [key]:
            return
    raise InputError(f"{path} ends inside {key}")


def parse_component(path, number, words):
    def bad():
        return InputError(f"{path}:{number}: cannot parse component: {' '.join(words)}")

    if len(words) < 4 or words[0] != "-" or words[-1] != ";" or words[2] in ("+", ";", "(", ")"):
        raise bad()
    name, master = words[1], words[2]
    status, x, y, orient = "UNPLACED", None, None, None
    end = len(words) - 1
    index = 3
    while index < end:
        if words[index] != "+" or index + 1 >= end:
            raise bad()
        keyword = words[index + 1]
        if keyword in PLACED:
            group = words[index + 2:index + 7]
            if len(group) < 5 or group[0] != "(" or group[3] != ")" or group[4] not in ORIENTS:
                raise bad()
            try:
                x, y = int(group[1]), int(group[2])
            except ValueError:
                raise bad()
            status, orient = keyword, group[4]
            index += 7
        else:
            index += 2
            while index < end and words[index] != "+":
                index += 1
    return name, master, status, x, y, orient


# Plan

def read_plan(path):
    try:
        rows = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read plan {path}: {error.strerror}")
    if not rows or rows[0].split("\t") != PLAN_HEADER:
        raise InputError(f"{path}: header is not " + "\\t".join(PLAN_HEADER))
    plan = {}
    for number, row in enumerate(rows[1:], 2):
        if not row.strip():
            continue
        fields = row.split("\t")
        match = ISLAND.match(fields[0]) if len(fields) == 4 else None
        try:
            position = (float(fields[2]), float(fields[3]))
        except (IndexError, ValueError):
            position = None
        if not match or position is None or match.group(1) != fields[1] or fields[0] in plan:
            raise InputError(f"{path}:{number}: cannot parse plan row: {row}")
        plan[fields[0]] = position
    if not plan:
        raise InputError(f"{path} lists no island")
    return plan


# Checks

def island_order(island_id):
    region, number = ISLAND.match(island_id).groups()
    return region, int(number)


def counts(level, complete):
    spares = [member for member in level.members.values() if not member["tie"]]
    ties = [member for member in level.members.values() if member["tie"]]
    by_master = {}
    for member in spares:
        entry = by_master.setdefault(member["master"], [0, set()])
        entry[0] += 1
        entry[1].add(member["kind"])
    for master in sorted(by_master):
        print(f"INFO spares of {master} ({', '.join(sorted(by_master[master][1]))}): {by_master[master][0]}")
    for island_id in sorted(level.islands, key=island_order):
        island = level.islands[island_id]
        x, y = island["centre"]
        print(f"INFO island {island_id}: {len(island['spares'])} spares, {len(island['ties'])} tie cells, "
              f"centre ({x:.3f}, {y:.3f}) um{'' if island_id in complete else ', lacks a kind of the mix'}")
    regions = {}
    for island in level.islands.values():
        regions[island["region"]] = regions.get(island["region"], 0) + 1
    for region in sorted(regions):
        print(f"INFO islands in region {region}: {regions[region]}")
    flops = sum(1 for member in spares if FLOP_MASTER.match(member["master"]))
    print(f"INFO {len(spares)} spares and {len(ties)} tie cells in {len(level.islands)} islands, "
          f"{flops} of the spares are flops")
    return spares, ties


def area_share(report, level, spares, ties, limits):
    without_ties = sum(member["area"] for member in spares)
    with_ties = without_ties + sum(member["area"] for member in ties)
    print(f"INFO standard-cell area without spares: {level.cell_area:.3f} um2 in {len(level.cells)} cells")
    if level.cell_area <= 0:
        report.fail("area share", "the level has no standard-cell area")
        return
    share = 100 * with_ties / level.cell_area
    print(f"INFO spare area: {with_ties:.3f} um2 with tie cells, {without_ties:.3f} um2 without, "
          f"share {share:.3f} % with tie cells (the share checked), "
          f"{100 * without_ties / level.cell_area:.3f} % without")
    low, high = limits
    faults = [] if low <= share <= high else [f"share {share:.3f} % with tie cells is outside {low:g} to {high:g} %"]
    report.check("area share", faults)


def island_mix(report, level, mix):
    faults = []
    for island_id in sorted(level.islands, key=island_order):
        held = {level.members[name]["master"] for name in level.islands[island_id]["spares"]}
        missing = [master for master in mix if master not in held]
        if missing:
            faults.append(f"{island_id} lacks {', '.join(missing)}")
    report.check("island mix", faults, f"{len(faults)} of {len(level.islands)} islands incomplete: ")


def connectivity(level):
    pin_net = {}
    for net, connections in level.nets.items():
        for instance, pin in connections:
            if (instance.startswith("spare_") and SPARE.match(instance) and instance not in level.members
                    and instance not in level.unplaced):
                raise InputError(f"net {net} connects {instance}, which COMPONENTS does not place")
            key = (instance, pin)
            if key in pin_net and pin_net[key] != net:
                raise InputError(f"{instance}/{pin} is on nets {pin_net[key]} and {net}")
            pin_net[key] = net
    return pin_net


def tie_nets(report, level, pin_net):
    """Valid tie nets of each island, and the island whose tie cell drives each tie net."""
    faults = []
    valid = {island_id: set() for island_id in level.islands}
    owner = {}
    for island_id in sorted(level.islands, key=island_order):
        island = level.islands[island_id]
        if not island["ties"]:
            faults.append(f"{island_id} has no tie cell")
        for tie in sorted(island["ties"]):
            outputs = level.macros[level.members[tie]["master"]]["outputs"]
            nets = [pin_net[(tie, pin)] for pin in outputs if (tie, pin) in pin_net]
            if not nets:
                faults.append(f"{tie} drives no net")
                continue
            for net in nets:
                owner[net] = island_id
                strangers = []
                for instance, pin in level.nets[net]:
                    if instance == tie and pin in outputs:
                        continue
                    member = level.members.get(instance)
                    if (member is None or member["tie"] or member["island"] != island_id
                            or pin not in level.macros[member["master"]]["inputs"]):
                        strangers.append(f"{instance}/{pin}" if instance != "PIN" else f"port {pin}")
                if strangers:
                    faults.append(f"{net} of {tie} also reaches {first(strangers)}")
                else:
                    valid[island_id].add(net)
    report.check("tie nets", faults)
    return valid, owner


def spare_inputs(report, level, pin_net, valid, owner):
    faults = []
    by_instance = pins_by_instance(pin_net)
    for name in sorted(level.members):
        member = level.members[name]
        macro = level.macros[member["master"]]
        known = set(macro["inputs"]) | set(macro["outputs"])
        for pin, _ in by_instance.get(name, ()):
            if pin not in known:
                faults.append(f"{name}/{pin} is no signal pin of {member['master']}")
        if member["tie"]:
            continue
        island_id = member["island"]
        for pin in macro["inputs"]:
            net = pin_net.get((name, pin))
            if FLOP_MASTER.match(member["master"]) and pin in CLOCK_PINS:
                # A spare flop hangs on a leaf of its region's clock
                if net is None:
                    faults.append(f"{name}/{pin} open")
                elif net in owner:
                    faults.append(f"{name}/{pin} on tie net {net}, not on a clock net")
                elif not driven(level, net):
                    faults.append(f"{name}/{pin} on {net}, which nothing drives")
                continue
            if net is None:
                faults.append(f"{name}/{pin} open")
            elif net in valid[island_id]:
                continue
            elif owner.get(net, island_id) != island_id:
                faults.append(f"{name}/{pin} on {net}, the tie net of island {owner[net]}")
            elif net in owner:
                faults.append(f"{name}/{pin} on tie net {net}, which also reaches outside the island")
            else:
                faults.append(f"{name}/{pin} on {net}, which no tie cell of {island_id} drives")
    report.check("spare inputs", faults)


def driven(level, net):
    for instance, pin in level.nets[net]:
        if instance == "PIN":
            return True
        master = level.masters.get(instance)
        if master is not None and pin in level.macros[master]["outputs"]:
            return True
    return False


def pins_by_instance(pin_net):
    index = {}
    for (instance, pin), net in pin_net.items():
        index.setdefault(instance, []).append((pin, net))
    return index


def spare_outputs(report, level, pin_net):
    faults = []
    for name in sorted(level.members):
        member = level.members[name]
        if member["tie"]:
            continue
        for pin in level.macros[member["master"]]["outputs"]:
            net = pin_net.get((name, pin))
            if net is None:
                continue
            others = [f"{instance}/{other}" if instance != "PIN" else f"port {other}"
                      for instance, other in level.nets[net] if (instance, other) != (name, pin)]
            if others:
                faults.append(f"{name}/{pin} drives {first(others)} on {net}")
    report.check("spare outputs", faults)


def plan_check(report, level, plan, complete):
    missing = [island_id for island_id in plan if island_id not in level.islands]
    incomplete = [island_id for island_id in plan if island_id in level.islands and island_id not in complete]
    extra = [island_id for island_id in level.islands if island_id not in plan]
    faults = [f"{island_id} planned and absent from the DEF" for island_id in sorted(missing, key=island_order)]
    faults += [f"{island_id} lacks a kind of the mix" for island_id in sorted(incomplete, key=island_order)]
    faults += [f"{island_id} in the DEF and not in the plan" for island_id in sorted(extra, key=island_order)]
    shifts = [(math.dist(plan[island_id], level.islands[island_id]["centre"]), island_id)
              for island_id in plan if island_id in level.islands]
    if shifts:
        shift, island_id = max(shifts)
        print(f"INFO largest shift of an island centre from its planned position: {shift:.3f} um ({island_id})")
    report.check("plan", faults, f"{len(plan)} islands planned, {len(level.islands)} in the DEF: ")


def regions_check(report, level, regions):
    present = {island["region"] for island in level.islands.values()}
    faults = [f"region {region} has no island" for region in regions if region not in present]
    report.check("regions", faults)


def coverage(report, level, complete, radius):
    if not level.cells:
        report.fail("coverage", "the level has no standard cells")
        return
    if not complete:
        report.fail("coverage", f"no island holds every kind of the mix, so none of {len(level.cells)} "
                                f"standard cells is covered")
        return

    # Islands bucketed on a square grid of about one island per bucket
    points = [level.islands[island_id]["centre"] for island_id in complete]
    xs = [x for x, _, _ in level.cells] + [x for x, _ in points]
    ys = [y for _, y, _ in level.cells] + [y for _, y in points]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    step = max(math.sqrt(width * height / len(complete)), max(width, height) / 256, 1.0)
    buckets = {}
    for island_id in complete:
        x, y = level.islands[island_id]["centre"]
        buckets.setdefault((math.floor(x / step), math.floor(y / step)), []).append((x, y, island_id))
    columns = (min(key[0] for key in buckets), max(key[0] for key in buckets))
    rows = (min(key[1] for key in buckets), max(key[1] for key in buckets))

    far = 0
    worst = (-1.0, None, None, None, None)
    for x, y, name in level.cells:
        column, row = math.floor(x / step), math.floor(y / step)
        reach = max(abs(column - columns[0]), abs(column - columns[1]), abs(row - rows[0]), abs(row - rows[1]))
        best = (math.inf, None)
        for ring in range(reach + 1):
            for key in ring_buckets(column, row, ring):
                for island_x, island_y, island_id in buckets.get(key, ()):
                    distance = math.hypot(island_x - x, island_y - y)
                    if distance < best[0]:
                        best = (distance, island_id)

            # Islands beyond this ring are at least this far away
            if best[0] <= ring * step:
                break
        if best[0] > radius:
            far += 1
        if best[0] > worst[0]:
            worst = (best[0], name, best[1], x, y)

    distance, name, island_id, x, y = worst
    print(f"INFO coverage: {len(level.cells)} standard cells, {len(complete)} complete islands, largest distance "
          f"{distance:.3f} um from {name} at ({x:.3f}, {y:.3f}) um to island {island_id}")
    faults = [] if far == 0 else [f"{far} of {len(level.cells)} standard cells farther than {radius:g} um from a "
                                  f"complete island, largest {distance:.3f} um ({name}, nearest island {island_id})"]
    report.check("coverage", faults)


def ring_buckets(column, row, ring):
    if ring == 0:
        yield column, row
        return
    for i in range(column - ring, column + ring + 1):
        yield i, row - ring
        yield i, row + ring
    for j in range(row - ring + 1, row + ring):
        yield column - ring, j
        yield column + ring, j


def write_spare_file(path, level, pin_net):
    by_instance = pins_by_instance(pin_net)
    lines = ["\t".join(SPARE_FILE_HEADER)]
    order = sorted(level.members, key=lambda name: (island_order(level.members[name]["island"]), name))
    for name in order:
        member = level.members[name]
        macro = level.macros[member["master"]]
        nets = dict(by_instance.get(name, ()))
        pins = macro["outputs"] if member["tie"] else macro["inputs"]
        tie_text = ",".join(f"{pin}={nets.get(pin, '')}" for pin in pins)
        lines.append("\t".join([name, member["master"], member["island"], member["region"], f"{member['x']:.3f}",
                                f"{member['y']:.3f}", member["orient"], tie_text]))
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"INFO spare file {path}: {len(order)} rows")


def run(arguments):
    report = Report()
    started = time.monotonic()
    macros = read_lefs(arguments.lef)
    unknown = [master for master in arguments.mix if master not in macros]
    if unknown:
        raise InputError(f"masters of the mix missing from the LEFs: {', '.join(unknown)}")
    plan = read_plan(arguments.plan) if arguments.plan else None

    level = Level(macros)
    level.read(arguments.definition)
    print(f"INFO {arguments.definition}: design {level.design}, {level.component_count} components, "
          f"{level.net_count} nets, read in {time.monotonic() - started:.1f} s")

    for island in level.islands.values():
        names = island["spares"] + island["ties"]
        island["centre"] = (sum(level.members[name]["x"] for name in names) / len(names),
                            sum(level.members[name]["y"] for name in names) / len(names))
    complete = {island_id for island_id, island in level.islands.items()
                if set(arguments.mix) <= {level.members[name]["master"] for name in island["spares"]}}
    spares, ties = counts(level, complete)

    if level.islands:
        report.check("islands", [])
    else:
        report.fail("islands", "the DEF has no spare cell named spare_<region>_i<NN>_<kind>")

    numbers = {}
    for island_id, island in level.islands.items():
        numbers.setdefault(island["number"], []).append(island_id)
    naming = level.misnamed + [f"island number {number} is used by {', '.join(sorted(ids))}"
                               for number, ids in sorted(numbers.items()) if len(ids) > 1]
    report.check("naming", naming)

    unplaced_spares = [name for name in level.unplaced if SPARE.match(name)]
    report.check("placement", [f"{name} is not placed" for name in sorted(level.unplaced)],
                 f"{len(level.unplaced)} components unplaced, {len(unplaced_spares)} of them spare or tie cells: ")

    area_share(report, level, spares, ties, arguments.area_share)

    pin_net = connectivity(level)
    if level.islands:
        island_mix(report, level, arguments.mix)
        valid, owner = tie_nets(report, level, pin_net)
        spare_inputs(report, level, pin_net, valid, owner)
        spare_outputs(report, level, pin_net)
    else:
        for name in ("island mix", "tie nets", "spare inputs", "spare outputs"):
            report.fail(name, "not run, the DEF has no spare island")

    if plan is None:
        print("INFO plan not checked, no --plan given")
    else:
        plan_check(report, level, plan, complete)
    if arguments.regions:
        regions_check(report, level, arguments.regions)
    else:
        print("INFO regions not checked, no --regions given")

    coverage(report, level, complete, arguments.radius)

    if arguments.spare_file:
        write_spare_file(arguments.spare_file, level, pin_net)
    print(f"INFO {report.failed} checks failed, {time.monotonic() - started:.1f} s")
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell islands of a level's DEF.")
    parser.add_argument("--def", dest="definition", required=True, metavar="FILE", help="the level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, metavar="FILE", help="cell, macro and block LEFs")
    parser.add_argument("--mix", nargs="+", required=True, metavar="MASTER",
                        help="masters that every island must hold")
    parser.add_argument("--plan", metavar="FILE", help="island plan (island, region, x_um, y_um)")
    parser.add_argument("--regions", nargs="+", metavar="TOKEN", help="clock regions that need an island")
    parser.add_argument("--radius", type=float, default=25.0, metavar="UM",
                        help="largest distance from a standard cell to a complete island (default 25)")
    parser.add_argument("--area-share", nargs=2, type=float, default=[1.0, 3.0], metavar=("MIN", "MAX"),
                        help="spare area with tie cells, percent of the standard-cell area (default 1 3)")
    parser.add_argument("--spare-file", metavar="FILE", help="hand-off list of spare and tie cells")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
