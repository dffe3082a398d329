#!/usr/bin/env python3
"""Power of a level's sign-off run split by class of instance, from its power table and the final DEF."""

import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path
from types import SimpleNamespace

TOLERANCE = 0.001
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLASSES = ["macros", "clock tree and clock gates", "registers", "hold cells", "repair buffers", "logic",
           "spare cells", "fill and taps"]
CLOCK_NAME = re.compile(r"clk_trunk_|clk_.*tap|clkbuf|clk_gate_delay|.*_clk_pad")
REGISTER = re.compile(r"(S?DFF|SDF|DHL|DLL|ASYNC_DFF)")
HOLD_CELL = re.compile(r"hold\d+$")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")

# Names that the repair steps give the cells they add. Remapped gates (remap*) replace
# logic of the netlist, so they count as logic.
REPAIR_PREFIXES = ["rebuffer", "split", "input", "output", "wire", "max_cap", "max_length", "load_slew", "clone"]
REMAP_PREFIX = "remap"
ADDED_NAME = re.compile(r"([a-z_]+?)\d+$")


class Unusable(Exception):
    pass


def read_json(path):
    if not Path(path).is_file():
        raise Unusable(f"no file {path}")
    try:
        return json.loads(Path(path).read_text())
    except json.JSONDecodeError as problem:
        raise Unusable(f"{path} is no JSON: {problem}")


def run_power(path):
    figure = read_json(path).get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)):
        raise Unusable(f"{path} has no power_mw figure")
    return float(figure)


def read_config(path, seen=None):
    """Macros and their power.macro_mw of a sign-off configuration, with its included files."""
    seen = seen or set()
    if path in seen:
        return {}, {}
    seen.add(path)
    if not Path(path).is_file():
        raise Unusable(f"no file {path}")
    config = tomllib.loads(Path(path).read_text())
    macros = {macro["name"]: macro for macro in config.get("macro", [])}
    macro_mw = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        more_macros, more_mw = read_config(include, seen)
        macros.update(more_macros)
        macro_mw.update(more_mw)
    return macros, macro_mw


def read_components(path):
    if not Path(path).is_file():
        raise Unusable(f"no file {path}")
    components = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                components[words[1].replace("\\", "")] = words[2]
    if not components:
        raise Unusable(f"{path} has no components")
    return components


