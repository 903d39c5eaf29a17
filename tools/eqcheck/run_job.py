#!/usr/bin/env python3
"""Runs one eqcheck job in its folder and judges the outcome against what is expected."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

EXPECTED = {"equivalent": (0, "EQUIVALENT"), "different": (1, "NOT-EQUIVALENT")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir")
    parser.add_argument("--expect", choices=sorted(EXPECTED), default="equivalent")
    parser.add_argument("--eqcheck", default="eqcheck", help="command of the checker")
    parser.add_argument("--name", default=None)
    args = parser.parse_args()

    run_dir = os.path.realpath(args.run_dir)
    name = args.name or os.path.basename(run_dir)
    with open(os.path.join(run_dir, "job.yaml")) as job:
        budget = re.search(r"^budget_wall_s:\s*(\d+)", job.read(), re.M)
    if not budget:
        sys.exit(f"run_job: {args.run_dir}/job.yaml sets no budget_wall_s")
    budget = int(budget.group(1))

    # The checker's own budget ends the search, and the outer limit only catches a hang.
    command = ["timeout", "--kill-after=60", str(budget + 300)] + shlex.split(args.eqcheck) + ["--config", "job.yaml"]
    start = time.monotonic()
    with open(os.path.join(run_dir, "eqcheck.out"), "w") as out:
        status = subprocess.run(command, cwd=run_dir, stdout=out, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start

    verdict_line = ""
    with open(os.path.join(run_dir, "eqcheck.out")) as out:
        for line in out:
            if "Verdict:" in line:
                verdict_line = line.split("Verdict:", 1)[1].strip()
    verdict = "no report"
    where = ""
    report_file = os.path.join(run_dir, "report.json")
    if os.path.isfile(report_file):
        with open(report_file) as source:
            report = json.load(source)
        verdict = report.get("verdict", "no verdict")
        if report.get("exit_code") != status:
            verdict += f" (report says exit {report.get('exit_code')})"
        where = report.get("why") or ""

    expected_status, expected_verdict = EXPECTED[args.expect]
    passed = status == expected_status and verdict == expected_verdict
    if status in (124, 137):
        verdict = f"no answer within the outer limit of {budget + 300} s"

    summary = f"{name}: {verdict}, exit {status}, {seconds:.0f} s wall"
    with open(os.path.join(run_dir, "result.txt"), "w") as result:
        result.write(summary + "\n")
        result.write(f"verdict line: {verdict_line}\n")
        if where:
            result.write(f"why: {where}\n")
    print(summary)
    print(f"  {verdict_line[:400]}")
    if where:
        print(f"  {where[:400]}")
    if not passed:
        print(f"{name}: FAILED, expected {expected_verdict} with exit {expected_status}; "
              f"see {os.path.join(args.run_dir, 'eqcheck.out')}")
        sys.exit(1)


if __name__ == "__main__":
    main()
