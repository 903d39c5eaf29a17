#!/usr/bin/env python3
"""Copies the block's GDS with its outline layer drawn as the L-shaped outline.

The layout's writer draws the die's bounding rectangle on the outline layer, over the notch.
This copy replaces that one shape by the L-shaped outline and touches no other layer or cell;
it stops if anything but the outline layer lies in the notch.
"""

import argparse
import pathlib
import sys

import klayout.db as db

from block_outline import read_outline
from check_gds_outline import reach_past_outline


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("outline", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--layer", default="235/0", help="the outline layer")
    arguments = parser.parse_args()
    for path in (arguments.gds, arguments.outline):
        if not path.is_file():
            sys.exit(f"gds_outline: cannot read {path}")
    width, height, notch_left, notch_bottom = read_outline(arguments.outline, "gds_outline")

    layout = db.Layout()
    layout.read(str(arguments.gds))
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds_outline: {arguments.gds} has {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    number, datatype = (int(value) for value in arguments.layer.split("/"))
    layer = layout.find_layer(number, datatype)
    if layer is None:
        sys.exit(f"gds_outline: {arguments.gds} has no layer {arguments.layer}")

    def point(x, y):
        return db.Point(round(x / layout.dbu), round(y / layout.dbu))

    die = db.Box(point(0, 0), point(width, height))
    shapes = list(top.shapes(layer).each())
    if len(shapes) != 1 or shapes[0].bbox() != die:
        sys.exit(f"gds_outline: the top cell's {arguments.layer} holds {len(shapes)} shapes, "
                 f"not the one die rectangle {width} x {height} um")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.shapes(layer).is_empty():
            sys.exit(f"gds_outline: cell {cell.name} draws on {arguments.layer} too")

    top.shapes(layer).clear()
    outline = db.Polygon([point(0, 0), point(width, 0), point(width, notch_bottom),
                          point(notch_left, notch_bottom), point(notch_left, height), point(0, height)])
    top.shapes(layer).insert(outline)

    # Nothing but the outline layer in the notch
    notch = db.Box(point(notch_left, notch_bottom), point(width, height))
    for index in layout.layer_indexes():
        if index == layer:
            continue
        found = db.Region(top.begin_shapes_rec_overlapping(index, notch)) & db.Region(notch)
        if not found.is_empty():
            info = layout.get_info(index)
            box = found.bbox()
            sys.exit(f"gds_outline: layer {info} draws {found.area() * layout.dbu ** 2:.4f} um2 in the notch, "
                     f"from ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})")

    # How far each layer reaches past the outline, for the integration notes
    for info, reach, count, _ in reach_past_outline(layout, (width, height, notch_left, notch_bottom), skip={(number, datatype)}):
        if count:
            print(f"gds_outline: layer {info} reaches {reach:.3f} um past the outline with {count} shapes")

    # No time stamps, so that the same layout gives the same file
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(arguments.output), options)

    print(f"gds_outline: {arguments.output}, outline on {arguments.layer} L-shaped, the notch "
          f"{width - notch_left:.3f} x {height - notch_bottom:.3f} um left empty, no other layer touched")


if __name__ == "__main__":
    main()
