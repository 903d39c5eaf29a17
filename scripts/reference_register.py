#!/usr/bin/env python3
"""Chooses the register whose clock arrival is nearest the mean arrival at every corner.

Each hand-off session writes every clock sink's arrival at its corner. The register chosen
is the one whose largest distance from its corner's mean, over all corners, is smallest;
the port budgets of the integrator's SDC count from it.
"""

import argparse
import pathlib
import sys


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"reference_register: {path} line {number} is not 'pin time': {line!r}")
        try:
            arrivals[words[0]] = float(words[1])
        except ValueError:
            sys.exit(f"reference_register: {path} line {number} has no time: {line!r}")
    if not arrivals:
        sys.exit(f"reference_register: no arrivals in {path}")
    return arrivals


def read_mean(path):
    for line in path.read_text().splitlines():
        if line.startswith("mean_arrival_ps "):
            return float(line.split()[1])
    sys.exit(f"reference_register: no mean_arrival_ps in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "ARRIVALS", "LATENCY"),
                        help="a corner's name, its sinks' arrivals and its latency summary")
    parser.add_argument("--clock-pin", default="CLK", help="the registers' clock pin name")
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()

    corners = []
    for name, arrivals_path, latency_path in arguments.corner:
        for path in (pathlib.Path(arrivals_path), pathlib.Path(latency_path)):
            if not path.is_file():
                sys.exit(f"reference_register: cannot read {path}")
        arrivals = read_arrivals(pathlib.Path(arrivals_path))
        mean = sum(arrivals.values()) / len(arrivals)
        stated = read_mean(pathlib.Path(latency_path))
        # The session's mean is printed to 0.1 ps; a larger gap means another set of sinks.
        if abs(mean - stated) > 0.06:
            sys.exit(f"reference_register: the mean of {arrivals_path} is {mean:.2f} ps, "
                     f"its session gives {stated:.1f} ps")
        corners.append((name, arrivals, mean))

    registers = set.intersection(*(set(arrivals) for _, arrivals, _ in corners))
    registers = {pin for pin in registers if pin.rsplit("/", 1)[-1] == arguments.clock_pin}
    if not registers:
        sys.exit("reference_register: no register clock pin is a sink at every corner")
    ranked = sorted((max(abs(arrivals[pin] - mean) for _, arrivals, mean in corners), pin)
                    for pin in registers)
    worst, pin = ranked[0]

    lines = [f"reference_pin {pin}", f"largest_offset_ps {worst:.1f}"]
    offsets = []
    for name, arrivals, mean in corners:
        offset = arrivals[pin] - mean
        lines.append(f"offset_{name}_ps {offset:.1f}")
        offsets.append(f"{name.upper()} {offset:+.1f} ps")
    lines.append(f"note Port budgets count from {pin}, the register nearest the mean clock arrival at every corner:")
    lines.append(f"note its arrival less the mean is {', '.join(offsets)} on the final layout.")
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"reference_register: {pin}, at most {worst:.1f} ps from the mean at {len(corners)} corners")


if __name__ == "__main__":
    main()
