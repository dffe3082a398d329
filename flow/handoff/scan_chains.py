#!/usr/bin/env python3
"""Scan chains of a level as stitched, from its final netlist."""

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
import netlist  # noqa: E402
from scan_shift import BUFFERS, INVERTERS, CheckError, Level  # noqa: E402

REGION_GATE = re.compile(r"u_clock_ctrl\.(g_(?:part|group)_gate\[\d+\])\.u_gate\.u_icg")
CLOCK_GATES = ("ICG",)
NO_REGION = "none"


@dataclass
class Stop:
    name: str
    length: int
    inverted: int
    inner: int = None
    clock: str = None
    region: str = NO_REGION


@dataclass
class Chain:
    index: int
    stops: list = field(default_factory=list)
    length: int = 0
    inverted: int = 0
    clock: str = None
    crossings: list = field(default_factory=list)


def bare(name):
    return name[1:] if name.startswith("\\") else name


class Clocks:
    """Clock port and regional gate behind each clock pin of a level."""

    def __init__(self, level, ports):
        self.level = level
        self.name = level.module.name
        self.ports = set(ports)
        self.drivers = {}
        for net, loads in level.loads.items():
            for instance, pin in loads:
                if pin == "Y" and instance.cell.startswith(BUFFERS + INVERTERS):
                    self.drivers.setdefault(net, []).append((instance, "A"))
                elif pin == "GCLK" and instance.cell.startswith(CLOCK_GATES):
                    self.drivers.setdefault(net, []).append((instance, "CLK"))
        self.sources = {target: value for target, value in level.module.assigns}
        self.found = {}

    def source(self, instance, pin):
        """Clock port and nearest regional gate, followed back from a pin through buffers, inverters and gates."""
        net = self.level.net(instance, pin)
        path = []
        gates = []
        while net not in self.found:
            if net in path:
                raise CheckError(f"{self.name}: clock of {bare(instance.name)}.{pin} loops at net {net}")
            path.append(net)
            gates.append(NO_REGION)
            if net in self.sources:
                net = self.sources[net]
                continue
            drivers = self.drivers.get(net, [])
            if len(drivers) > 1:
                raise CheckError(f"{self.name}: clock net {net} of {bare(instance.name)} has {len(drivers)} drivers")
            if drivers:
                gate, input_pin = drivers[0]
                match = REGION_GATE.fullmatch(bare(gate.name))
                if match:
                    gates[-1] = match.group(1)
                net = self.level.net(gate, input_pin)
                continue
            if net in self.ports and self.level.module.directions.get(net) == "input":
                self.found[net] = (net, NO_REGION)
                break
            raise CheckError(f"{self.name}: clock of {bare(instance.name)}.{pin} ends on net {net}, "
                             f"which no buffer, inverter, clock gate or clock port drives")

        # Each net takes the regional gate between it and the port, so a trunk net never
        # takes the region of a gate below it
        port, region = self.found[net]
        for each, gate in reversed(list(zip(path, gates))):
            if gate != NO_REGION:
                region = gate
            self.found[each] = (port, region)
        return self.found[path[0]] if path else self.found[net]


def walk(level, index, clocks, block_clocks):
    """A chain's stops in order from scan_in, each with the inversion at its scan input."""
    traced = level.chain(index)
    name = level.module.name
    chain = Chain(index)
    net = f"scan_in[{index}]"
    parity = 0
    for _ in range(traced.length + 1):
        (kind, target, inverted), = level.stops(net)
        parity ^= inverted
        if kind == "out":
            break
        if kind == "flop":
            stop = Stop(bare(target.name), 1, parity)
            stop.clock, stop.region = clocks.source(target, "CLK")
            parity ^= 1
            net = level.net(target, "QN")
        else:
            instance, inner = target
            part = level.blocks[instance.cell].chain(inner)
            stop = Stop(bare(instance.name), part.length, parity, inner)
            inner_clock = block_clocks[instance.cell][inner]
            stop.clock, stop.region = clocks.source(instance, inner_clock)
            parity ^= part.inverted
            net = level.net(instance, f"scan_out[{inner}]")
        chain.stops.append(stop)
        chain.length += stop.length
    chain.inverted = parity

    # The walk must agree with the scan shift check's own trace
    if chain.length != traced.length or chain.inverted != traced.inverted:
        raise CheckError(f"{name} chain {index}: walked {chain.length} flops with inversion {chain.inverted}, "
                         f"traced {traced.length} with {traced.inverted}")
    if not chain.stops:
        raise CheckError(f"{name} chain {index} holds no flop")

    on_clock = {}
    for stop in chain.stops:
        on_clock.setdefault(stop.clock, stop.name)
    if len(on_clock) > 1:
        mixed = ", ".join(f"{clock} ({name})" for clock, name in sorted(on_clock.items()))
        raise CheckError(f"{name} chain {index} has flops on more than one clock port: {mixed}")
    chain.clock = chain.stops[0].clock

    for position, (before, after) in enumerate(zip(chain.stops, chain.stops[1:]), start=2):
        if before.region != after.region:
            chain.crossings.append((position, before, after))
    return chain


def chain_count(module):
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise CheckError(f"{module.name} has no scan_in or scan_out bus")
    count = len(module.port_bits("scan_in"))
    if len(module.port_bits("scan_out")) != count:
        raise CheckError(f"{module.name}: scan_in and scan_out differ in width")
    return count


