#!/usr/bin/env python3
"""Setup and hold of the flat top in every mode and corner, from the timing sessions."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_layout import Report  # noqa: E402

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
METRICS = ["mode", "corner", "clocks", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "unconstrained_endpoints"]
PATH_COLUMNS = ["check", "clocks", "slack", "start", "end"]


class Missing(Exception):
    pass


def read_session(prefix, mode, corner):
    path = Path(f"{prefix}.metrics")
    if not path.is_file():
        raise Missing(f"no file {path}")
    metrics = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise Missing(f"{path}: unreadable line '{line}'")
        metrics[words[0]] = words[1]
    if sorted(metrics) != sorted(METRICS):
        raise Missing(f"{path} holds {sorted(metrics)}, expected {sorted(METRICS)}")
    if (metrics["mode"], metrics["corner"]) != (mode, corner):
        raise Missing(f"{path} is of {metrics['mode']} {metrics['corner']}, expected {mode} {corner}")
    for key in METRICS[3:]:
        try:
            metrics[key] = float(metrics[key])
        except ValueError:
            raise Missing(f"{path}: {key} '{metrics[key]}' is no number")

    path = Path(f"{prefix}.paths.tsv")
    if not path.is_file():
        raise Missing(f"no file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != PATH_COLUMNS:
        raise Missing(f"{path} lacks its header")
    paths = [dict(zip(PATH_COLUMNS, line.split("\t"))) for line in lines[1:]]
    if any(len(line.split("\t")) != len(PATH_COLUMNS) for line in lines[1:]):
        raise Missing(f"{path} has a short or long line")
    metrics["paths"] = paths

    # Names of the open endpoints, which must agree with the count
    path = Path(f"{prefix}.unconstrained.rpt")
    if not path.is_file():
        raise Missing(f"no file {path}")
    names = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or re.fullmatch(r"Warning: There (is|are) \d+ unconstrained endpoints?\.", line):
            continue
        names.append(line)
    if len(names) != metrics["unconstrained_endpoints"]:
        raise Missing(f"{path} names {len(names)} endpoints, the metrics count {metrics['unconstrained_endpoints']:.0f}")
    metrics["open"] = names
    return metrics


def unread_inputs(config):
    """Inputs that the sign-off configuration allows to have no load, so no path ends there."""
    with open(config, "rb") as file:
        settings = tomllib.load(file)
    names = []
    for entry in settings.get("allow", []):
        if entry.get("what") == "unread_input":
            names += entry.get("names", [])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of the sessions, one MODE.CORNER prefix each")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration, for its unread inputs")
    args = parser.parse_args()
    unread = unread_inputs(args.config)

    report = Report()
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            try:
                sessions[(mode, corner)] = read_session(f"{args.folder}/{mode}.{corner}", mode, corner)
            except Missing as problem:
                report.check(f"{mode} {corner} session", False, str(problem))

    if sessions:
        print(f"{'mode':6} {'corner':6} {'clocks':11} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12} {'open':>5}")
    for (mode, corner), metrics in sessions.items():
        print(f"{mode:6} {corner:6} {metrics['clocks']:11} {metrics['setup_wns']:10.1f} {metrics['setup_tns']:12.1f} "
              f"{metrics['hold_wns']:10.1f} {metrics['hold_tns']:12.1f} {metrics['unconstrained_endpoints']:5.0f}")
    for (mode, corner), metrics in sessions.items():
        for check in ("setup", "hold"):
            worst = [path for path in metrics["paths"] if path["check"] == check]
            worst.sort(key=lambda path: float(path["slack"]))
            for path in worst[:3]:
                print(f"INFO {mode} {corner} {check} {path['slack']} ps {path['clocks']}: {path['start']} -> {path['end']}")

    for (mode, corner), metrics in sessions.items():
        if metrics["clocks"] != "propagated":
            print(f"INFO {mode} {corner} ran on ideal clocks, so it stands for no sign-off")
        report.check(f"flat setup, {mode} {corner}", metrics["setup_wns"] >= 0 and metrics["clocks"] == "propagated",
                     f"WNS {metrics['setup_wns']:.1f} ps, TNS {metrics['setup_tns']:.1f} ps, {metrics['clocks']} clocks")
        report.check(f"flat hold, {mode} {corner}", metrics["hold_wns"] >= 0 and metrics["clocks"] == "propagated",
                     f"worst {metrics['hold_wns']:.1f} ps, TNS {metrics['hold_tns']:.1f} ps, {metrics['clocks']} clocks")
        listed = [name for name in metrics["open"] if name in unread]
        open_endpoints = [name for name in metrics["open"] if name not in unread]
        if listed:
            print(f"INFO {mode} {corner} unread inputs with no path, as listed: {' '.join(listed)}")
        report.check(f"flat endpoints all constrained, {mode} {corner}", not open_endpoints,
                     f"{len(open_endpoints)} open" + (f": {' '.join(open_endpoints[:5])}" if open_endpoints else ""))
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
