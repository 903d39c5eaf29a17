#!/usr/bin/env python3
"""Puts the corner and the caveats of a block's timing model into its Liberty header."""

import argparse
import pathlib
import re
import sys

NOMINAL = re.compile(r"^\s*nom_(voltage|temperature)\s*:\s*([-\d.]+)\s*;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--note", action="append", default=[])
    arguments = parser.parse_args()
    if not arguments.model.is_file():
        sys.exit(f"label_liberty: cannot read {arguments.model}")

    lines = arguments.model.read_text().splitlines()
    nominal = {}
    for line in lines[:200]:
        match = NOMINAL.match(line)
        if match:
            nominal[match.group(1)] = match.group(2)
    if "voltage" not in nominal or "temperature" not in nominal:
        sys.exit(f"label_liberty: {arguments.model} gives no nominal voltage or temperature")

    summary = (f"maardu_ecmp at {arguments.corner} ({nominal['voltage']} V, {nominal['temperature']} C), "
               "from the final routed layout and its extracted parasitics. " + " ".join(arguments.note))
    out = []
    labelled = False
    for line in lines:
        if not labelled and re.match(r"^\s*comment\s*:", line):
            out.append(f'  comment : "{summary.strip()}";')
            labelled = True
            continue
        out.append(line)
        if line.startswith("library"):
            out.insert(len(out) - 1, f"/* {summary.strip()} */")
    if not labelled:
        sys.exit(f"label_liberty: no comment attribute in {arguments.model}")
    arguments.output.write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
