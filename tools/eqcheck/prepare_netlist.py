#!/usr/bin/env python3
"""Copy of a flat netlist for the equivalence check, without the given output ports and unconnected cells."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(\s*\)\s*;\s*$", re.M)


def fail(message):
    sys.exit(f"prepare_netlist: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Module header
    header = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not header:
        fail(f"no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if any(re.search(r"\b(input|output|inout)\b", port) for port in ports):
        fail("ports declared in the header are not handled")

    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        fail(f"module {args.top} has no end")
    body = text[body_start:body_end]

    for port in args.remove_port:
        if port not in ports:
            fail(f"{args.top} has no port {port}")
        ports.remove(port)

        # The port becomes a wire, so its drivers stay in place and read nothing.
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            fail(f"port {port} has {count} output declarations of its own, expected exactly one")

    # Cells with no connection at all are physical only (taps, fill, decap) and have no Liberty view.
    dropped = collections.Counter(cell for cell, _ in INSTANCE.findall(body))
    body = INSTANCE.sub("", body)

    new_header = text[header.start():header.start(1)] + ",\n    ".join(ports) + text[header.end(1):header.end()]
    with open(args.output, "w") as target:
        target.write(text[:header.start()] + new_header + body + text[body_end:])

    print(f"prepare_netlist: {args.netlist}: removed ports {' '.join(args.remove_port) or 'none'}; "
          f"dropped {sum(dropped.values())} unconnected instances"
          + "".join(f", {count} {cell}" for cell, count in sorted(dropped.items())))


if __name__ == "__main__":
    main()
