#!/usr/bin/env python3
"""Clock insertion, skew, gated share and regional gates of a level, from its timing session."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_layout import Report  # noqa: E402

# Limits of the specification, in ps
CORE_INSERTION_MAX = 595.0
CORE_DOMAIN_SKEW_MAX = 100.0
CORE_REGION_SKEW_MAX = 80.0
GATED_SHARE_MIN = 0.90
PORT_INSERTION_MAX = 350.0
PORT_SKEW_MAX = 80.0
PARTITION_TREE_BUDGET = 200.0

PARTITIONS = 4
GROUPS = 4
PART_GATE = re.compile(r"g_part_gate\[(\d+)\]")
GROUP_GATE = re.compile(r"g_group_gate\[(\d+)\]")
SINK_COLUMNS = ["clock", "pin", "cell", "kind", "late", "early", "gates", "region"]
GATE_COLUMNS = ["gate", "clock_late", "clock_early", "enable_slack", "enable_register", "register_late"]


class Missing(Exception):
    pass


def read_table(path, columns):
    if not path.is_file():
        raise Missing(f"no file {path}")
    with path.open() as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != columns:
            raise Missing(f"{path} has columns {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    for row in rows:
        if None in row.values() or None in row:
            raise Missing(f"{path}: short or long line {row}")
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Missing(f"{where}: '{text}' is no number")
    if abs(value) > 1e9:
        raise Missing(f"{where}: {text} is no timed value")
    return value


def read_sinks(prefix):
    sinks = read_table(Path(f"{prefix}.sinks.tsv"), SINK_COLUMNS)
    for sink in sinks:
        sink["late"] = number(sink["late"], sink["pin"])
        sink["early"] = number(sink["early"], sink["pin"])
        sink["gates"] = int(sink["gates"])
    if not sinks:
        raise Missing(f"{prefix}.sinks.tsv lists no sinks")
    return sinks


def read_metrics(prefix):
    path = Path(f"{prefix}.metrics")
    if not path.is_file():
        raise Missing(f"no file {path}")
    metrics = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise Missing(f"{path}: unreadable line '{line}'")
        metrics[words[0]] = words[1]
    return metrics


def read_pair_skew(prefix):
    """Worst launch and capture pair of each clock, from the timer's skew report."""
    path = Path(f"{prefix}.skew.rpt")
    if not path.is_file():
        raise Missing(f"no file {path}")
    pairs = {}
    clock = None
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or set(line) == {"-"}:
            continue
        match = re.fullmatch(r"Clock (\S+)", line)
        if match:
            clock = match.group(1)
            pairs[clock] = {}
            continue
        match = re.fullmatch(r"(-?[\d.]+) (source latency|target latency|clock uncertainty|CRPR|setup skew)(?: (\S+) [\^v])?", line)
        if not match or clock is None:
            raise Missing(f"{path}: unreadable line '{line}'")
        pairs[clock][match.group(2)] = (float(match.group(1)), match.group(3))
    return pairs


def spread(sinks):
    early = min(sinks, key=lambda sink: sink["late"])
    late = max(sinks, key=lambda sink: sink["late"])
    return late["late"] - early["late"], early, late


def check_spread(report, name, sinks, limit):
    if not sinks:
        report.check(name, False, "no registers found")
        return
    skew, early, late = spread(sinks)
    with_ocv = max(sink["late"] for sink in sinks) - min(sink["early"] for sink in sinks)
    report.check(name, skew <= limit,
                 f"{skew:.1f} ps over {len(sinks)} registers, limit {limit:.0f} "
                 f"({early['pin']} {early['late']:.1f} to {late['pin']} {late['late']:.1f}; "
                 f"{with_ocv:.1f} ps from the earliest early to the latest late arrival)")


def check_insertion(report, name, sinks, limit):
    if not sinks:
        report.check(name, False, "no sinks found")
        return
    worst = max(sinks, key=lambda sink: sink["late"])
    report.check(name, worst["late"] <= limit,
                 f"{worst['late']:.1f} ps at {worst['pin']} ({worst['kind']}), limit {limit:.0f}, "
                 f"over {len(sinks)} sinks")


def check_pairs(report, pairs, clock):
    if clock not in pairs or not {"source latency", "target latency", "CRPR"} <= set(pairs[clock]):
        report.check(f"{clock} pair skew report", False, "no complete section for the clock")
        return
    source, launch = pairs[clock]["source latency"]
    target, capture = pairs[clock]["target latency"]
    crpr, _ = pairs[clock]["CRPR"]
    print(f"INFO {clock} worst launch and capture pair: {source + target + crpr:.1f} ps, "
          f"{launch} {source:.1f} against {capture} {-target:.1f}, CRPR {crpr:.1f} "
          f"(uncertainty left out)")


