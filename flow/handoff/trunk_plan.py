#!/usr/bin/env python3
"""The top's core_clk trunk as built, from the final DEF, the clock measurement session and the gate delay report."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "measure"))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "ulp_top"))
from check_layout import lef_sizes  # noqa: E402
from clocks import Missing as Unreadable, number, read_sinks, read_table as read_rows  # noqa: E402
from gate_delays import REPORT_COLUMNS  # noqa: E402

# Names that the clock tree stage gives the trunk
CLOCK_PIN = "core_clk"
TRUNK_BUFFER = re.compile(r"clk_trunk_(\d+)")
TRUNK_NET = re.compile(r"clk_trunk_net_(\d+)")
GATE_TAP = re.compile(r"clk_gate_tap_(\d+)")
LOCAL_TAP = re.compile(r"clk_tap_(\d+)")
GATE_DELAY = re.compile(r"clk_gate_delay_(\d+)_(\d+)")
REGION_GATE = re.compile(r"u_clock_ctrl\.g_(part|group)_gate\[(\d+)\]\.u_gate\.u_icg")
REGION_NAMES = {"part": "partition", "group": "bank group"}
REGION_COUNT = 4

CORNERS = {"slow": "SS, 0.63 V, 100 C"}
TREE_COLUMNS = ["clock", "pin", "cell", "kind", "late", "early"]
GATE_COLUMNS = ["gate", "clock_late", "clock_early", "enable_slack", "enable_register", "register_late"]


def read_tech(path):
    """Least width and spacing of each routing layer, in um."""
    if not Path(path).is_file():
        raise Unreadable(f"no file {path}")
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1", Path(path).read_text(), re.M | re.S):
        name, body = match.groups()
        if not re.search(r"^\s*TYPE ROUTING ;", body, re.M):
            continue
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        spacing = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
        layers[name] = (float(width.group(1)) if width else None, float(spacing.group(1)) if spacing else None)
    if not layers:
        raise Unreadable(f"{path}: no routing layers")
    return layers


def statements(lines, header):
    """Statements of a DEF section, each as one string, from the line after its header."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                raise Unreadable(f"section ends inside the statement '{' '.join(text)[:80]}'")
            return
        if not stripped:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise Unreadable(f"the file ends inside the section '{header.strip()}'")


def wire_lengths(routing):
    """Wire length per layer and kind (rule or taper) of a net's routing, in DEF units."""
    lengths = {}
    for segment in re.split(r"\+ ROUTED |\bNEW ", routing)[1:]:
        words = segment.split()
        layer = words[0]
        kind = "taper" if len(words) > 1 and words[1] in ("TAPER", "TAPERRULE") else "rule"
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment.split(" RECT ")[0])
        previous = None
        for x, y in points:
            if previous is None:
                if "*" in (x, y):
                    raise Unreadable(f"route segment starts with a '*': {segment[:80]}")
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                lengths[(layer, kind)] = lengths.get((layer, kind), 0) + \
                    abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return lengths


