#!/usr/bin/env python3
"""Failing case: copies the block's GDS with one M4 rectangle drawn in the notch."""

import argparse
import pathlib
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--at", nargs=2, type=float, default=(200.0, 300.0), metavar=("X", "Y"),
                        help="the rectangle's lower left corner in um, inside the notch")
    parser.add_argument("--layer", default="40/0", help="M4 in the kit's GDS numbering")
    arguments = parser.parse_args()
    if not arguments.gds.is_file():
        sys.exit(f"gds_in_notch: cannot read {arguments.gds}")
    layout = db.Layout()
    layout.read(str(arguments.gds))
    number, datatype = (int(value) for value in arguments.layer.split("/"))
    index = layout.layer(number, datatype)
    x, y = (round(value / layout.dbu) for value in arguments.at)
    layout.top_cell().shapes(index).insert(db.Box(x, y, x + round(1.0 / layout.dbu), y + round(0.072 / layout.dbu)))
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(arguments.output))


if __name__ == "__main__":
    main()
