#!/usr/bin/env python3
"""Word-level reference of the RTL in design.json, written by gatesyn ref."""

import argparse
import collections
import json
import os
import shlex
import subprocess
import sys

# Findings that name the design's own names, not a hazard
NAME_FINDINGS = {"wire", "memory", "module", "file", "box"}


def fail(message):
    sys.exit(f"write_reference: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", default="gatesyn", help="command of the synthesis tool")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    findings_file = args.output + ".findings"
    for stale in (args.output, args.output + ".boxes", findings_file):
        if os.path.exists(stale):
            os.remove(stale)

    command = shlex.split(args.synth) + ["ref", "--top", design["top"]]
    for include in design.get("inc") or []:
        command += ["-I", include]
    for define in design.get("defines") or []:
        command += ["-D", define]
    for library in args.lib:
        command += ["--lib", library]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += ["-o", args.output, "--findings", findings_file] + design["files"]

    log_file = args.output + ".log"
    with open(log_file, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the reference run ended with exit {status}, see {log_file}")
    for needed in (args.output, args.output + ".boxes", findings_file):
        if not os.path.isfile(needed):
            fail(f"{needed} was not written, see {log_file}")

    # Findings by kind, where a stop means an incomplete reference
    kinds = collections.Counter()
    with open(findings_file) as findings:
        for line in findings:
            if line.strip():
                kinds[line.split()[0]] += 1
    if kinds["stop"]:
        fail(f"{findings_file} holds a stop")
    hazards = {kind: count for kind, count in kinds.items() if kind not in NAME_FINDINGS}
    print(f"write_reference: {args.output}: ports removed: {' '.join(args.remove_port) or 'none'}; "
          f"findings other than names: "
          + (", ".join(f"{count} {kind}" for kind, count in sorted(hazards.items())) or "none"))


if __name__ == "__main__":
    main()
