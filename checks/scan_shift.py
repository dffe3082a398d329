#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's layout netlist."""

import argparse
import random
import re
import shlex
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

import cell_models
import netlist

SCAN_FLOP = "SDF"
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
RESET_CYCLES = 4
PERIOD_NS = 10.0


class CheckError(Exception):
    pass


@dataclass
class Chain:
    index: int
    length: int = 0
    inverted: int = 0
    flops: list = field(default_factory=list)


class Level:
    """One module of the netlist with its loads indexed by net."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.nets = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if instance.cell in blocks:
                    names = blocks[instance.cell].module.port_bits(pin)
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{offset}]" for offset in range(len(bits))]
                if len(names) != len(bits):
                    raise CheckError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits, its cell {len(names)}")
                for name, net in zip(names, bits):
                    self.nets[(instance.name, name)] = net
                    self.loads.setdefault(net, []).append((instance, name))
        self.aliases = {}
        for target, value in module.assigns:
            self.aliases.setdefault(value, []).append(target)
        self.chains = {}

    def net(self, instance, pin):
        net = self.nets.get((instance.name, pin))
        if net is None or net.startswith("1'b"):
            raise CheckError(f"{self.module.name}: {instance.name}.{pin} is not connected")
        return net

    def stops(self, start):
        """Chain stops reached from a net through buffers and inverters, with their inversion."""
        reached = {start: 0}
        pending = [start]
        found = []
        while pending:
            net = pending.pop()
            inverted = reached[net]
            for alias in self.aliases.get(net, []):
                if alias not in reached:
                    reached[alias] = inverted
                    pending.append(alias)
            match = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if match and self.module.directions.get("scan_out") == "output":
                found.append(("out", int(match.group(1)), inverted))
            for instance, pin in self.loads.get(net, []):
                if instance.cell.startswith(SCAN_FLOP) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif instance.cell in self.blocks and (match := re.fullmatch(r"scan_in\[(\d+)\]", pin)):
                    found.append(("block", (instance, int(match.group(1))), inverted))
                elif pin == "A" and instance.cell.startswith(BUFFERS + INVERTERS):
                    output = self.nets.get((instance.name, "Y"))
                    if output is not None and output not in reached:
                        reached[output] = inverted ^ instance.cell.startswith(INVERTERS)
                        pending.append(output)
        return found

    def trace(self, index):
        chain = Chain(index)
        net = f"scan_in[{index}]"
        seen = set()
        while True:
            found = self.stops(net)
            if len(found) != 1:
                where = ", ".join(describe(stop) for stop in found) or "no scan input"
                raise CheckError(f"{self.module.name} chain {index}: after {chain.length} flops net {net} reaches {where}")
            kind, target, inverted = found[0]
            chain.inverted ^= inverted
            if kind == "out":
                if target != index:
                    raise CheckError(f"{self.module.name} chain {index} ends on scan_out[{target}] after {chain.length} flops")
                return chain
            if kind == "flop":
                if target.name in seen:
                    raise CheckError(f"{self.module.name} chain {index} meets {target.name} twice")
                seen.add(target.name)
                chain.flops.append(target.name)
                chain.length += 1
                chain.inverted ^= 1
                net = self.net(target, "QN")
            else:
                instance, inner = target
                block = self.blocks[instance.cell]
                part = block.chain(inner)
                chain.flops.extend(f"{instance.name}/{name}" for name in part.flops)
                chain.length += part.length
                chain.inverted ^= part.inverted
                net = self.net(instance, f"scan_out[{inner}]")

    def chain(self, index):
        if index not in self.chains:
            self.chains[index] = self.trace(index)
        return self.chains[index]

    def scan_flops(self):
        names = [i.name for i in self.module.instances if i.cell.startswith(SCAN_FLOP) and not is_spare(i.name)]
        for instance in self.module.instances:
            if instance.cell in self.blocks:
                names.extend(f"{instance.name}/{name}" for name in self.blocks[instance.cell].scan_flops())
        return names

    def spare_flops(self):
        names = [i.name for i in self.module.instances if i.cell.startswith(SCAN_FLOP) and is_spare(i.name)]
        for instance in self.module.instances:
            if instance.cell in self.blocks:
                names.extend(f"{instance.name}/{name}" for name in self.blocks[instance.cell].spare_flops())
        return names


# Spare flops of the ECO islands stand on no chain, with SI and SE tied low
def is_spare(name):
    return name.lstrip("\\").startswith("spare_")


def describe(stop):
    kind, target, _ = stop
    if kind == "out":
        return f"scan_out[{target}]"
    if kind == "flop":
        return f"{target.name}.SI"
    return f"{target[0].name}.scan_in[{target[1]}]"


# Testbench

def testbench(module, chain_count, cycles, stimulus, clocks, resets, settings):
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "  logic clock = 1'b0;",
        "  logic resets_active = 1'b1;",
        f"  logic [{chain_count - 1}:0] scan_in = '0;",
        f"  wire [{chain_count - 1}:0] scan_out;",
        f"  logic [{chain_count - 1}:0] pattern [{cycles}];",
        "",
        f"  always #{PERIOD_NS / 2} clock = ~clock;",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in ("scan_in", "scan_out"):
            value = port
        elif direction == "output":
            value = ""
        elif port in clocks:
            value = "clock"
        elif port in resets:
            value = f"resets_active ? 1'b{resets[port]} : 1'b{1 - resets[port]}"
        elif port in settings:
            value = f"1'b{settings[port]}"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  initial begin",
        f'    $readmemb("{stimulus}", pattern);',
        f"    repeat ({RESET_CYCLES}) @(negedge clock);",
        "    resets_active = 1'b0;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        "      @(negedge clock);",
        '      $display("shift %b", scan_out);',
        "    end",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def compare(chain, records, patterns, margin):
    """Cycles at which a chain's output differs from its pattern. Record c is taken after c + 1 shift edges."""
    length = chain.length
    window = range(length - 1, 2 * length + margin - 1)
    return [cycle for cycle in window if records[cycle] != str(patterns[cycle + 1 - length] ^ chain.inverted)]


