#!/usr/bin/env python3
"""Run every bench run of a design file and hold its latency figures to the targets."""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("bench", help="bench binary")
parser.add_argument("--work", required=True)
parser.add_argument("--report-max", type=int, required=True)
parser.add_argument("--feedthrough", type=int, required=True)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--design", default="design.json", help="design file whose bench runs these are")
arguments = parser.parse_args()

started = time.time()


def fail(reason):
    print(f"BENCH LATENCY FAIL: {reason}")
    sys.exit(1)


if not pathlib.Path(arguments.bench).is_file():
    fail(f"no bench {arguments.bench}")
work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
for old in work.glob("*.log"):
    old.unlink()

# the bench runner writes one log a run, named after its plusargs
runner = pathlib.Path(__file__).resolve().parent / "run_bench.py"
try:
    result = subprocess.run([sys.executable, str(runner), arguments.bench, str(work), arguments.design], capture_output=True,
                            text=True, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"the bench runs timed out after {arguments.timeout} s")
(work / "runs.txt").write_text(result.stdout + result.stderr)

runs = json.load(open(arguments.design))["bench"]["plusargs"]
report_figures = {}
problems = []
for plusargs in runs:
    name = re.sub(r"[^\w=]+", "_", plusargs.replace("+", " ").strip())
    log = work / f"{name}.log"
    if not log.is_file():
        problems.append(f"{plusargs} left no log")
        continue
    text = log.read_text(errors="replace")
    feedthrough = re.findall(r"^FIGURE feedthrough_latency_cycles (\S+)$", text, re.M)
    report = re.findall(r"^FIGURE report_latency_cycles (\S+)$", text, re.M)
    if len(feedthrough) != 1 or not re.fullmatch(r"\d+", feedthrough[0]):
        problems.append(f"{plusargs} prints the feedthrough latency as {feedthrough}")
    elif int(feedthrough[0]) != arguments.feedthrough:
        problems.append(f"{plusargs} feedthrough latency {feedthrough[0]} cycles")
    if len(report) > 1 or (report and not re.fullmatch(r"\d+", report[0])):
        problems.append(f"{plusargs} prints report latency as {report}")
    elif report:
        report_figures[plusargs] = int(report[0])
        if int(report[0]) > arguments.report_max:
            problems.append(f"{plusargs} report latency {report[0]} cycles")
if not report_figures:
    problems.append("no run prints a report latency")

passed = len(re.findall(r"^PASS ", result.stdout, re.M))
worst = max(report_figures.values(), default=None)
figure = (f"report latency worst {worst} cycles (limit {arguments.report_max}) over {len(report_figures)} runs, "
          f"feedthrough {arguments.feedthrough} cycles required in all {len(runs)} runs, "
          f"{passed} of {len(runs)} runs pass the bench ({time.time() - started:.0f} s)")
if problems:
    print("\n".join(problems))
    fail(figure)
print(f"BENCH LATENCY PASS: {figure}")
