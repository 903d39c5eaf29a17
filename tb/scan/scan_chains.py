#!/usr/bin/env python3
"""Checks a scan chain list against its netlist and writes the testbench's chain map.

The list has one line per flop, ``CHAIN POSITION INSTANCE``, position 0 next to
scan_in, with instance names as in the netlist or with DEF's escapes. The map
gives the testbench every chain's length and a probe on the QN of every listed
flop, so that the simulation proves each flop's place.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MAX_CHAIN_LENGTH = 1000
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
SCAN_IN = re.compile(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", re.MULTILINE)
SCAN_FLOP = re.compile(r"^SDFH")
STORAGE = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL|SDF)")


def plain(name):
    """The name without the escapes of Verilog (a leading backslash) or DEF (before brackets)."""
    return name.replace("\\", "")


def read_netlist(path):
    text = Path(path).read_text()
    width = SCAN_IN.search(text)
    if not width:
        sys.exit(f"scan_chains: no scan_in bus in {path}")
    scan_flops = set()
    other_storage = []
    for cell, name in INSTANCE.findall(text):
        name = plain(name)
        if SCAN_FLOP.match(cell):
            scan_flops.add(name)
        elif STORAGE.match(cell):
            other_storage.append(f"{name} ({cell})")
    return int(width.group(1)) + 1, scan_flops, other_storage


def read_chains(path):
    chains = defaultdict(dict)
    places = {}
    errors = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            errors.append(f"line {number} is not 'CHAIN POSITION INSTANCE': {line.strip()}")
            continue
        chain, position, name = int(fields[0]), int(fields[1]), plain(fields[2])
        if name in places:
            errors.append(f"{name} is listed twice, at {places[name]} and {chain}/{position}")
        if position in chains[chain]:
            errors.append(f"chain {chain} position {position} is listed twice")
        places[name] = f"{chain}/{position}"
        chains[chain][position] = name
    return chains, places, errors


def escaped(name):
    return "\\" + name + " "


def write_map(path, chains, count):
    lengths = [len(chains[chain]) for chain in range(count)]
    longest = max(lengths)
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int LONGEST = {longest};",
        f"localparam int FLOPS = {sum(lengths)};",
        "",
        "function automatic int chain_length(int chain);",
        "  case (chain)",
        *[f"    {chain}: return {length};" for chain, length in enumerate(lengths)],
        "    default: return 0;",
        "  endcase",
        "endfunction",
        "",
        "wire flop_qn [CHAINS][LONGEST];",
        "",
    ]
    for chain in range(count):
        for position in range(lengths[chain]):
            lines.append(f"assign flop_qn[{chain}][{position}] = dut.{escaped(chains[chain][position])}.QN;")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--map", required=True, help="chain map for the testbench")
    args = parser.parse_args()

    count, scan_flops, other_storage = read_netlist(args.netlist)
    chains, places, errors = read_chains(args.chains)

    for chain in sorted(chains):
        if chain >= count:
            errors.append(f"chain {chain} has no scan_in port (the netlist has {count})")
    for chain in range(count):
        length = len(chains.get(chain, {}))
        if length == 0:
            errors.append(f"chain {chain} is empty")
        elif sorted(chains[chain]) != list(range(length)):
            errors.append(f"chain {chain} positions are not 0 to {length - 1}")
        if length > MAX_CHAIN_LENGTH:
            errors.append(f"chain {chain} has {length} flops, over {MAX_CHAIN_LENGTH}")

    listed = set(places)
    not_scan = sorted(listed - scan_flops)
    off_chain = sorted(scan_flops - listed)
    if len(listed) != len(scan_flops):
        errors.append(f"the list holds {len(listed)} flops and the netlist {len(scan_flops)} scan flops")
    if not_scan:
        errors.append(f"{len(not_scan)} listed instances are no scan flop of the netlist, first {not_scan[0]}")
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
    if other_storage:
        errors.append(f"{len(other_storage)} storage cells have no scan, first {other_storage[0]}")

    lengths = [len(chains.get(chain, {})) for chain in range(count)]
    print(f"scan_chains: {count} chains, {len(listed)} flops listed, {len(scan_flops)} scan flops in the netlist, "
          f"lengths {min(lengths)} to {max(lengths)}")
    for error in errors:
        print(f"scan_chains: {error}")
    if errors:
        print("SCAN CHAINS FAIL")
        sys.exit(1)
    write_map(args.map, chains, count)
    print("SCAN CHAINS PASS")


if __name__ == "__main__":
    main()
