"""The block's outline, as the floorplan stage writes it to outline.tcl."""

import re
import sys

OUTLINE_VALUE = re.compile(r"^set\s+(\w+)\s+(\S+)\s*$")


def read_outline(path, caller):
    """Die width and height, and the notch's left edge and bottom edge, in um."""
    values = {}
    for line in path.read_text().splitlines():
        match = OUTLINE_VALUE.match(line)
        if match:
            values[match.group(1)] = match.group(2)
    try:
        return (float(values["die_width"]), float(values["die_height"]),
                float(values["notch_left"]), float(values["spine_top"]))
    except KeyError as missing:
        sys.exit(f"{caller}: {path} gives no {missing}")


def outline_area(path, caller):
    """The area of the L-shaped outline: the die less the north-east notch."""
    width, height, notch_left, notch_bottom = read_outline(path, caller)
    return width * height - (width - notch_left) * (height - notch_bottom)
