#!/usr/bin/env python3
"""Writes a mode's SDC as one file, with the files it sources inlined."""

import argparse
import pathlib
import re
import sys

SOURCE = re.compile(r"^\s*source\s+\$constraints_dir/(\S+)\s*$")
HELPER = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
MEAN_ARRIVAL = re.compile(r"^\s*set\s+outside\s+\[at_mean_arrival\s+(\w+)\]\s*$")


def flatten(path, drop_driving_cell, reference_pin, out):
    folder = path.parent
    for line in path.read_text().splitlines():
        if line.startswith("set constraints_dir"):
            continue
        match = SOURCE.match(line)
        if match:
            included = folder / match.group(1)
            if not included.is_file():
                sys.exit(f"flatten_sdc: {path} sources {included}, which is missing")
            out.append("")
            flatten(included, drop_driving_cell, reference_pin, out)
            out.append("")
            continue
        if drop_driving_cell and line.lstrip().startswith("set_driving_cell"):
            continue
        if reference_pin:
            if HELPER.match(line):
                continue
            match = MEAN_ARRIVAL.match(line)
            if match:
                out.append(f"set outside [list -clock {match.group(1)} -reference_pin [get_pins {{{reference_pin}}}]]")
                continue
        out.append(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--no-driving-cell", action="store_true")
    parser.add_argument("--reference-from", type=pathlib.Path,
                        help="clock latency file whose reference_pin replaces the mean arrival lookup")
    parser.add_argument("--first-line", default="")
    arguments = parser.parse_args()

    if not arguments.sdc.is_file():
        sys.exit(f"flatten_sdc: cannot read {arguments.sdc}")
    reference_pin = None
    if arguments.reference_from:
        if not arguments.reference_from.is_file():
            sys.exit(f"flatten_sdc: cannot read {arguments.reference_from}")
        for line in arguments.reference_from.read_text().splitlines():
            if line.startswith("reference_pin "):
                reference_pin = line.split(None, 1)[1].strip()
        if not reference_pin:
            sys.exit(f"flatten_sdc: no reference_pin in {arguments.reference_from}")

    lines = [arguments.first_line] if arguments.first_line else []
    flatten(arguments.sdc, arguments.no_driving_cell, reference_pin, lines)
    squeezed = []
    for line in lines:
        if line.strip() or (squeezed and squeezed[-1].strip()):
            squeezed.append(line)
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(squeezed).rstrip() + "\n")


if __name__ == "__main__":
    main()
