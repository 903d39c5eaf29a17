#!/usr/bin/env python3
"""Standard-cell count and area of a layout by class, for the run records."""
import argparse
import collections
import glob
import os
import re
import sys

# Instance name prefixes that the flow's stages give their cells
PREFIXES = [
    ("hold", "hold buffers"),
    ("remap", "repair, rebuilt logic"),
    ("rebuffer", "repair, buffers"),
    ("load_slew", "repair, slew"),
    ("max_cap", "repair, slew"),
    ("clkbuf", "clock tree"),
    ("sram_clock", "clock tree"),
    ("scan_en", "scan enable tree"),
    ("scan_out", "port buffers and scan"),
    ("port_buffer", "port buffers and scan"),
]
LEFT_OUT = ("FILLER", "TAPCELL", "PHY_EDGE", "TAP_")


def cell_sizes(lef_dir):
    sizes = {}
    files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
    if not files:
        sys.exit(f"cell_classes: no cell LEF in {lef_dir}")
    for path in files:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = float(words[1]) * float(words[3])
    return sizes


def cell_class(name, master):
    if "." in name:
        return "registers and clock gates" if re.match(r"(SDF|DFF|ICG|DHL|DLL)", master) else "logic"
    for prefix, label in PREFIXES:
        if name.startswith(prefix):
            return label
    if name.startswith("_"):
        return "logic"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    sizes = cell_sizes(args.lef_dir)
    area = collections.Counter()
    count = collections.Counter()
    unknown = set()
    in_components = False
    for line in open(args.def_file):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components or not line.lstrip().startswith("-"):
            continue
        words = line.split()
        name, master = words[1], words[2]
        if master.startswith("fakeram"):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        if name.startswith(LEFT_OUT) or master.startswith(LEFT_OUT):
            continue
        label = cell_class(name, master)
        area[label] += sizes[master]
        count[label] += 1
    if unknown:
        sys.exit(f"cell_classes: masters without a size: {sorted(unknown)[:5]}")
    if not count:
        sys.exit(f"cell_classes: no standard cells in {args.def_file}")

    for label in sorted(area, key=lambda key: -area[key]):
        print(f"{label:28s} {count[label]:8,d} {area[label]:10.1f} um2")
    print(f"{'all, taps and fill left out':28s} {sum(count.values()):8,d} {sum(area.values()):10.1f} um2")


if __name__ == "__main__":
    main()