def read_level(args):
    for path in [args.netlist, *args.block]:
        if not Path(path).is_file():
            raise CheckError(f"missing input {path}")

    # Hardened blocks first, each with the clock port of its own chains
    block_modules = netlist.read(args.block)
    blocks = {}
    block_clocks = {}
    for name, module in block_modules.items():
        blocks[name] = Level(module, blocks)
        ports = [port for port in module.ports if module.directions.get(port) == "input"]
        clocks = Clocks(blocks[name], ports)
        block_clocks[name] = [walk(blocks[name], index, clocks, {}).clock for index in range(chain_count(module))]

    modules = netlist.read([args.netlist])
    if args.top not in modules:
        raise CheckError(f"{args.netlist} holds no module {args.top}")
    level = Level(modules[args.top], blocks)
    missing = set(args.clock) - set(level.module.ports)
    if not args.clock or missing:
        raise CheckError(f"clock ports {sorted(missing) or 'none'} not on {args.top}")
    clocks = Clocks(level, args.clock)
    chains = [walk(level, index, clocks, block_clocks) for index in range(chain_count(level.module))]

    on_chains = {name for index in range(len(chains)) for name in level.chain(index).flops}
    left_out = sorted(set(level.scan_flops()) - on_chains)
    if left_out:
        raise CheckError(f"{len(left_out)} scan flops on no chain, first {[bare(name) for name in left_out[:3]]}")
    spares_on_chains = sorted(set(level.spare_flops()) & on_chains)
    if spares_on_chains:
        raise CheckError(f"{len(spares_on_chains)} spare flops on a chain, first {[bare(n) for n in spares_on_chains[:3]]}")
    return level, chains


def source_name(path):
    return "/".join(Path(path).resolve().parts[-3:])


def write(args, level, chains):
    regional = any(REGION_GATE.fullmatch(bare(instance.name)) for instance in level.module.instances)
    own = sum(1 for chain in chains for stop in chain.stops if stop.inner is None)
    total = sum(chain.length for chain in chains)
    sources = " and ".join(source_name(path) for path in [args.netlist, *args.block])
    lines = [
        f"# {args.top} scan chains, generated by flow/handoff/scan_chains.py from {sources}",
        "# inverted: 1 where the path from scan_in inverts the data, counting every QN and inverter before it",
        "# lockup latches: a link passes buffers and inverters only, and the trace stops on anything else",
    ]
    if any(stop.inner is not None for chain in chains for stop in chain.stops):
        lines.append("# a partition's chain is one stop, given as instance/chain; its order is in the partition's own file")
    if regional:
        lines.append(f"# region: the regional gate u_clock_ctrl.REGION.u_gate.u_icg behind the flop, "
                     f"or {NO_REGION} (the trunk taps, and every flop off core_clk)")
        lines.append("# a crossing at stop N is the link from stop N-1 into stop N, between two regions")
    spares = level.spare_flops()
    lines.append(f"# spare flops: {len(spares)} (instances spare_*), on no chain, with SI and SE tied low")
    lines.append("")

    # Summary
    header = f"{'chain':>5}  {'scan_in':<12} {'scan_out':<13} {'clock':<10} {'length':>6}  " \
             f"{'inverted_out':>12}  {'lockup':<6}  {'crossings':>9}"
    lines.append(header)
    for chain in chains:
        crossings = str(len(chain.crossings)) if regional else "-"
        lines.append(f"{chain.index:>5}  {f'scan_in[{chain.index}]':<12} {f'scan_out[{chain.index}]':<13} "
                     f"{chain.clock:<10} {chain.length:>6}  {chain.inverted:>12}  {'none':<6}  {crossings:>9}")
    lines.append(f"{len(chains)} chains, {total} scan flops, {own} of them in {args.top} itself")

    for chain in chains:
        lines += ["", f"chain {chain.index}: scan_in[{chain.index}] to scan_out[{chain.index}] on {chain.clock}, "
                      f"{chain.length} flops, scan_out inverted {chain.inverted}, no lockup latch"]
        if regional:
            lines.append(f"crossings: {len(chain.crossings)}")
            for position, before, after in chain.crossings:
                lines.append(f"  at stop {position:>5}: {before.name} ({before.region}) to {after.name} ({after.region})")
        lines.append(f"{'stop':>5}  {'inverted':>8}  " + (f"{'region':<16} " if regional else "") + "instance")
        for position, stop in enumerate(chain.stops, start=1):
            name = stop.name if stop.inner is None else f"{stop.name}/chain {stop.inner} ({stop.length} flops)"
            region = f"{stop.region:<16} " if regional else ""
            lines.append(f"{position:>5}  {stop.inverted:>8}  {region}{name}")

    out = Path(args.out)
    part = out.with_name(out.name + ".part")
    part.write_text("\n".join(lines) + "\n")
    part.rename(out)
    print("\n".join(lines[lines.index(header):lines.index(header) + len(chains) + 2]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block below the level")
    parser.add_argument("--clock", action="append", default=[], help="clock port of the level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        level, chains = read_level(args)
        write(args, level, chains)
    except (CheckError, netlist.NetlistError, OSError) as error:
        print(f"scan_chains {args.top}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