def read_layout(path):
    if not Path(path).is_file():
        raise Unreadable(f"no file {path}")
    layout = {"components": {}, "nets": {}, "pins": {}, "rules": {}, "routing": {}}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["dbu"] = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                layout["die"] = tuple(int(words[index]) for index in (2, 3, 6, 7))
            elif words[:1] == ["NONDEFAULTRULES"]:
                for statement in statements(lines, line):
                    name = statement.split()[1]
                    layout["rules"][name] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                                             re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", statement)}
            elif words[:1] == ["COMPONENTS"]:
                for statement in statements(lines, line):
                    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    fields = statement.split()
                    if fields[0] != "-" or len(fields) < 3:
                        raise Unreadable(f"{path}: unreadable component '{statement[:80]}'")
                    layout["components"][fields[1].replace("\\", "")] = (
                        fields[2], (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None)
            elif words[:1] == ["PINS"]:
                for statement in statements(lines, line):
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
                    layout["pins"][statement.split()[1]] = (int(place.group(1)), int(place.group(2))) if place else None
            elif words[:1] == ["NETS"]:
                for statement in statements(lines, line):
                    header, _, routing = statement.partition("+ ROUTED ")
                    name = header.split()[1]
                    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
                    layout["nets"][name] = {
                        "terminals": [(owner.replace("\\", ""), pin) for owner, pin in
                                      re.findall(r"\( (\S+) (\S+) \)", header.split(" + ")[0])],
                        "rule": rule.group(1) if rule else None,
                        "clock": "+ USE CLOCK" in header}
                    if routing and (TRUNK_NET.fullmatch(name) or layout["nets"][name]["clock"]):
                        layout["routing"][name] = wire_lengths("+ ROUTED " + routing)
    for key in ("dbu", "die"):
        if key not in layout:
            raise Unreadable(f"{path}: no {key} line")
    for key in ("components", "nets", "pins"):
        if not layout[key]:
            raise Unreadable(f"{path}: no {key.upper()} section")
    return layout


def read_table(path, columns):
    rows = read_rows(path, columns)
    if not rows:
        raise Unreadable(f"{path} has no rows")
    return rows


def read_session(prefix):
    path = Path(f"{prefix}.metrics")
    if not path.is_file():
        raise Unreadable(f"no file {path}")
    metrics = dict(line.split(None, 1) for line in path.read_text().splitlines() if line.strip())
    setting = (metrics.get("mode"), metrics.get("corner"), metrics.get("clocks"))
    if setting != ("func", "slow", "propagated"):
        raise Unreadable(f"{path}: the session ran with {setting}, and the trunk plan takes "
                         "functional mode at the slow corner with propagated clocks")
    arrivals = {}
    for row in read_table(Path(f"{prefix}.tree.tsv"), TREE_COLUMNS):
        if row["clock"] == "core_clk":
            arrivals[row["pin"]] = (number(row["late"], row["pin"]), number(row["early"], row["pin"]))
    gates = {row["gate"]: row for row in read_table(Path(f"{prefix}.gates.tsv"), GATE_COLUMNS)}
    return metrics, arrivals, gates


def read_gate_delays(path):
    """Rows of the gate delay stage's report: each regional gate, then the local taps."""
    if not Path(path).is_file():
        raise Unreadable(f"no file {path}")
    lines = Path(path).read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.split() == REPORT_COLUMNS]
    if len(starts) != 1:
        raise Unreadable(f"{path}: {len(starts)} tables of regional gates, expected one")
    rows = []
    for line in lines[starts[0] + 1:]:
        if not line.strip():
            break
        cells = line.split()
        if len(cells) != len(REPORT_COLUMNS):
            raise Unreadable(f"{path}: unreadable line '{line}'")
        row = dict(zip(REPORT_COLUMNS, cells))
        if not row["buffers"].isdigit():
            raise Unreadable(f"{path}: {row['region']} has '{row['buffers']}' buffers")
        row["buffers"] = int(row["buffers"])
        for column in ("trial_latest", "trial_earliest", "delay", "predicted_latest", "predicted_earliest"):
            row[column] = number(row[column], f"{path}: {row['region']} {column}")
        rows.append(row)
    gates = {row["gate"]: row for row in rows if row["gate"] != "-"}
    local = [row for row in rows if row["gate"] == "-"]
    if len(gates) != 2 * REGION_COUNT or len(local) != 1:
        raise Unreadable(f"{path}: {len(gates)} regional gates and {len(local)} local tap rows")
    return gates, local[0]


