#!/usr/bin/env python3
"""Copy a routed DEF with one signal wire added inside the notch (the floorplan check must fail)."""

import sys

NOTCH_WIRE = "      NEW M5 ( 220000 300000 ) ( 220000 310000 )\n"


def main(source, target):
    in_nets = False
    added = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(line)
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets and not added and "+ ROUTED" in line:
                writer.write(NOTCH_WIRE)
                added = True
    if not added:
        sys.exit(f"notch_wire: no routed net in {source}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: notch_wire.py ROUTED.def OUT.def")
    main(sys.argv[1], sys.argv[2])
