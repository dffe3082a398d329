#!/usr/bin/env python3
"""Delay buffers at the top's regional gates, chosen from the clock session of a routed trial without them."""

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "measure"))
from check_layout import read_settings  # noqa: E402
from clocks import (CORE_DOMAIN_SKEW_MAX, CORE_INSERTION_MAX, CORE_REGION_SKEW_MAX, GATE_COLUMNS,  # noqa: E402
                    GROUP_GATE, PART_GATE, Missing, read_metrics, read_sinks, read_table)

TREE_COLUMNS = ["clock", "pin", "cell", "kind", "late", "early"]
REPORT_COLUMNS = ["index", "region", "gate", "cell", "registers", "trial_latest", "trial_earliest",
                  "buffers", "delay", "predicted_latest", "predicted_earliest"]
# Largest gap seen between the model and routed chains of one to three buffers, in ps
MODEL_ERROR = 2.0
LOCAL = "-"


# Liberty
def block_at(text, start):
    """The group that opens at the first brace from start, braces included."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening:position + 1]
    raise Missing("a Liberty group does not close")


def groups(text, kind, name=None):
    """Groups of a kind, each as its name and its body; name picks one name alone."""
    label = "([^)\"]*)" if name is None else re.escape(name)
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?{label}\"?\s*\)\s*\{{", text):
        yield (match.group(1) if name is None else name), block_at(text, match.start())


def attribute(group, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]+)\"?\s*;", group)
    return match.group(1).strip() if match else None


def first_level(group):
    """The group's own attributes, without those of the groups inside it."""
    depth = 0
    kept = []
    for character in group[1:-1]:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


