#!/usr/bin/env python3
"""Read utilization, clock insertion delay and skew of the final layout at the slow corner."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--tool", required=True, help="command that runs an OpenROAD script")
parser.add_argument("--layout", required=True, help="final DEF")
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--lef", required=True, help="technology, cell and macro LEF, separated by spaces")
parser.add_argument("--liberty", required=True, help="slow-corner libraries, separated by spaces")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--log", required=True)
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

started = time.time()


def fail(reason):
    print(f"LAYOUT FIGURES FAIL: {reason}")
    sys.exit(1)


for name in [arguments.layout, arguments.spef, arguments.sdc, *arguments.lef.split(), *arguments.liberty.split()]:
    if not pathlib.Path(name).is_file():
        fail(f"no file {name}")

script = pathlib.Path(__file__).resolve().parent / "layout_figures.tcl"
environment = dict(os.environ, RXE_THREADS=str(arguments.threads), RXE_LEF=arguments.lef,
                   RXE_LIBERTY=arguments.liberty, RXE_LAYOUT=arguments.layout, RXE_SDC=arguments.sdc,
                   RXE_SPEF=arguments.spef)
log = pathlib.Path(arguments.log)
log.parent.mkdir(parents=True, exist_ok=True)
command = [*shlex.split(arguments.tool), str(script)]
try:
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"timed out after {arguments.timeout} s, see {log}")
except OSError as error:
    fail(f"cannot run {command[0]}: {error}")
text = log.read_text(errors="replace")
if result.returncode != 0:
    fail(f"{command[0]} exited with {result.returncode}, see {log}")

figures = {name: value.split() for name, value in re.findall(r"^FIGURE (\w+) (.+)$", text, re.M)}
skews = {(clock, kind): float(value) for clock, value, kind in
         re.findall(r"^Clock (\w+)\n(?:.*\n)*?\s*(-?[\d.]+) (setup|hold) skew$", text, re.M)}
needed = ["core_area_um2", "utilization_pct", "cell_utilization_pct",
          "clk_flop_pins", "clk_flop_insertion_ps", "hclk_flop_pins", "hclk_flop_insertion_ps"]
missing = [name for name in needed if name not in figures]
missing += [f"{kind} skew of {clock}" for clock in ("clk", "hclk") for kind in ("setup", "hold")
            if (clock, kind) not in skews]
if missing:
    fail(f"no figure for {', '.join(missing)}, see {log}")
if int(figures["clk_flop_pins"][0]) == 0 or int(figures["hclk_flop_pins"][0]) == 0:
    fail(f"a clock reaches no flop, see {log}")

parts = [f"utilization {float(figures['utilization_pct'][0]):.1f}% "
         f"(cells {float(figures['cell_utilization_pct'][0]):.1f}% of the area outside macros)"]
for clock in ("clk", "hclk"):
    low, mean, high = figures[f"{clock}_flop_insertion_ps"]
    part = (f"{clock} insertion {float(low):.0f}/{float(mean):.0f}/{float(high):.0f} ps min/mean/max at "
            f"{figures[f'{clock}_flop_pins'][0]} flops")
    if f"{clock}_macro_insertion_ps" in figures:
        low, mean, high = figures[f"{clock}_macro_insertion_ps"]
        part += f" and {float(low):.0f}/{float(mean):.0f}/{float(high):.0f} ps at {figures[f'{clock}_macro_pins'][0]} macros"
    part += f", skew {skews[(clock, 'setup')]:.0f} ps setup {skews[(clock, 'hold')]:.0f} ps hold"
    parts.append(part)
print(f"LAYOUT FIGURES PASS: {'; '.join(parts)}, slow corner ({time.time() - started:.0f} s)")
