#!/usr/bin/env python3
"""Copies the LEF abstract with one pin moved to another edge, renamed, or given another USE."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("port")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--to-east", action="store_true", help="move the pin to the east edge at the same height")
    group.add_argument("--rename", metavar="NAME")
    group.add_argument("--use", metavar="USE", help="give the pin this USE, such as SIGNAL")
    arguments = parser.parse_args()
    if not arguments.abstract.is_file():
        sys.exit(f"views_moved_pin: cannot read {arguments.abstract}")

    lines = arguments.abstract.read_text().splitlines()
    width = next(float(line.split()[1]) for line in lines if line.strip().startswith("SIZE"))
    inside = False
    changed = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", arguments.port]:
            inside = True
            if arguments.rename:
                lines[number] = line.replace(arguments.port, arguments.rename)
                changed += 1
        elif inside and words[:2] == ["END", arguments.port]:
            inside = False
            if arguments.rename:
                lines[number] = line.replace(arguments.port, arguments.rename)
        elif inside and arguments.use and words[:1] == ["USE"]:
            indent = re.match(r"^\s*", line).group(0)
            lines[number] = f"{indent}USE {arguments.use} ;"
            changed += 1
        elif inside and arguments.to_east and words[:1] == ["RECT"]:
            left, bottom, right, top = (float(value) for value in words[1:5])
            depth = right - left
            indent = re.match(r"^\s*", line).group(0)
            lines[number] = f"{indent}RECT  {width - depth:.3f} {bottom:.3f} {width:.3f} {top:.3f} ;"
            changed += 1
    if not changed:
        sys.exit(f"views_moved_pin: no pin {arguments.port} in {arguments.abstract}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