class Table:
    """Delay or transition by input transition (index 1) and output load (index 2), in ps and fF."""

    def __init__(self, group, where):
        found = [re.search(rf"\b{key}\s*\(([^)]*)\)", group) for key in ("index_1", "index_2", "values")]
        if None in found:
            raise Missing(f"{where}: a table without its indices or values")
        try:
            indices = [[float(value) for value in match.group(1).strip(' "').split(",")] for match in found[:2]]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", found[2].group(1))]
        except ValueError:
            raise Missing(f"{where}: a table entry is no number")
        if len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows):
            raise Missing(f"{where}: table of {len(rows)} rows against {len(indices[0])} by {len(indices[1])} indices")
        self.slews, self.loads = indices
        self.rows = rows

    @staticmethod
    def span(index, value):
        """Neighbouring index points, the outer pair beyond the ends, as the timer extrapolates."""
        upper = next((i for i, point in enumerate(index) if point >= value), len(index) - 1)
        upper = min(max(upper, 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    def __call__(self, slew, load):
        i0, i1, x = self.span(self.slews, slew)
        j0, j1, y = self.span(self.loads, load)
        rows = self.rows
        return ((1 - x) * (1 - y) * rows[i0][j0] + x * (1 - y) * rows[i1][j0]
                + (1 - x) * y * rows[i0][j1] + x * y * rows[i1][j1])


def read_liberty(paths, cells):
    """Input pin capacitance and rising delay and transition of each cell's arc, from the first file that has it."""
    found = {}
    for path in paths:
        if not Path(path).is_file():
            raise Missing(f"no Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        wanted = [cell for cell in cells if cell not in found and re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)]
        if not wanted:
            continue
        header = text[:re.search(r"\bcell\s*\(", text).start()]
        if attribute(header, "time_unit") != "1ps" or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", header):
            raise Missing(f"{path}: units other than ps and fF")
        templates = {name: (attribute(group, "variable_1"), attribute(group, "variable_2"))
                     for name, group in groups(header, "lu_table_template")}
        for cell in wanted:
            _, body = next(groups(text, "cell", cell))
            (input_pin, output_pin) = cells[cell]
            _, pin = next(groups(body, "pin", input_pin), (None, None))
            capacitance = attribute(first_level(pin), "capacitance") if pin else None
            if capacitance is None:
                raise Missing(f"{path}: {cell} has no capacitance on pin {input_pin}")
            _, output = next(groups(body, "pin", output_pin), (None, ""))
            arcs = [timing for _, timing in groups(output, "timing", "")
                    if attribute(first_level(timing), "related_pin") == input_pin and re.search(r"\bcell_rise\s*\(", timing)]
            if len(arcs) != 1:
                raise Missing(f"{path}: {cell} has {len(arcs)} rising arcs from {input_pin} to {output_pin}")
            tables = {}
            for kind in ("cell_rise", "rise_transition"):
                template, table = next(groups(arcs[0], kind), (None, ""))
                if templates.get(template) != ("input_net_transition", "total_output_net_capacitance"):
                    raise Missing(f"{path}: {cell} {kind} template {template} is not by input transition and load")
                tables[kind] = Table(table, f"{path}: {cell} {kind}")
            found[cell] = {"capacitance": float(capacitance), "delay": tables["cell_rise"],
                           "transition": tables["rise_transition"]}
    missing = sorted(set(cells) - set(found))
    if missing:
        raise Missing(f"no Liberty file given has {', '.join(missing)}")
    return found


def late_derate(paths):
    """The late derate that the constraints set on every cell and net."""
    values = []
    for path in paths:
        if not Path(path).is_file():
            raise Missing(f"no constraints file {path}")
        values += re.findall(r"^\s*set_timing_derate\s+-late\s+([\d.]+)\s*$", Path(path).read_text(), re.M)
    if len(values) != 1:
        raise Missing(f"{len(values)} late derates of the whole design in {', '.join(paths)}, expected one")
    return float(values[0])


# Delay of a chain of buffers
def chain_delay(count, buffer, tap, gate, tap_slew, gate_load):
    """Rise in a gate's output arrival, before derate, with count buffers between its tap and clock pin.

    The buffers stand beside the gate, as the tap does, so their wires are left out. The tap then
    drives a buffer input in place of the gate's clock pin, and the gate sees the last buffer's
    slower edge, which adds to its own delay.
    """
    if count == 0:
        return 0.0
    before_slew = tap["transition"](tap_slew, gate["capacitance"])
    delay = tap["delay"](tap_slew, buffer["capacitance"]) - tap["delay"](tap_slew, gate["capacitance"])
    slew = tap["transition"](tap_slew, buffer["capacitance"])
    for step in range(count):
        load = gate["capacitance"] if step == count - 1 else buffer["capacitance"]
        delay += buffer["delay"](slew, load)
        slew = buffer["transition"](slew, load)
    return delay + gate["delay"](slew, gate_load) - gate["delay"](before_slew, gate_load)


def extremes(values):
    return max(values), min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", required=True, help="output prefix of the trial's clock session")
    parser.add_argument("--settings", required=True, help="the top's settings")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints of the session, for the late derate")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries of the slow corner")
    parser.add_argument("--out", required=True, help="Tcl file of the counts, which the cts stage sources")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        for key in ("regional_gates", "gate_delay_buffer", "gate_delay_max", "gate_delay_margin", "tap_buffer", "cts_max_slew"):
            if key not in settings:
                raise Missing(f"{args.settings} sets no {key}")
        gates = [name.replace("\\", "") for name in settings["regional_gates"]]
        buffer_cell = settings["gate_delay_buffer"][0]
        most = int(settings["gate_delay_max"][0])
        margin = float(settings["gate_delay_margin"][0])
        # The taps' input edge is taken at the tree's slew limit. At a gate's load their
        # output edge, which is what the buffers see, hardly depends on it.
        tap_slew = float(settings["cts_max_slew"][0])

        metrics = read_metrics(args.session)
        setting = (metrics.get("mode"), metrics.get("corner"), metrics.get("clocks"))
        if setting != ("func", "slow", "propagated"):
            raise Missing(f"{args.session}.metrics: the session ran with {setting}, and the counts are chosen "
                          "in functional mode at the slow corner with propagated clocks")
        sinks = [sink for sink in read_sinks(args.session) if sink["clock"] == "core_clk"]
        tree = {row["pin"]: row for row in read_table(Path(f"{args.session}.tree.tsv"), TREE_COLUMNS)
                if row["clock"] == "core_clk"}
        timed = {row["gate"]: row for row in read_table(Path(f"{args.session}.gates.tsv"), GATE_COLUMNS)}
        if sorted(timed) != sorted(gates):
            raise Missing(f"{args.session}.gates.tsv times {sorted(timed)}, the settings list {gates}")

        # Registers and sinks behind each gate, and those of the local taps (fine gates included)
        regions = {gate: {"registers": [], "sinks": []} for gate in gates + [LOCAL]}
        for sink in sinks:
            if sink["region"] not in regions:
                raise Missing(f"{args.session}.sinks.tsv: {sink['pin']} lies behind '{sink['region']}'")
            regions[sink["region"]]["sinks"].append(sink["late"])
            if sink["kind"] == "register":
                regions[sink["region"]]["registers"].append(sink["late"])
        for name, region in regions.items():
            if not region["registers"]:
                raise Missing(f"{args.session}.sinks.tsv: no core_clk register behind {name}")

        # One buffer chain's delay at each gate
        cells = {buffer_cell: ("A", "Y"), settings["tap_buffer"][0]: ("A", "Y")}
        gate_cells = {}
        for index, gate in enumerate(gates):
            row = tree.get(f"{gate}/CLK")
            tap = tree.get(f"clk_gate_tap_{index}/A")
            if row is None or tap is None:
                raise Missing(f"{args.session}.tree.tsv: no clock pin of {gate} or of its tap clk_gate_tap_{index}")
            if tap["cell"] != settings["tap_buffer"][0]:
                raise Missing(f"tap clk_gate_tap_{index} is a {tap['cell']}, not the settings' {settings['tap_buffer'][0]}")
            gate_cells[gate] = row["cell"]
            cells[row["cell"]] = ("CLK", "GCLK")
        library = read_liberty(args.liberty, cells)
        derate = late_derate(args.sdc)
        delays = {}
        for gate in gates:
            # A gate's delay changes with its input edge almost alike at every load, so
            # the table's first load column stands in for the tree below it
            gate_model = library[gate_cells[gate]]
            delays[gate] = [derate * chain_delay(count, library[buffer_cell], library[settings["tap_buffer"][0]],
                                                 gate_model, tap_slew, gate_model["delay"].loads[0])
                            for count in range(most + 1)]

        # Every choice of counts, judged as the measurement judges the final top
        local_latest, local_earliest = extremes(regions[LOCAL]["registers"])
        local_insertion = max(regions[LOCAL]["sinks"])
        span = {gate: extremes(regions[gate]["registers"]) for gate in gates}
        insertion = {gate: max(regions[gate]["sinks"]) for gate in gates}
        groups_of_banks = [gate for gate in gates if GROUP_GATE.search(gate)]
        limits = {"domain": CORE_DOMAIN_SKEW_MAX - margin, "bank row": CORE_REGION_SKEW_MAX - margin,
                  "insertion": CORE_INSERTION_MAX - margin}

        def judge(counts):
            shift = {gate: delays[gate][count] for gate, count in zip(gates, counts)}
            latest = max([local_latest] + [span[gate][0] + shift[gate] for gate in gates])
            earliest = min([local_earliest] + [span[gate][1] + shift[gate] for gate in gates])
            banks = [(span[gate][0] + shift[gate], span[gate][1] + shift[gate]) for gate in groups_of_banks]
            return {"domain": latest - earliest,
                    "bank row": max(value[0] for value in banks) - min(value[1] for value in banks) if banks else 0.0,
                    "insertion": max([local_insertion] + [insertion[gate] + shift[gate] for gate in gates])}

        choices = []
        for counts in itertools.product(range(most + 1), repeat=len(gates)):
            figures = judge(counts)
            meets = all(figures[key] <= limits[key] for key in limits)
            choices.append((not meets, sum(counts) if meets else 0, figures["domain"], sum(counts), counts, figures))
        _, _, _, _, chosen, predicted = min(choices)
        met = all(predicted[key] <= limits[key] for key in limits)
        trial = judge((0,) * len(gates))

        # Where no choice meets the limits, buffers that gain less than the model's error
        # on the trial stay out: each one moves the balance of every tap in the tree
        # builder, and a gain of 0.4 ps predicted came out as 15 ps lost (run top-54)
        small_gain = not met and trial["domain"] - predicted["domain"] < MODEL_ERROR
        if small_gain:
            chosen, predicted = (0,) * len(gates), trial
    except Missing as problem:
        print(f"gate_delays: {problem}", file=sys.stderr)
        return 1

    # Counts for the cts stage
    session = Path(args.session).name
    pairs = " ".join(f"{index} {count}" for index, count in enumerate(chosen) if count)
    out = Path(args.out)
    part = out.with_name(out.name + ".part")
    part.write_text("# Delay buffers at the regional gates, by the gate's place in regional_gates\n"
                    f"# Generated by flow/ulp_top/gate_delays.py from the trial clock session {session}\n"
                    f"set gate_tap_delays {{{pairs}}}\n")

    # Report
    rows = []
    for index, gate in enumerate(gates):
        latest, earliest = span[gate]
        shift = delays[gate][chosen[index]]
        group = GROUP_GATE.search(gate)
        name = f"bank_group_{group.group(1)}" if group else f"partition_{PART_GATE.search(gate).group(1)}"
        rows.append([index, name, gate, gate_cells[gate], len(regions[gate]["registers"]), f"{latest:.1f}",
                     f"{earliest:.1f}", chosen[index], f"{shift:.1f}", f"{latest + shift:.1f}", f"{earliest + shift:.1f}"])
    rows.append(["-", "local_taps", "-", "-", len(regions[LOCAL]["registers"]), f"{local_latest:.1f}",
                 f"{local_earliest:.1f}", 0, "0.0", f"{local_latest:.1f}", f"{local_earliest:.1f}"])
    lines = [f"# ulp_top regional gate delays, written by flow/ulp_top/gate_delays.py from the trial clock session {session}",
             f"# core_clk register arrivals in ps at the slow corner, late, with the constraints' {derate:.2f} derate",
             "# buffer delays from the slow corner's Liberty tables at each gate's clock pin, with the change",
             "# in the tap's load and in the gate's own delay behind the slower edge, derate included",
             f"buffer {buffer_cell}, 0 to {most} at a gate; predicted skews kept {margin:.0f} ps inside the limits",
             f"delay of 1 to {most} buffers at a gate (ps): " + "; ".join(
                 f"{gate.split('.')[1]} " + " ".join(f"{value:.1f}" for value in delays[gate][1:]) for gate in gates),
             ""]
    widths = [max(len(str(cell)) for cell in column) for column in zip(REPORT_COLUMNS, *rows)]
    for row in [REPORT_COLUMNS] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    for key, limit in (("domain", CORE_DOMAIN_SKEW_MAX), ("bank row", CORE_REGION_SKEW_MAX), ("insertion", CORE_INSERTION_MAX)):
        label = "insertion" if key == "insertion" else f"{key} skew"
        lines.append(f"{label}: trial {trial[key]:.1f} ps, predicted {predicted[key]:.1f} ps, "
                     f"limit {limit:.0f} less {margin:.0f}")
    if met:
        reason = ""
    elif small_gain:
        reason = f"; no choice meets the limits less the margin or gains {MODEL_ERROR:.0f} ps on the trial, so none is taken"
    else:
        reason = "; no choice meets the limits less the margin, so the least domain skew is taken"
    lines.append(f"chosen: {sum(chosen)} buffers, gate_tap_delays {{{pairs}}}{reason}")
    report = Path(args.report)
    report_part = report.with_name(report.name + ".part")
    report_part.write_text("\n".join(lines) + "\n")
    report_part.rename(report)
    part.rename(out)
    print("\n".join(lines[-4:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
