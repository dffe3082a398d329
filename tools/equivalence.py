#!/usr/bin/env python3
"""Prepares an eqcheck job: a copy of the netlist without the scan outputs, and the job file."""

import argparse
import re
from pathlib import Path


def strip_ports(text, ports):
    """Turns the named output ports of the top module into plain wires."""
    for port in ports:
        text = re.sub(rf"(\bmodule\s+\w+\s*\()([^;]*?)\)\s*;",
                      lambda m: m.group(1) + ", ".join(
                          p.strip() for p in m.group(2).split(",") if p.strip() != port) + ");",
                      text, count=1, flags=re.S)
        text = re.sub(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                      rf"\1wire\2 {port};", text, count=1, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--reset", action="append", default=[], help="NAME=LEVEL")
    parser.add_argument("--reset-cycles", default="4")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="1500")
    args = parser.parse_args()

    folder = Path(args.folder)
    text = Path(args.netlist).read_text()
    (folder / "in" / "netlist.v").write_text(strip_ports(text, args.remove_port))

    constants = ", ".join(f"{name}: {value}" for name, value in (c.split("=") for c in args.constant))
    libs = ", ".join(f"'{lib}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    resets = ", ".join(f"{name}: {value}" for name, value in (r.split("=") for r in args.reset))
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: reset
reset: {{{resets}}}
reset_cycles: {args.reset_cycles}
golden_x: free
coarse_cells: true
clock_gates: as_enables
control_rule: off
clock: [{clocks}]
constants: {{{constants}}}
hints: ['in/hints']
report_json: report.json
threads: {args.threads}
budget_wall_s: {args.wall}
"""
    (folder / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
