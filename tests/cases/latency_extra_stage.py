#!/usr/bin/env python3
"""Copy a netlist with one more register stage in front of one lane's key register."""

import argparse
import re
import sys

NET = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--lane", type=int, default=2)
    options = parser.parse_args()

    with open(options.source) as handle:
        text = handle.read()

    # Each key flop of the lane takes its data through a new flop and an inverter, so the
    # key keeps its value one cycle later and nothing else changes.
    key_flop = re.compile(r"(\\g_lane\[%d\]\.u_lane\.key_h4\[(\d+)\]\S*\s*\()(.*?)(\)\s*;)" % options.lane, re.S)
    wires = []
    cells = []

    def insert(match):
        head, bit, body, tail = match.groups()
        data = re.search(r"\.D\s*\(\s*" + NET + r"\s*\)", body)
        clock = re.search(r"\.CLK\s*\(\s*" + NET + r"\s*\)", body)
        if not data or not clock:
            sys.exit(f"no D or CLK connection on key flop bit {bit}")
        stage_out = f"latency_extra_q_{bit}"
        key_in = f"latency_extra_d_{bit}"
        wires.append(f" wire {stage_out};\n wire {key_in};\n")
        cells.append(f" DFFHQNx1_ASAP7_75t_L latency_extra_{bit} (.CLK({clock.group(1)}), "
                     f".D({data.group(1)}), .QN({stage_out}));\n"
                     f" INVx1_ASAP7_75t_L latency_extra_invert_{bit} (.A({stage_out}), .Y({key_in}));\n")
        body = body[:data.start(1)] + key_in + " " + body[data.end(1):]
        return head + body + tail

    text, count = key_flop.subn(insert, text)
    if count == 0:
        sys.exit(f"no key register of lane {options.lane} in {options.source}")

    first_wire = re.search(r"(?m)^\s*wire\b", text)
    ending = text.rindex("endmodule")
    if not first_wire or first_wire.start() > ending:
        sys.exit(f"no wire declaration in {options.source}")
    text = (text[:first_wire.start()] + "\n" + "".join(wires) + text[first_wire.start():ending]
            + "".join(cells) + text[ending:])

    with open(options.target, "w") as handle:
        handle.write(text)
    print(f"{options.target}: a register stage in front of {count} key flops of lane {options.lane}")


if __name__ == "__main__":
    main()
