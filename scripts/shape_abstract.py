#!/usr/bin/env python3
"""Gives the block's LEF abstract its L-shaped outline, with the notch left outside it."""

import argparse
import pathlib
import re
import sys

from block_outline import read_outline

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", type=pathlib.Path)
    parser.add_argument("outline", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--supply-layer", default="M7")
    parser.add_argument("--obstruction-layers", default="M1 M2 M3 M4 M5 M6 M7")
    parser.add_argument("--clock-pin", default="clk", help="the pin that is given USE CLOCK")
    arguments = parser.parse_args()
    for path in (arguments.abstract, arguments.outline):
        if not path.is_file():
            sys.exit(f"shape_abstract: cannot read {path}")

    width, height, notch_left, notch_bottom = read_outline(arguments.outline, "shape_abstract")

    def in_notch(left, bottom, right, top):
        return right > notch_left and top > notch_bottom

    lines = arguments.abstract.read_text().splitlines()
    out = []
    pin = None
    use = None
    layer = None
    in_obstruction = False
    dropped = []
    clock_marked = False
    for line in lines:
        words = line.split()
        if line.startswith("MACRO "):
            out.append(f"# The north-east notch, x {number(notch_left)} to {number(width)} and "
                       f"y {number(notch_bottom)} to {number(height)} um, lies outside the block.")
            out.append("# The obstructions follow the L-shaped outline and leave the notch free.")
        if words[:1] == ["PIN"]:
            pin, use, layer = words[1], None, None
        elif words[:1] == ["USE"] and pin:
            use = words[1]
            if pin == arguments.clock_pin:
                line = line[:len(line) - len(line.lstrip())] + "USE CLOCK ;"
                clock_marked = True
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif words[:1] == ["OBS"]:
            in_obstruction = True
            out.append(line)
            for name in arguments.obstruction_layers.split():
                out.append(f"    LAYER {name} ;")
                out.append("     POLYGON 0 0 {w} 0 {w} {nb} {nl} {nb} {nl} {h} 0 {h} ;".format(
                    w=number(width), h=number(height), nb=number(notch_bottom), nl=number(notch_left)))
            continue
        if in_obstruction:
            if words == ["END"]:
                in_obstruction = False
                out.append(line)
            continue
        if pin and words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if pin and match:
            left, bottom, right, top = (float(value) for value in match.group(2, 3, 4, 5))
            if use in ("POWER", "GROUND"):
                # Straps run a few nm past the die edge, and the rails stay inside the block.
                if layer != arguments.supply_layer:
                    continue
                left, right = max(left, 0.0), min(right, width)
                bottom, top = max(bottom, 0.0), min(top, height)
                line = f"{match.group(1)}RECT  {number(left)} {number(bottom)} {number(right)} {number(top)} ;"
            if in_notch(left, bottom, right, top):
                dropped.append(pin)
                continue
        out.append(line)

    # Supply ports keep only their strap layer, so empty LAYER lines go
    cleaned = []
    for index, line in enumerate(out):
        following = out[index + 1].split()[:1] if index + 1 < len(out) else []
        if line.split()[:1] == ["LAYER"] and following in (["LAYER"], ["END"]):
            continue
        cleaned.append(line)

    if not clock_marked:
        sys.exit(f"shape_abstract: no USE line of the clock pin {arguments.clock_pin} in {arguments.abstract}")
    if dropped:
        sys.exit(f"shape_abstract: {len(dropped)} pin shapes lie in the notch, such as on {dropped[0]}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(cleaned) + "\n")


if __name__ == "__main__":
    main()
