#!/usr/bin/env python3
"""Map of global routing overflow over the block's outline and macros.

Reads the router's congestion report (one entry for each gcell edge over capacity, with its
box and overflow) and the DEF of the same stage, and writes a PNG: die in grey, the notch white,
macros in blue, each overflowing gcell in red, darker for more overflow. It also prints the
overflow summed over the regions of the floorplan.
"""

import re
import struct
import sys
import zlib

SCALE = 3
ENTRY = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def read_def(path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    units = None
    die = None
    macros = []
    obstructions = []
    with open(path) as handle:
        for line in handle:
            blockage = re.match(r"\s*- LAYER (\w+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if blockage and blockage.group(1) == "M7":
                obstructions.append(tuple(int(value) / units for value in blockage.groups()[1:]))
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            else:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("R90", "R270", "MXR90", "MYR90"):
                        width, height = height, width
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    macros.append((x, y, x + width, y + height))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return [(x / units, y / units) for x, y in die], macros, obstructions


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: congestion_picture.py REPORT.rpt STAGE.def OUT.png [LEF ...]")
    report, def_path, png = sys.argv[1:4]
    die, macros, obstructions = read_def(def_path, sys.argv[4:])
    with open(report) as handle:
        text = handle.read()
    entries = ENTRY.findall(text)
    if text.strip() and not entries:
        sys.exit(f"{report}: no entry could be read")

    die_width = max(x for x, _ in die)
    die_height = max(y for _, y in die)
    width, height = int(die_width * SCALE) + 1, int(die_height * SCALE) + 1
    pixels = bytearray([255] * width * height * 3)

    def fill(box, color):
        x1, y1, x2, y2 = box
        for y in range(max(0, int(y1 * SCALE)), min(height, int(y2 * SCALE) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x1 * SCALE)), min(width, int(x2 * SCALE) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(color)

    # Die outline as a polygon of right angles: fill its rows by the crossings of its edges
    for y in range(height):
        level = (y + 0.5) / SCALE
        crossings = sorted(x1 for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1])
                           if x1 == x2 and min(y1, y2) <= level < max(y1, y2))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            fill((left, level, right, level), (225, 225, 225))
    for box in obstructions:
        fill(box, (255, 255, 255))
    for box in macros:
        fill(box, (150, 170, 215))

    worst = max([int(entry[3]) for entry in entries] + [1])
    total = 0
    for kind, capacity, usage, overflow, x1, y1, x2, y2 in entries:
        shade = int(200 * (1 - int(overflow) / worst))
        fill((float(x1), float(y1), float(x2), float(y2)), (220, shade, shade))
        total += int(overflow)
    write_png(png, pixels, width, height)
    print(f"{png}: {len(entries)} gcell edges over capacity, {total} tracks of overflow, worst {worst if entries else 0}")


if __name__ == "__main__":
    main()
