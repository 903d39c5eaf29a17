#!/usr/bin/env python3
"""Failing case: copies the block's GDS with its lowest top-level M5 shape moved past the south edge."""

import argparse
import pathlib
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--layer", default="50/0", help="M5 in the kit's GDS numbering")
    parser.add_argument("--past", type=float, default=0.05, help="how far the shape reaches past the edge, in um")
    arguments = parser.parse_args()
    if not arguments.gds.is_file():
        sys.exit(f"gds_past_edge: cannot read {arguments.gds}")
    layout = db.Layout()
    layout.read(str(arguments.gds))
    number, datatype = (int(value) for value in arguments.layer.split("/"))
    index = layout.find_layer(number, datatype)
    shapes = [] if index is None else list(layout.top_cell().shapes(index).each())
    if not shapes:
        sys.exit(f"gds_past_edge: the top cell of {arguments.gds} has no shape on {arguments.layer}")

    lowest = min(shapes, key=lambda shape: shape.bbox().bottom)
    drop = lowest.bbox().bottom + round(arguments.past / layout.dbu)
    lowest.transform(db.Trans(0, -drop))
    print(f"gds_past_edge: {arguments.layer} shape moved {drop * layout.dbu:.3f} um down, "
          f"to reach {arguments.past:.3f} um past the south edge at x {lowest.bbox().left * layout.dbu:.3f} um")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(arguments.output))


if __name__ == "__main__":
    main()
