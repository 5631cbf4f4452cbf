#!/usr/bin/env python3
"""Run the four-state reset bench and judge its control outputs after and during reset."""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command that compiles and runs a four-state simulation")
parser.add_argument("--files", required=True, help="sources, separated by spaces")
parser.add_argument("--top", default="xprop_tb")
parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the sources")
parser.add_argument("--work", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()

started = time.time()


def fail(reason):
    print(f"XPROP FAIL: {reason}")
    sys.exit(1)


work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
files = arguments.files.split()
for name in files:
    if not pathlib.Path(name).is_file():
        fail(f"no source {name}")
file_list = work / "files.f"
file_list.write_text("".join(f"+define+{define}\n" for define in arguments.define)
                     + "".join(f"{name}\n" for name in files))

log = work / "simulation.log"
command = [*shlex.split(arguments.simulator), "-f", str(file_list), "--top", arguments.top, "--seed", str(arguments.seed)]
try:
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"the simulation timed out after {arguments.timeout} s, see {log}")
except OSError as error:
    fail(f"cannot run {command[0]}: {error}")

text = log.read_text(errors="replace")
for line in text.splitlines():
    if line.startswith("ERROR"):
        print(line)
summary = re.search(r"^checked (\d+) clk and (\d+) hclk edges: (\d+) unknown control outputs, (\d+) wrong levels in reset$",
                    text, re.M)
if not summary:
    fail(f"the simulation printed no summary (exit {result.returncode}), see {log}")
clk_edges, hclk_edges, unknowns, levels = (int(value) for value in summary.groups())
figure = (f"{unknowns} unknown control outputs after reset, {levels} wrong levels in reset, "
          f"over {clk_edges} clk and {hclk_edges} hclk edges ({time.time() - started:.0f} s)")
if result.returncode != 0 or "XPROP PASS" not in text or unknowns or levels or clk_edges == 0 or hclk_edges == 0:
    fail(f"{figure}, exit {result.returncode}, see {log}")
print(f"XPROP PASS: {figure}")
