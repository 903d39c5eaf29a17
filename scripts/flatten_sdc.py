#!/usr/bin/env python3
"""Writes a mode's SDC as one file, with the files it sources inlined."""

import argparse
import pathlib
import re
import sys

SOURCE = re.compile(r"^\s*source\s+\$constraints_dir/(\S+)\s*$")
HELPER = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
MEAN_ARRIVAL = re.compile(r"^\s*set\s+outside\s+\[at_mean_arrival\s+(\w+)\]\s*$")
TREE_BUILT = re.compile(r"^\s*if\s+\{\[info exists ::clock_tree_built\]\s+&&\s+\$::clock_tree_built\}\s+\{\s*$")


def flatten(path, drop_driving_cell, reference_pin, built_tree, out, reference_notes=()):
    folder = path.parent
    in_tree_block = False
    for line in path.read_text().splitlines():
        if line.startswith("set constraints_dir"):
            continue
        if built_tree and TREE_BUILT.match(line):
            # The hand-off is read with the tree built, so its clock is propagated without a flag.
            out.append("# The block's clock tree is built: its clock is propagated.")
            in_tree_block = True
            continue
        if in_tree_block:
            if line.strip() == "}":
                in_tree_block = False
            else:
                out.append(line.strip())
            continue
        match = SOURCE.match(line)
        if match:
            included = folder / match.group(1)
            if not included.is_file():
                sys.exit(f"flatten_sdc: {path} sources {included}, which is missing")
            out.append("")
            flatten(included, drop_driving_cell, reference_pin, built_tree, out, reference_notes)
            out.append("")
            continue
        if drop_driving_cell and line.lstrip().startswith("set_driving_cell"):
            continue
        if reference_pin:
            if HELPER.match(line):
                continue
            match = MEAN_ARRIVAL.match(line)
            if match:
                out.extend(f"# {note}" for note in reference_notes)
                out.append(f"set outside [list -clock {match.group(1)} -reference_pin [get_pins {{{reference_pin}}}]]")
                continue
        out.append(line)
    if in_tree_block:
        sys.exit(f"flatten_sdc: {path} ends inside its clock_tree_built block")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--no-driving-cell", action="store_true")
    parser.add_argument("--reference-from", type=pathlib.Path,
                        help="clock latency file whose reference_pin replaces the mean arrival lookup")
    parser.add_argument("--built-tree", action="store_true",
                        help="set the propagated clock unconditionally, as the built tree allows")
    parser.add_argument("--first-line", default="")
    arguments = parser.parse_args()

    if not arguments.sdc.is_file():
        sys.exit(f"flatten_sdc: cannot read {arguments.sdc}")
    reference_pin = None
    reference_notes = []
    if arguments.reference_from:
        if not arguments.reference_from.is_file():
            sys.exit(f"flatten_sdc: cannot read {arguments.reference_from}")
        for line in arguments.reference_from.read_text().splitlines():
            if line.startswith("reference_pin "):
                reference_pin = line.split(None, 1)[1].strip()
            elif line.startswith("note "):
                reference_notes.append(line.split(None, 1)[1].strip())
        if not reference_pin:
            sys.exit(f"flatten_sdc: no reference_pin in {arguments.reference_from}")

    lines = [arguments.first_line] if arguments.first_line else []
    flatten(arguments.sdc, arguments.no_driving_cell, reference_pin, arguments.built_tree, lines, reference_notes)
    if arguments.built_tree and not any(line.startswith("set_propagated_clock") for line in lines):
        sys.exit(f"flatten_sdc: {arguments.sdc} has no clock_tree_built block to open")
    squeezed = []
    for line in lines:
        if line.strip() or (squeezed and squeezed[-1].strip()):
            squeezed.append(line)
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(squeezed).rstrip() + "\n")


if __name__ == "__main__":
    main()
