#!/usr/bin/env python3
"""Checks that no shape of the block's GDS but a pin shape lies past its L-shaped outline."""

import argparse
import pathlib
import sys

import klayout.db as db

from block_outline import read_outline


def reach_past_outline(layout, outline, skip=()):
    """For each drawn layer not in skip: (layer info, reach in um, shapes past, their extent)."""
    width, height, notch_left, notch_bottom = (round(value / layout.dbu) for value in outline)
    far = width + height
    # Boxes that cover all outside the outline, each with how far a box in it reaches out
    outside = [
        (db.Box(-far, -far, width + far, 0), lambda box: -box.bottom),
        (db.Box(-far, -far, 0, height + far), lambda box: -box.left),
        (db.Box(-far, height, notch_left, height + far), lambda box: box.top - height),
        (db.Box(width, -far, width + far, notch_bottom), lambda box: box.right - width),
        (db.Box(notch_left, notch_bottom, width + far, height + far),
         lambda box: min(box.right - notch_left, box.top - notch_bottom)),
    ]
    top = layout.top_cell()
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in skip or top.bbox_per_layer(index).empty():
            continue
        reach = 0
        beyond = db.Region()
        for box, distance in outside:
            piece = db.Region(top.begin_shapes_rec_overlapping(index, box)) & db.Region(box)
            piece.merge()
            for polygon in piece.each():
                reach = max(reach, distance(polygon.bbox()))
            beyond += piece
        beyond.merge()
        found.append((info, reach * layout.dbu, beyond.count(), beyond.bbox()))
    return sorted(found, key=lambda entry: (entry[0].layer, entry[0].datatype))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("outline", type=pathlib.Path)
    parser.add_argument("--outline-layer", default="235/0")
    parser.add_argument("--pin-datatype", type=int, default=251, help="the kit's datatype of pin shapes")
    arguments = parser.parse_args()
    for path in (arguments.gds, arguments.outline):
        if not path.is_file():
            sys.exit(f"check-gds-outline: FAIL, cannot read {path}")
    outline = read_outline(arguments.outline, "check-gds-outline")

    layout = db.Layout()
    try:
        layout.read(str(arguments.gds))
    except RuntimeError as error:
        sys.exit(f"check-gds-outline: FAIL, cannot read {arguments.gds}: {error}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"check-gds-outline: FAIL, {arguments.gds} has {len(layout.top_cells())} top cells, not one")

    number, datatype = (int(value) for value in arguments.outline_layer.split("/"))
    layers = reach_past_outline(layout, outline, skip={(number, datatype)})
    if not layers:
        sys.exit(f"check-gds-outline: FAIL, {arguments.gds} draws nothing but the outline")
    width, height, notch_left, notch_bottom = outline
    print(f"outline {width:.3f} x {height:.3f} um less the notch from ({notch_left:.3f}, {notch_bottom:.3f}); "
          f"{len(layers)} layers drawn")

    failures = 0
    for info, reach, count, extent in layers:
        if count == 0:
            print(f"pass  layer {info}: 0.000 um past the outline")
            continue
        pin = info.datatype == arguments.pin_datatype
        failures += 0 if pin else 1
        print(f"{'pin' if pin else 'FAIL':5} layer {info}: {reach:.3f} um past the outline, {count} shape{'s' if count != 1 else ''} "
              f"within x {extent.left * layout.dbu:.3f} to {extent.right * layout.dbu:.3f}, "
              f"y {extent.bottom * layout.dbu:.3f} to {extent.top * layout.dbu:.3f} um")
    if failures:
        print(f"check-gds-outline: FAIL, {failures} layers draw past the outline")
        sys.exit(1)
    print("check-gds-outline: pass, no shape past the outline but pin shapes")


if __name__ == "__main__":
    main()
