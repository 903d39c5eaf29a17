#!/usr/bin/env python3
"""Pin order table of the block, read from the PINS section of its routed DEF."""

import argparse
import csv
import pathlib
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)(?:.*\+\s+USE\s+(\w+))?")
LAYER = re.compile(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")

GROUPS = [
    ("header", "west", lambda name: name.startswith("hdr_")),
    ("result", "east", lambda name: name.startswith("res_")),
    ("configuration", "south", lambda name: name.startswith("cfg_")),
    ("test", "south", lambda name: name == "rst_n" or name.startswith("scan_")),
    ("clock", "east", lambda name: name == "clk"),
]
FIELDS = ["order", "port", "direction", "group", "lane", "side", "layer", "x_um", "y_um"]


def read_pins(path):
    units = 1000
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = PIN.match(line)
                if match:
                    current = {"port": match.group(1), "direction": match.group(2).lower(),
                               "use": (match.group(3) or "SIGNAL").upper(), "shapes": []}
                    pins.append(current)
                    continue
                match = LAYER.search(line)
                if match and current is not None:
                    current["shapes"].append((match.group(1), *map(int, match.group(2, 3, 4, 5))))
                match = PLACED.search(line)
                if match and current is not None:
                    current["origin"] = (int(match.group(1)), int(match.group(2)))
    if die is None or not pins:
        sys.exit(f"pin_order: no die area or no pins in {path}")
    return units, die, pins


def side_of(x, y, die):
    width, height = die
    gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--first-line", default="")
    arguments = parser.parse_args()
    if not arguments.def_file.is_file():
        sys.exit(f"pin_order: cannot read {arguments.def_file}")

    units, die, pins = read_pins(arguments.def_file)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]

    widths = {}
    for pin in signals:
        match = BIT.match(pin["port"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["port"], 0)
        widths[base] = max(widths.get(base, 0), index + 1)
    lanes = widths.get("hdr_valid", 0)
    if lanes == 0:
        sys.exit("pin_order: no hdr_valid bus to count the lanes from")

    rows = []
    for pin in signals:
        if "origin" not in pin or not pin["shapes"]:
            sys.exit(f"pin_order: {pin['port']} is not placed")
        layer, left, bottom, right, top = pin["shapes"][0]
        x = pin["origin"][0] + (left + right) / 2
        y = pin["origin"][1] + (bottom + top) / 2
        match = BIT.match(pin["port"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["port"], 0)
        group_rank = next((rank for rank, (_, _, test) in enumerate(GROUPS) if test(base)), None)
        if group_rank is None:
            sys.exit(f"pin_order: {pin['port']} belongs to no group")
        group = GROUPS[group_rank][0]
        lane = str(index // (widths[base] // lanes)) if group in ("header", "result") else ""
        side = side_of(x, y, die)
        along = y if side in ("west", "east") else x
        rows.append((group_rank, along, {
            "port": pin["port"], "direction": pin["direction"], "group": group, "lane": lane,
            "side": side, "layer": layer, "x_um": f"{x / units:.3f}", "y_um": f"{y / units:.3f}"}))

    rows.sort(key=lambda row: (row[0], row[1], row[2]["port"]))
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.output, "w", newline="") as handle:
        if arguments.first_line:
            handle.write(arguments.first_line + "\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        for order, (_, _, row) in enumerate(rows, 1):
            writer.writerow({"order": order, **row})

    misplaced = [row[2]["port"] for row in rows if row[2]["side"] != GROUPS[row[0]][1]]
    print(f"pin_order: {len(rows)} ports, {lanes} lanes, written to {arguments.output}")
    if misplaced:
        sys.exit(f"pin_order: {len(misplaced)} ports off their group's edge, such as {misplaced[0]}")


if __name__ == "__main__":
    main()