def actual_length(records, patterns, length, margin):
    """Shift count and inversion under which a failing chain does return the pattern, if any."""
    for lag in range(max(1, length - 64), length + 65):
        window = range(lag - 1, min(len(records), lag - 1 + lag + margin))
        for inverted in (0, 1):
            if all(records[cycle] == str(patterns[cycle + 1 - lag] ^ inverted) for cycle in window):
                return lag, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block below the level")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[], help="PORT=ACTIVE_VALUE")
    parser.add_argument("--set", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--cells", nargs="+", default=[], help="the kit's cell models")
    parser.add_argument("--models", nargs="+", default=[], help="macro models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    label = f"scan-shift {args.top}"
    try:
        figures = run(args)
    except (CheckError, cell_models.ModelError, netlist.NetlistError, OSError) as error:
        print(f"{label} FAIL: {error}")
        return 1
    print(f"{label} {figures}")
    return 0 if figures.startswith("PASS") else 1


def run(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, *args.block, *args.cells, *args.models]:
        if not Path(path).is_file():
            raise CheckError(f"missing input {path}")
    if not args.cells:
        raise CheckError("no cell models given")

    # Trace the chains
    block_modules = netlist.read(args.block)
    blocks = {}
    for name, module in block_modules.items():
        blocks[name] = Level(module, blocks)
    modules = netlist.read([args.netlist])
    if args.top not in modules:
        raise CheckError(f"{args.netlist} holds no module {args.top}")
    level = Level(modules[args.top], blocks)
    module = level.module
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise CheckError(f"{args.top} has no scan_in or scan_out bus")
    chain_count = len(module.port_bits("scan_in"))
    if len(module.port_bits("scan_out")) != chain_count:
        raise CheckError("scan_in and scan_out differ in width")
    chains = [level.chain(index) for index in range(chain_count)]
    empty = [chain.index for chain in chains if chain.length == 0]
    if empty:
        raise CheckError(f"chains {empty} hold no flop")
    on_chains = {name for chain in chains for name in chain.flops}
    left_out = sorted(set(level.scan_flops()) - on_chains)
    if left_out:
        raise CheckError(f"{len(left_out)} scan flops on no chain, first {left_out[:3]}")
    spares = level.spare_flops()
    spares_on_chains = sorted(set(spares) & on_chains)
    if spares_on_chains:
        raise CheckError(f"{len(spares_on_chains)} spare flops on a chain, first {spares_on_chains[:3]}")

    # Stimulus and testbench
    margin = args.margin
    cycles = max(2 * chain.length + margin for chain in chains)
    generator = random.Random(args.seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]
    stimulus = out / "stimulus.mem"
    stimulus.write_text("".join(
        "".join(str(patterns[index][cycle]) for index in reversed(range(chain_count))) + "\n"
        for cycle in range(cycles)))

    clocks = set(args.clock)
    missing = clocks - set(module.ports)
    if not clocks or missing:
        raise CheckError(f"clock pins {sorted(missing) or 'none'} not on {args.top}")
    resets = {}
    for item in args.reset:
        port, _, value = item.partition("=")
        resets[port] = int(value)
    settings = {}
    for item in args.set:
        port, _, value = item.partition("=")
        settings[port] = int(value)
    bench = out / "scan_shift_tb.sv"
    bench.write_text(testbench(module, chain_count, cycles, stimulus, clocks, resets, settings))

    kit = cell_models.model_ports(args.cells)
    defined = cell_models.module_names(args.models) | set(modules) | set(block_modules)
    used = {instance.cell for each in [module, *block_modules.values()] for instance in each.instances}
    wrappers = out / "cell_flavors.v"
    wrappers.write_text(cell_models.wrappers(used, kit, defined))

    files = out / "files.f"
    sources = [*args.cells, wrappers, *args.models, *args.block, args.netlist, bench]
    files.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))

    # Shift
    command = [word.format(top="scan_shift_tb", files=files) for word in shlex.split(args.simulator)]
    log = out / "simulation.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=out, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation passed its time-out of {args.timeout} s (log {log})")
    records = [line.split()[1] for line in log.read_text().splitlines() if line.startswith("shift ") and line != "shift done"]
    if result.returncode != 0 or "shift done" not in log.read_text().splitlines():
        raise CheckError(f"simulation ended with status {result.returncode} after {len(records)} of {cycles} cycles (log {log})")
    if len(records) != cycles or any(len(record) != chain_count for record in records):
        raise CheckError(f"simulation log holds {len(records)} records of {cycles} (log {log})")

    # Compare
    report = ["chain  length  inverted  result"]
    failed = []
    for chain in chains:
        bits = [record[chain_count - 1 - chain.index] for record in records]
        wrong = compare(chain, bits, patterns[chain.index], margin)
        if not wrong:
            result_text = f"returns {chain.length + margin} bits"
        else:
            failed.append(chain.index)
            found = actual_length(bits, patterns[chain.index], chain.length, margin)
            first = wrong[0]
            result_text = (f"{len(wrong)} of {chain.length + margin} bits wrong, "
                           f"first at cycle {first + 1} (scan_out {bits[first]})")
            if found:
                result_text += f", returns after {found[0]} shifts with inversion {found[1]}"
        report.append(f"{chain.index:5}  {chain.length:6}  {chain.inverted:8}  {result_text}")
    print("\n".join(report))
    (out / "report.txt").write_text("\n".join(report) + "\n")

    lengths = "/".join(str(chain.length) for chain in chains)
    total = RESET_CYCLES + cycles
    if failed:
        return f"FAIL: chains {failed} of {chain_count} do not return their pattern (lengths {lengths}, {total} cycles)"
    return (f"PASS: {chain_count} chains, lengths {lengths}, {len(on_chains)} flops, {total} cycles at "
            f"{1000 / PERIOD_NS:.0f} MHz; {len(spares)} spare flops on no chain")


if __name__ == "__main__":
    sys.exit(main())
