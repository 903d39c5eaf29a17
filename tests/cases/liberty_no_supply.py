#!/usr/bin/env python3
"""Copies a timing model without its voltage maps, supply pins and related supply pins."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()
    if not arguments.model.is_file():
        sys.exit(f"liberty_no_supply: cannot read {arguments.model}")

    out = []
    removed = 0
    depth = 0
    for line in arguments.model.read_text().splitlines():
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        if re.match(r"^\s*pg_pin\s*\(", line):
            depth = line.count("{") - line.count("}")
            removed += 1
            continue
        if re.match(r"^\s*(voltage_map\s*\(|related_power_pin\s*:|related_ground_pin\s*:)", line):
            removed += 1
            continue
        out.append(line)
    if not removed:
        sys.exit(f"liberty_no_supply: {arguments.model} has no supply attributes to remove")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
