#!/usr/bin/env python3
"""Maps the netlist's LVT and SLVT cells onto the kit's simulation models.

The kit ships behavioural models for its RVT cells only (``*_ASAP7_75t_R``).
The flavors differ in timing alone, so each cell of another flavor that a
netlist uses becomes a thin module around its RVT model. The kit's files are
read where they lie and only the wrappers are written.
"""

import argparse
import re
import sys
from pathlib import Path

KIT_SUFFIX = "_ASAP7_75t_"
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)


def kit_models(paths):
    models = {}
    for path in paths:
        for name, ports, body in MODULE.findall(Path(path).read_text()):
            if not name.endswith(KIT_SUFFIX + "R"):
                continue
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in ports.split(",") if port.strip()]
            missing = [port for port in order if port not in directions]
            if missing:
                sys.exit(f"kit_cells: no direction for {missing} of {name} in {path}")
            models[name[: -len(KIT_SUFFIX + "R")]] = [(port, directions[port]) for port in order]
    return models


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", Path(path).read_text(), re.MULTILINE))
    return names


def used_cells(netlist):
    return {cell for cell, _ in INSTANCE.findall(Path(netlist).read_text()) if cell not in KEYWORDS}


def wrapper(cell, base, ports):
    names = ", ".join(port for port, _ in ports)
    lines = [f"module {cell} ({names});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    lines.append(f"  {base}{KIT_SUFFIX}R rvt ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's model files")
    parser.add_argument("--models", nargs="*", default=[], help="the project's own models (macros)")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    models = kit_models(args.kit)
    own = module_names(args.models)
    cells = set()
    for netlist in args.netlists:
        cells |= used_cells(netlist)
    cells -= module_names(args.netlists)

    wrappers = []
    unknown = []
    for cell in sorted(cells):
        if cell in own:
            continue
        base, _, flavor = cell.rpartition(KIT_SUFFIX)
        if not base or base not in models:
            unknown.append(cell)
        elif flavor != "R":
            wrappers.append(wrapper(cell, base, models[base]))
    if unknown:
        sys.exit(f"kit_cells: no simulation model for {len(unknown)} cell types: {' '.join(unknown[:10])}")

    Path(args.out).write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(wrappers) + "\n")
    print(f"kit_cells: {len(cells)} cell types, {len(wrappers)} mapped onto the kit's RVT models")


if __name__ == "__main__":
    main()
