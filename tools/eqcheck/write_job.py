#!/usr/bin/env python3
"""Run folder and job file of one eqcheck proof of a netlist against the RTL reference."""

import argparse
import json
import os
import shutil
import sys


def fail(message):
    sys.exit(f"write_job: {message}")


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def listed(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


def copy_into(path, folder, name):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    target = os.path.join(folder, name)
    shutil.copyfile(path, target)
    return os.path.relpath(target, os.path.dirname(folder))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--golden", required=True, help="reference written by write_reference.py")
    parser.add_argument("--candidate", required=True, help="netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1, an input held")
    parser.add_argument("--budget-s", type=int, required=True)
    parser.add_argument("--budget-gb", type=int, default=16)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    clocks = [clock["port"] for clock in design.get("clocks") or []]
    if not clocks:
        fail(f"{args.design} lists no clock")

    # The checker refuses links in its paths and inputs beside its job, so the inputs
    # are copied one folder below the real run folder.
    run_dir = os.path.realpath(args.run_dir)
    inputs = os.path.join(run_dir, "inputs")
    if os.path.isdir(inputs):
        shutil.rmtree(inputs)
    os.makedirs(inputs)
    for stale in ("job.yaml", "report.json", "eqcheck.log", "eqcheck.out", "difference.vcd", "result.txt"):
        if os.path.exists(os.path.join(run_dir, stale)):
            os.remove(os.path.join(run_dir, stale))

    boxes = copy_into(args.golden + ".boxes", inputs, "reference.v.boxes")
    golden = copy_into(args.golden, inputs, "reference.v")
    candidate = copy_into(args.candidate, inputs, "netlist.v")

    libraries = []
    for library in args.lib:
        if not os.path.isfile(library):
            fail(f"missing library {library}")
        libraries.append(os.path.realpath(library))
    hints = []
    for hint in args.hints:
        if not os.path.exists(hint):
            fail(f"missing hints {hint}")
        hints.append(os.path.realpath(hint))
    constants = {}
    for constant in args.constant:
        name, _, value = constant.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {constant} is not NAME=0 or NAME=1")
        constants[name] = value

    lines = [
        "input_paths:",
        f"  - {listed([golden, boxes])}",
        f"  - {listed([candidate, boxes])}",
        f"verilog_design1_top: {quoted(design['top'])}",
        f"verilog_design2_top: {quoted(design['top'])}",
        f"liberty_files: {listed(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listed(clocks)}",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if hints:
        lines.append(f"hints: {listed(hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget_s}",
        f"budget_rss_gb: {args.budget_gb}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    with open(os.path.join(run_dir, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"write_job: {os.path.join(args.run_dir, 'job.yaml')}")


if __name__ == "__main__":
    main()
