#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one scan fault, for the scan shift check to catch.

link: the middle flop of one chain takes its scan input from its own QN, which cuts the chain.
swap: two flops in the middles of two chains change places, so both chains keep their length
      and only the flops' places differ from the chain list.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()(.*?)(\)\s*;)", re.MULTILINE | re.DOTALL)


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3:
            chains.setdefault(int(fields[0]), {})[int(fields[1])] = fields[2].replace("\\", "")
    return [[chain[position] for position in sorted(chain)] for _, chain in sorted(chains.items())]


def pin_net(body, pin):
    match = re.search(r"\.%s\s*\(\s*(.*?)\s*\)" % pin, body, re.DOTALL)
    if not match:
        sys.exit(f"scan_break: no pin {pin} in {body[:80]}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["link", "swap"])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    chains = read_chains(args.chains)
    if len(chains) < 2 or min(len(chain) for chain in chains) < 4:
        sys.exit("scan_break: needs two chains of four flops or more")

    bodies = {}
    for match in INSTANCE.finditer(text):
        bodies[match.group(2).strip().replace("\\", "")] = match

    # New scan input net by instance
    rewire = {}
    if args.fault == "link":
        chain = chains[len(chains) // 2]
        flop = chain[len(chain) // 2]
        rewire[flop] = pin_net(bodies[flop].group(4), "QN")
        print(f"scan_break: {flop} takes its scan input from its own QN")
    else:
        first, second = chains[1], chains[len(chains) - 2]
        a, b = len(first) // 2, len(second) // 3
        pairs = [(first[a], second[b]), (first[a + 1], second[b + 1])]
        for left, right in pairs:
            rewire[left] = pin_net(bodies[right].group(4), "SI")
            rewire[right] = pin_net(bodies[left].group(4), "SI")
        print(f"scan_break: {first[a]} and {second[b]} change places between their chains")

    def replace(match):
        name = match.group(2).strip().replace("\\", "")
        if name not in rewire:
            return match.group(0)
        body = re.sub(r"(\.SI\s*\()\s*.*?\s*(\))", lambda pin: pin.group(1) + rewire[name] + pin.group(2),
                      match.group(4), count=1, flags=re.DOTALL)
        return match.group(1) + match.group(2) + match.group(3) + body + match.group(5)

    missing = [name for name in rewire if name not in bodies]
    if missing:
        sys.exit(f"scan_break: {missing[0]} is not in the netlist")
    Path(args.out).write_text(INSTANCE.sub(replace, text))


if __name__ == "__main__":
    main()
