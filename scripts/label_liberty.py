#!/usr/bin/env python3
"""Puts the corner and the caveats of a block's timing model into its Liberty header."""

import argparse
import pathlib
import re
import sys

from block_outline import outline_area

NOMINAL = re.compile(r"^\s*nom_(voltage|temperature)\s*:\s*([-\d.]+)\s*;")
AREA = re.compile(r"^(\s*)area\s*:\s*[-\d.]+\s*;\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--outline", type=pathlib.Path, required=True,
                        help="the floorplan's outline file, whose L-shaped area becomes the cell's area")
    parser.add_argument("--cell", default="maardu_ecmp")
    arguments = parser.parse_args()
    for path in (arguments.model, arguments.outline):
        if not path.is_file():
            sys.exit(f"label_liberty: cannot read {path}")
    area = outline_area(arguments.outline, "label_liberty")

    lines = arguments.model.read_text().splitlines()
    nominal = {}
    for line in lines[:200]:
        match = NOMINAL.match(line)
        if match:
            nominal[match.group(1)] = match.group(2)
    if "voltage" not in nominal or "temperature" not in nominal:
        sys.exit(f"label_liberty: {arguments.model} gives no nominal voltage or temperature")

    summary = (f"maardu_ecmp at {arguments.corner} ({nominal['voltage']} V, {nominal['temperature']} C), "
               "from the final routed layout and its extracted parasitics. "
               f"The cell's area, {area:.3f} um2, is that of the L-shaped outline, the notch left out. "
               + " ".join(arguments.note))
    out = []
    labelled = False
    in_cell = False
    area_set = False
    for line in lines:
        if re.match(rf'^\s*cell\s*\(\s*"?{re.escape(arguments.cell)}"?\s*\)', line):
            in_cell = True
        match = AREA.match(line)
        if in_cell and not area_set and match:
            out.append(f"{match.group(1)}area : {area:.3f};")
            area_set = True
            continue
        if not labelled and re.match(r"^\s*comment\s*:", line):
            out.append(f'  comment : "{summary.strip()}";')
            labelled = True
            continue
        out.append(line)
        if line.startswith("library"):
            out.insert(len(out) - 1, f"/* {summary.strip()} */")
    if not labelled:
        sys.exit(f"label_liberty: no comment attribute in {arguments.model}")
    if not area_set:
        sys.exit(f"label_liberty: no area of cell {arguments.cell} in {arguments.model}")
    arguments.output.write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