def check_top(report, sinks, gates, pairs):
    core = [sink for sink in sinks if sink["clock"] == "core_clk"]
    registers = [sink for sink in core if sink["kind"] == "register"]
    others = [sink for sink in sinks if sink["kind"] == "other"]
    report.check("clocks reach only sinks, buffers and gates", not others,
                 f"{len(others)} other pins, first {[sink['pin'] for sink in others[:3]]}")

    # Insertion from the corner pin, and the farthest register of u_port0
    check_insertion(report, "core_clk insertion, corner pin to every sink", core, CORE_INSERTION_MAX)
    check_insertion(report, "core_clk insertion to the farthest register of u_port0",
                    [sink for sink in registers if sink["pin"].startswith("u_port0/")], CORE_INSERTION_MAX)

    # Skew as the spread of late arrival over the registers of a region
    print("INFO skew is the spread of the late (derated) clock arrival at the register clock pins of a region; "
          "SRAM clock pins count for insertion only")
    check_spread(report, "core_clk skew across the domain", registers, CORE_DOMAIN_SKEW_MAX)
    for index in range(PARTITIONS):
        inside = [sink for sink in registers if sink["pin"].startswith(f"u_port{index}/")]
        stray = [sink for sink in inside if not any(int(found) == index for found in PART_GATE.findall(sink["region"]))]
        report.check(f"u_port{index} registers behind their regional gate", bool(inside) and not stray,
                     f"{len(inside) - len(stray)} of {len(inside)}")
        check_spread(report, f"core_clk skew in u_port{index}", inside, CORE_REGION_SKEW_MAX)
    bank_row = [sink for sink in registers if GROUP_GATE.search(sink["region"])]
    check_spread(report, "core_clk skew in the bank row", bank_row, CORE_REGION_SKEW_MAX)
    for group in range(GROUPS):
        members = [sink for sink in bank_row if int(GROUP_GATE.search(sink["region"]).group(1)) == group]
        if members:
            skew, _, _ = spread(members)
            print(f"INFO bank group {group}: {skew:.1f} ps over {len(members)} registers")
    check_pairs(report, pairs, "core_clk")

    # Gated share
    gated = sum(1 for sink in registers if sink["gates"] > 0)
    share = gated / len(registers) if registers else 0.0
    report.check("core_clk flops behind a clock gate", share >= GATED_SHARE_MIN,
                 f"{gated} of {len(registers)}, {100 * share:.1f}%, limit {100 * GATED_SHARE_MIN:.0f}%")

    # Regional gates
    found = {}
    for gate in gates:
        for kind, pattern in (("partition", PART_GATE), ("bank group", GROUP_GATE)):
            match = pattern.search(gate["gate"])
            if match:
                found[(kind, int(match.group(1)))] = gate
    expected = [("partition", index) for index in range(PARTITIONS)] + [("bank group", index) for index in range(GROUPS)]
    report.check("eight regional clock gates", sorted(found) == sorted(expected) and len(gates) == len(expected),
                 f"found {len(gates)}: {sorted(found)}")
    for kind, index in expected:
        if (kind, index) not in found:
            continue
        gate = found[(kind, index)]
        slack = number(gate["enable_slack"], gate["gate"])
        late = number(gate["clock_late"], gate["gate"])
        early = number(gate["clock_early"], gate["gate"])
        registers_late = [number(value, gate["gate"]) for value in gate["register_late"].split(",") if value]
        report.check(f"{kind} {index} gate enable setup slack", slack >= 0 and bool(registers_late),
                     f"{slack:.1f} ps; clock pin {late:.1f} late, {early:.1f} early; "
                     f"enable register {gate['enable_register'] or 'none found'} "
                     f"clocked at {', '.join(f'{value:.1f}' for value in registers_late) or '-'}")

    # port_clk of each partition
    for index in range(PARTITIONS):
        clock = f"port_clk{index}"
        port = [sink for sink in sinks if sink["clock"] == clock]
        check_insertion(report, f"{clock} insertion", port, PORT_INSERTION_MAX)
        check_spread(report, f"{clock} skew", [sink for sink in port if sink["kind"] == "register"], PORT_SKEW_MAX)


def check_partition(report, sinks, pairs):
    others = [sink for sink in sinks if sink["kind"] == "other"]
    report.check("clocks reach only sinks, buffers and gates", not others,
                 f"{len(others)} other pins, first {[sink['pin'] for sink in others[:3]]}")
    core = [sink for sink in sinks if sink["clock"] == "core_clk"]
    registers = [sink for sink in core if sink["kind"] == "register"]
    if core:
        worst = max(core, key=lambda sink: sink["late"])
        print(f"INFO core_clk tree from the partition pin: {worst['late']:.1f} ps at {worst['pin']}, "
              f"against the {PARTITION_TREE_BUDGET:.0f} ps that the insertion budget gives the partition")
    print("INFO skew is the spread of the late (derated) clock arrival at the register clock pins; "
          "the FIFO macro's clock pins count for insertion only")
    check_spread(report, "core_clk skew in the partition", registers, CORE_REGION_SKEW_MAX)
    check_pairs(report, pairs, "core_clk")
    gated = sum(1 for sink in registers if sink["gates"] > 0)
    if registers:
        print(f"INFO core_clk flops behind the partition's own gates: {gated} of {len(registers)}, "
              f"{100 * gated / len(registers):.1f}%; the share of the whole domain is judged at the top")
    port = [sink for sink in sinks if sink["clock"] == "port_clk"]
    check_insertion(report, "port_clk insertion", port, PORT_INSERTION_MAX)
    check_spread(report, "port_clk skew", [sink for sink in port if sink["kind"] == "register"], PORT_SKEW_MAX)
    check_pairs(report, pairs, "port_clk")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["ulp_top", "ulp_port"])
    parser.add_argument("--session", required=True, help="output prefix of the timing session with the clock dump")
    args = parser.parse_args()

    report = Report()
    try:
        metrics = read_metrics(args.session)
        if metrics.get("clocks") != "propagated" or metrics.get("corner") != "slow":
            raise Missing(f"the session ran with {metrics.get('clocks')} clocks at the {metrics.get('corner')} corner, "
                          "and clocks are measured propagated at the slow corner")
        sinks = read_sinks(args.session)
        pairs = read_pair_skew(args.session)
        if args.level == "ulp_top":
            gates = read_table(Path(f"{args.session}.gates.tsv"), GATE_COLUMNS)
            check_top(report, sinks, gates, pairs)
        else:
            check_partition(report, sinks, pairs)
    except Missing as problem:
        report.check("clock measurement inputs", False, str(problem))
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
