#!/usr/bin/env python3
"""Copy of a flat netlist with one gate changed, for the check's failing case."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


def fail(message):
    sys.exit(f"break_netlist: {message}")


def read_case(path):
    case = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 2 or words[0] not in ("register", "from", "to"):
                fail(f"{path}:{number}: expected 'register|from|to VALUE'")
            case[words[0]] = words[1]
    missing = {"register", "from", "to"} - case.keys()
    if missing:
        fail(f"{path}: missing {' '.join(sorted(missing))}")
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--case", required=True)
    args = parser.parse_args()
    case = read_case(args.case)

    with open(args.netlist) as source:
        text = source.read()

    # Drivers and flops
    instances = []
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, connections = match.groups()
        pins = dict(PIN.findall(connections))
        instances.append((match, cell, name.lstrip("\\"), pins))
        for pin in ("Y", "QN", "Q", "CON", "SN"):
            if pin in pins:
                driver[pins[pin]] = len(instances) - 1

    # The first gate of the named kind that feeds the data pin of a register whose name starts as given
    for _, _, name, pins in instances:
        if "D" not in pins or "CLK" not in pins or not name.startswith(case["register"]):
            continue
        index = driver.get(pins["D"])
        if index is None:
            continue
        match, cell, gate, _ = instances[index]
        if re.match(case["from"] + r"x", cell):
            break
    else:
        fail(f"no {case['from']} gate drives the D pin of a register {case['register']}")

    new_cell = case["to"] + cell[len(case["from"]):]
    start = match.start(1)
    with open(args.output, "w") as target:
        target.write(text[:start] + new_cell + text[start + len(cell):])
    print(f"break_netlist: {gate} changed from {cell} to {new_cell}; it drives D of {name}")


if __name__ == "__main__":
    main()
