"""Simulation models for the L and SL cells of layout netlists, each around its R twin."""

import re
from pathlib import Path

FLAVOR = re.compile(r"_ASAP7_75t_(L|SL)$")


class ModelError(Exception):
    pass


def model_ports(paths):
    """Port names and directions of every module in model files."""
    ports = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)endmodule", text, re.S | re.M):
            name, _, header, body = match.groups()
            names = [port.strip() for port in (header or "").split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports[name] = [(port, directions.get(port)) for port in names]
    return ports


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def wrappers(cells, kit, defined):
    """Verilog text with one module for every cell that only has an R twin in the kit's models.

    The kit's Verilog covers the R cells alone, and the three flavors differ in threshold
    voltage, not in function.
    """
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(cells):
        if cell in kit or cell in defined:
            continue
        twin = FLAVOR.sub("_ASAP7_75t_R", cell)
        if twin == cell or twin not in kit:
            raise ModelError(f"no simulation model for cell {cell}")
        ports = kit[twin]
        if any(direction is None for _, direction in ports):
            raise ModelError(f"cannot read the ports of {twin}")
        header = f" ({', '.join(name for name, _ in ports)})" if ports else ""
        lines.append(f"module {cell}{header};")
        lines.extend(f"  {direction} {name};" for name, direction in ports)
        connections = ", ".join(f".{name}({name})" for name, _ in ports)
        lines.append(f"  {twin} base ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)
