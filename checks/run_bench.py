#!/usr/bin/env python3
"""Runs a self-checking testbench in the simulator and passes only on its own PASS line."""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path

import cell_models
import netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="first words of the bench's result line")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--cells", nargs="*", default=[], help="the kit's cell models, for netlists")
    parser.add_argument("--netlist", nargs="*", default=[], help="layout netlists among the sources")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        line = run(args)
    except (cell_models.ModelError, netlist.NetlistError, OSError) as error:
        line = f"{args.label} FAIL: {error}"
    print(line)
    return 0 if line.startswith(f"{args.label} PASS") else 1


def run(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in [*args.sources, *args.cells, *args.netlist]:
        if not Path(path).is_file():
            return f"{args.label} FAIL: missing input {path}"

    sources = list(args.sources)
    if args.netlist:
        if not args.cells:
            return f"{args.label} FAIL: netlists given without cell models"
        modules = netlist.read(args.netlist)
        used = {instance.cell for module in modules.values() for instance in module.instances}
        defined = cell_models.module_names(args.sources) | set(modules)
        wrappers = out / "cell_flavors.v"
        wrappers.write_text(cell_models.wrappers(used, cell_models.model_ports(args.cells), defined))
        sources = [*args.cells, wrappers, *sources]

    files = out / "files.f"
    files.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    command = [word.format(top=args.top, files=files) for word in shlex.split(args.simulator)]
    log = out / "simulation.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=out, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return f"{args.label} FAIL: simulation passed its time-out of {args.timeout} s (log {log})"

    lines = [text for text in log.read_text().splitlines() if text.startswith(f"{args.label} ")]
    if len(lines) != 1:
        return f"{args.label} FAIL: simulation ended with status {result.returncode} and no result line (log {log})"
    if result.returncode != 0 and lines[0].startswith(f"{args.label} PASS"):
        return f"{args.label} FAIL: result line '{lines[0]}' but status {result.returncode} (log {log})"
    return lines[0]


if __name__ == "__main__":
    sys.exit(main())