def connectivity(layout):
    driver = {}
    loads = {}
    for name, net in layout["nets"].items():
        for owner, pin in net["terminals"]:
            if owner == "PIN":
                driver[name] = (owner, pin)
            elif pin in ("Y", "GCLK"):
                driver[name] = (owner, pin)
            else:
                loads.setdefault(name, []).append((owner, pin))
    output_net = {}
    input_net = {}
    for name, net in layout["nets"].items():
        for owner, pin in net["terminals"]:
            if pin == "Y":
                output_net[owner] = name
            elif pin == "A":
                input_net[owner] = name
    return driver, loads, output_net, input_net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the top")
    parser.add_argument("--session", required=True, help="output prefix of the clock measurement session")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cells' sizes")
    parser.add_argument("--gate-delays", help="report of the gate delay stage "
                        "(by default gate_delays.rpt beside the top's stages, the folder above the final DEF's)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    gate_delays = args.gate_delays or Path(args.def_path).resolve().parent.parent / "gate_delays.rpt"

    try:
        tech = read_tech(args.tech_lef)
        sizes = lef_sizes(args.lef)
        metrics, arrivals, gates = read_session(args.session)
        chosen, local_taps_trial = read_gate_delays(gate_delays)
        final = {}
        for sink in read_sinks(args.session):
            if sink["clock"] == "core_clk" and sink["kind"] == "register":
                final.setdefault(sink["region"], []).append(sink["late"])
        layout = read_layout(args.def_path)
        dbu = layout["dbu"]
        components = layout["components"]
        driver, loads, output_net, input_net = connectivity(layout)

        def centre(name):
            if name not in components or components[name][1] is None:
                raise Unreadable(f"{args.def_path}: no placed cell {name}")
            master, (x, y, orient) = components[name]
            if master not in sizes:
                raise Unreadable(f"no LEF gives the size of {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            return x / dbu + width / 2, y / dbu + height / 2

        def arrival(pin):
            if pin not in arrivals:
                raise Unreadable(f"the session has no core_clk arrival at {pin}")
            return arrivals[pin]

        # Walk from the pin through every buffer to the taps
        if CLOCK_PIN not in layout["pins"] or layout["pins"][CLOCK_PIN] is None:
            raise Unreadable(f"{args.def_path}: no placed pin {CLOCK_PIN}")
        pin_net = [name for name, (owner, pin) in driver.items() if (owner, pin) == ("PIN", CLOCK_PIN)]
        if len(pin_net) != 1:
            raise Unreadable(f"{args.def_path}: {len(pin_net)} nets on the pin {CLOCK_PIN}")
        # The main line runs from the pin through the tree's root buffer and the trunk
        # buffers. Every other buffer below a trunk net is a branch buffer on the way to a tap.
        chain = []
        branch_of = {}
        taps = []
        queue = [(pin_net[0], None)]
        while queue:
            net, branch = queue.pop(0)
            for owner, pin in loads.get(net, []):
                master = components.get(owner, ("?", None))[0]
                if GATE_TAP.fullmatch(owner) or LOCAL_TAP.fullmatch(owner):
                    taps.append(owner)
                    branch_of[owner] = branch or []
                    continue
                if pin != "A" or not master.startswith("BUF") or owner not in output_net:
                    raise Unreadable(f"{owner}/{pin} ({master}) hangs on the trunk above the taps, on {net}")
                main_line = branch is None and (TRUNK_BUFFER.fullmatch(owner) or
                                                not any(TRUNK_BUFFER.fullmatch(name) for name in chain))
                if main_line:
                    chain.append(owner)
                    queue.append((output_net[owner], None))
                else:
                    branch_of[owner] = branch or []
                    queue.append((output_net[owner], (branch or []) + [owner]))
        trunk_buffers = [name for name in chain if TRUNK_BUFFER.fullmatch(name)]
        if not trunk_buffers or not taps:
            raise Unreadable(f"{args.def_path}: found {len(trunk_buffers)} trunk buffers and {len(taps)} taps")
        gate_taps = sorted((name for name in taps if GATE_TAP.fullmatch(name)), key=lambda name: int(name.split("_")[-1]))
        local_taps = sorted((name for name in taps if LOCAL_TAP.fullmatch(name)), key=lambda name: int(name.split("_")[-1]))
        if len(gate_taps) != 2 * REGION_COUNT:
            raise Unreadable(f"{args.def_path}: {len(gate_taps)} gate taps, expected {2 * REGION_COUNT}")

        # Wires of the nets from the pin to the last trunk buffer
        trunk_nets = [pin_net[0]] + [output_net[name] for name in chain]
        layers = sorted({layer for net in trunk_nets for layer, _ in layout["routing"].get(net, {})},
                        key=lambda layer: int(layer[1:]) if layer[1:].isdigit() else 99)
        for net in trunk_nets:
            if net not in layout["routing"]:
                raise Unreadable(f"{args.def_path}: trunk net {net} is not routed")
        rules = sorted({layout["nets"][net]["rule"] for net in trunk_nets if layout["nets"][net]["rule"]})
        for rule in rules:
            if rule not in layout["rules"]:
                raise Unreadable(f"{args.def_path}: net rule {rule} is not defined")

        # Regional gates and the taps that drive them
        gate_rows = []
        for gate_name, row in sorted(gates.items()):
            match = REGION_GATE.fullmatch(gate_name)
            if not match:
                raise Unreadable(f"{args.session}.gates.tsv: unknown gate {gate_name}")
            clock_net = [name for name, net in layout["nets"].items() if (gate_name, "CLK") in net["terminals"]]
            if len(clock_net) != 1:
                raise Unreadable(f"{gate_name}: {len(clock_net)} nets on its clock pin")
            # Delay buffers may stand between the tap and the gate
            source = driver.get(clock_net[0], (None,))[0]
            delays = []
            while source is not None and GATE_DELAY.fullmatch(source):
                if len(loads.get(output_net[source], [])) != 1:
                    raise Unreadable(f"delay buffer {source} drives more than the way to {gate_name}")
                delays.append(source)
                source = driver.get(input_net[source], (None,))[0]
            if source not in gate_taps:
                raise Unreadable(f"{gate_name}: its clock pin is not driven by a gate tap, directly or through delay buffers")
            registers = [value for value in row["register_late"].split(",") if value]
            if len(registers) != 1:
                raise Unreadable(f"{gate_name}: {len(registers)} enable registers in the session")
            gate_rows.append({
                "gate": gate_name, "region": f"{REGION_NAMES[match.group(1)]} {match.group(2)}",
                "position": centre(gate_name), "tap": source, "delays": len(delays),
                "late": number(row["clock_late"], gate_name), "early": number(row["clock_early"], gate_name),
                "slack": number(row["enable_slack"], gate_name), "register": row["enable_register"],
                "register_late": number(registers[0], gate_name)})
        if len(gate_rows) != 2 * REGION_COUNT:
            raise Unreadable(f"{args.session}.gates.tsv: {len(gate_rows)} regional gates, expected {2 * REGION_COUNT}")
        gate_of_tap = {row["tap"]: row for row in gate_rows}

        def um(value):
            return f"{value / dbu:.3f}"

        tables = []
        for rule in rules:
            rows = []
            for layer in layers:
                width, spacing = layout["rules"][rule].get(layer, (None, None))
                own_width, own_spacing = tech.get(layer, (None, None))
                if width is None:
                    raise Unreadable(f"{args.def_path}: rule {rule} has no entry for {layer}")
                if own_width is None or own_spacing is None:
                    raise Unreadable(f"{args.tech_lef}: no plain WIDTH and SPACING of {layer}")
                rows.append([layer, um(width), um(spacing), f"{own_width:.3f}", f"{own_spacing:.3f}",
                             f"{width / dbu / own_width:.2g}", f"{spacing / dbu / own_spacing:.2g}"])
            tables.append((f"routing rule {rule}, on the layers of the trunk wires",
                           ["layer", "width", "spacing", "layer_width", "layer_spacing", "width_x", "spacing_x"], rows))

        rows = []
        for owner, net in zip([CLOCK_PIN] + chain, trunk_nets):
            if owner == CLOCK_PIN:
                x, y = (value / dbu for value in layout["pins"][CLOCK_PIN])
                master, late, early = "pin", 0.0, 0.0
            else:
                x, y = centre(owner)
                master = components[owner][0]
                late, early = arrival(f"{owner}/A")
            lengths = layout["routing"][net]
            rows.append([owner, master, f"{x:.3f}", f"{y:.3f}", f"{late:.1f}", f"{early:.1f}", net,
                         layout["nets"][net]["rule"] or "default"] +
                        [um(lengths.get((layer, "rule"), 0)) for layer in layers] +
                        [um(sum(value for (layer, kind), value in lengths.items() if kind == "taper"))])
        tables.append(("trunk: the pin, the tree's root buffer and the trunk buffers, each with the net it drives",
                       ["cell", "master", "x", "y", "in_late", "in_early", "drives_net", "rule"] +
                       [f"{layer}_rule" for layer in layers] + ["taper"], rows))

        rows = []
        for name in sorted((name for name in branch_of if name not in taps), key=lambda name: input_net[name]):
            x, y = centre(name)
            late, early = arrival(f"{name}/A")
            rows.append([name, components[name][0], f"{x:.3f}", f"{y:.3f}", f"{late:.1f}", f"{early:.1f}",
                         input_net[name], output_net[name]])
        if rows:
            tables.append(("branch buffers that the tree builder put between the trunk and the taps",
                           ["cell", "master", "x", "y", "in_late", "in_early", "input_net", "drives_net"], rows))

        rows = []
        for name in gate_taps + local_taps:
            x, y = centre(name)
            late, early = arrival(f"{name}/A")
            gate = gate_of_tap.get(name)
            if name in gate_taps and gate is None:
                raise Unreadable(f"gate tap {name} drives no regional gate")
            trunk_net = input_net[branch_of[name][0]] if branch_of[name] else input_net[name]
            drives = gate["region"].replace(" ", "_") + "_gate" if gate else "local_tree"
            rows.append([name, components[name][0], f"{x:.3f}", f"{y:.3f}", f"{late:.1f}", f"{early:.1f}",
                         trunk_net, len(branch_of[name]), drives])
        tables.append(("taps, with the trunk net they hang on and the branch buffers between",
                       ["tap", "master", "x", "y", "in_late", "in_early", "trunk_net", "branch_buffers", "drives"], rows))

        rows = []
        for row in sorted(gate_rows, key=lambda row: (row["region"].startswith("bank"), row["region"])):
            x, y = row["position"]
            rows.append([row["region"].replace(" ", "_"), row["gate"], f"{x:.3f}", f"{y:.3f}", row["tap"],
                         row["delays"], f"{row['late']:.1f}", f"{row['early']:.1f}", f"{row['slack']:.1f}",
                         row["register"], f"{row['register_late']:.1f}"])
        tables.append(("regional clock gates: delay buffers after the tap, clock-pin latency and enable setup slack",
                       ["region", "gate", "x", "y", "tap", "delay_buffers", "clk_late", "clk_early",
                        "enable_setup_slack", "enable_register", "register_clk_late"], rows))

        # Counts against the trial they were chosen from and the final top
        rows = []
        spans = {"trial": [], "predicted": [], "final": []}
        for row in sorted(gate_rows, key=lambda row: (row["region"].startswith("bank"), row["region"])) + [None]:
            entry = local_taps_trial if row is None else chosen.get(row["gate"])
            if entry is None:
                raise Unreadable(f"{gate_delays}: no counts for {row['gate']}")
            if row is not None and entry["buffers"] != row["delays"]:
                raise Unreadable(f"{row['gate']}: {row['delays']} delay buffers in {args.def_path}, "
                                 f"{entry['buffers']} chosen in {gate_delays}")
            registers = final.get("-" if row is None else row["gate"])
            if not registers:
                raise Unreadable(f"the session has no core_clk register behind {entry['region']}")
            figures = {"trial": (entry["trial_latest"], entry["trial_earliest"]),
                       "predicted": (entry["predicted_latest"], entry["predicted_earliest"]),
                       "final": (max(registers), min(registers))}
            for key, pair in figures.items():
                spans[key].append(pair)
            rows.append([entry["region"], entry["buffers"], f"{entry['delay']:.1f}"] +
                        [f"{value:.1f}" for key in spans for value in figures[key]])
        tables.append((f"gate delay buffers as chosen from the routed trial without them ({Path(gate_delays).name}): "
                       "latest and earliest register behind each gate in the trial, as predicted with the buffers, "
                       "and in the final top",
                       ["region", "delay_buffers", "predicted_delay", "trial_latest", "trial_earliest",
                        "predicted_latest", "predicted_earliest", "final_latest", "final_earliest"], rows))
        tables.append(("core_clk skew across the domain, from the rows above",
                       ["figure"] + list(spans),
                       [["domain_skew"] + [f"{max(pair[0] for pair in spans[key]) - min(pair[1] for pair in spans[key]):.1f}"
                                           for key in spans]]))
    except Unreadable as problem:
        print(f"trunk_plan: {problem}", file=sys.stderr)
        return 1

    out = Path(args.out)
    part = out.with_name(out.name + ".part")
    with part.open("w") as file:
        file.write(f"# ulp_top core_clk trunk as built, from {Path(args.def_path).name}, the clock session "
                   f"{Path(args.session).name} (mode {metrics['mode']}) and {Path(gate_delays).name}\n")
        file.write(f"# arrivals in ps of a rising edge at the {CLOCK_PIN} pin, {metrics['corner']} corner "
                   f"({CORNERS[metrics['corner']]}), {metrics['clocks']} clocks on extracted parasitics; "
                   "late and early with the constraints' 5% derate\n")
        file.write("# in_late and in_early are the arrivals at a cell's input pin\n")
        file.write("# positions are cell centres in um; wire lengths in um, taper being wire at the layer's own rule\n")
        for title, header, rows in tables:
            widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
            file.write(f"\n{title}\n")
            for row in [header] + rows:
                file.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    part.rename(out)
    print(f"trunk_plan: {len(trunk_buffers)} trunk buffers, {len(taps)} taps, {len(gate_rows)} regional gates in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