def read_table(path):
    if not Path(path).is_file():
        raise Unusable(f"no file {path}")
    rows = []
    with open(path) as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise Unusable(f"{path} has columns {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise Unusable(f"{path} line {number}: {len(row)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise Unusable(f"{path} line {number}: no number in {row[2:]}")
            if abs(internal + switching + leakage - total) > max(1e-9, 1e-6 * abs(total)):
                raise Unusable(f"{path} line {number}: total {total} is not the sum of its parts")
            rows.append((row[0], row[1], total * 1e3))
    if not rows:
        raise Unusable(f"{path} has no instances")
    return rows


def classify(name, master, macros, blocks):
    if master.startswith(("FILLER", "TAPCELL")):
        return "fill and taps"
    if master in macros or master in blocks:
        return "macros"
    if name.startswith("spare_"):
        return "spare cells"
    if CLOCK_NAME.match(name) or master.startswith("ICG"):
        return "clock tree and clock gates"
    if REGISTER.match(master):
        return "registers"
    if HOLD_CELL.match(name):
        return "hold cells"
    added = ADDED_NAME.match(name)
    if added and added.group(1) in REPAIR_PREFIXES and BUFFER.match(master):
        return "repair buffers"
    return "logic"


def split(args):
    rows = read_table(args.tsv)
    macros, macro_mw = read_config(args.config)
    blocks = {}
    for entry in args.block:
        block, _, path = entry.partition("=")
        if not path:
            raise Unusable(f"--block {entry} gives no report")
        blocks[block] = run_power(path)
    for master in macro_mw:
        if master not in macros:
            raise Unusable(f"{args.config} gives power.macro_mw for {master}, which is no macro")

    report_path = Path(args.report or Path(args.tsv).absolute().parent.parent / "report.json")
    report = read_json(report_path)
    figures = report.get("figures", {})
    total = figures.get("power_mw")
    if not isinstance(total, (int, float)):
        raise Unusable(f"{report_path} has no power_mw figure")

    components = read_components(args.def_file)

    # Layout and table must hold the same instances
    problems = []
    listed = {}
    for name, master, _ in rows:
        listed[name] = listed.get(name, 0) + 1
    duplicates = [name for name, times in listed.items() if times > 1]
    missing = [name for name in listed if name not in components]
    differing = [f"{name} ({master} against {components[name]})" for name, master, _ in rows
                 if name in components and components[name] != master]
    unlisted = sorted(set(components) - set(listed))
    for found, what in ((duplicates, "instances twice in the table"),
                        (missing, "instances of the table missing from the layout"),
                        (differing, "instances of another master in the layout"),
                        (unlisted, "instances of the layout missing from the table")):
        if found:
            problems.append(f"{len(found)} {what}, first {found[:3]}")
    level = args.level or Path(args.def_file).stem
    signed_off = {key: value for key, value in report.get("inputs", {}).items() if key.endswith(f"/{level}.def")}
    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    if signed_off and digest not in signed_off.values():
        problems.append(f"{args.def_file} is not the DEF that the sign-off read ({', '.join(signed_off)})")

    # Classes, with each macro's stated power and each block at its own run's figure
    power = {name: 0.0 for name in CLASSES}
    count = {name: 0 for name in CLASSES}
    detail = {}
    prefixes = {}
    unclean = {}
    for name, master, milliwatts in rows:
        kind = classify(name, master, macros, blocks)
        power[kind] += milliwatts
        count[kind] += 1
        added = ADDED_NAME.match(name)
        if added and (added.group(1) in REPAIR_PREFIXES or added.group(1) == REMAP_PREFIX):
            found = prefixes.setdefault(added.group(1), [0, 0.0])
            found[0] += 1
            found[1] += milliwatts
            if added.group(1) in REPAIR_PREFIXES and kind == "logic":
                unclean.setdefault(added.group(1), []).append(master)
        if kind == "macros":
            stated = blocks[master] if master in blocks else macro_mw.get(master, 0.0)
            key = "partitions" if master in blocks else "SRAM and FIFO macros"
            entry = detail.setdefault(key, [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += milliwatts
            entry[2] += stated
            power[kind] += stated
    for master, macro in macros.items():
        if macro.get("lib") and master not in blocks and any(row[1] == master for row in rows):
            problems.append(f"{master} is a hardened block without power of its own run (--block {master}=REPORT)")
    return SimpleNamespace(level=level, total=total, figures=figures, power=power, count=count, detail=detail,
                           prefixes=prefixes, unclean=unclean, problems=problems, report=report_path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tsv", required=True, help="power/instances.tsv of the level's sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--report", help="report.json of the run; by default the one above power/")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=REPORT",
                        help="hardened block and the report.json of its own run")
    parser.add_argument("--level", help="design name; by default the DEF's file name")
    args = parser.parse_args()

    try:
        result = split(args)
    except (Unusable, tomllib.TOMLDecodeError) as problem:
        print(f"FAIL power split inputs: {problem}")
        return 1

    total = result.total
    print(f"Generated by flow/measure/power_split.py: power of {result.level} by class")
    print(f"from {args.tsv},")
    print(f"{args.def_file} and {result.report}")
    print(f"{'class':<42} {'mW':>9} {'%':>7} {'instances':>10}")
    for name in CLASSES:
        print(f"{name:<42} {result.power[name]:>9.3f} {100 * result.power[name] / total:>7.2f} "
              f"{result.count[name]:>10}")
        if name == "macros":
            for key, (instances, table, stated) in sorted(result.detail.items()):
                print(f"  {key + ', table':<40} {table:>9.3f} {100 * table / total:>7.2f} {instances:>10}")
                if stated:
                    source = "power_mw of their own run" if key == "partitions" else "power.macro_mw"
                    print(f"  {key + ', ' + source:<40} {stated:>9.3f} {100 * stated / total:>7.2f}")
    added = sum(result.power.values())
    print(f"{'sum of the classes':<42} {added:>9.3f} {100 * added / total:>7.2f} {sum(result.count.values()):>10}")
    print(f"{'sign-off power_mw':<42} {total:>9.3f} {100.0:>7.2f}")
    print("sign-off's own groups: " + ", ".join(
        f"{key.removesuffix('_power_mw')} {result.figures[key]:.3f} mW"
        for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
        if isinstance(result.figures.get(key), (int, float))))

    # Names of added cells
    print("repair names found: " + (", ".join(
        f"{prefix}* {instances} ({milliwatts:.3f} mW)"
        for prefix, (instances, milliwatts) in sorted(result.prefixes.items(), key=lambda item: -item[1][0])
        if prefix != REMAP_PREFIX) or "none"))
    absent = [prefix for prefix in REPAIR_PREFIXES if prefix not in result.prefixes]
    if absent:
        print("repair names not found: " + ", ".join(f"{prefix}*" for prefix in absent))
    if REMAP_PREFIX in result.prefixes:
        instances, milliwatts = result.prefixes[REMAP_PREFIX]
        print(f"remapped gates ({REMAP_PREFIX}*) counted as logic: {instances} ({milliwatts:.3f} mW)")
    for prefix, masters in sorted(result.unclean.items()):
        print(f"{prefix}* cells that are no buffer or inverter, counted as logic: {len(masters)} "
              f"({', '.join(sorted(set(masters))[:4])})")

    ok = abs(added - total) <= TOLERANCE * total and not result.problems
    for problem in result.problems:
        print(f"FAIL {problem}")
    print(f"{'PASS' if ok else 'FAIL'} power split of {result.level}: the classes add up to {added:.3f} mW "
          f"against {total:.3f} mW, {100 * (added - total) / total:+.4f}% (at most {100 * TOLERANCE:.1f}%)"
          f"{f', {len(result.problems)} faults above' if result.problems else ''}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
