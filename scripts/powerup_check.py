#!/usr/bin/env python3
"""Run the power-up bench on the rtl or on a flat netlist, and judge it by its last line."""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")

# register, the level that the start state gives it, and whether it is a bus
START_STATE = [
    ("core_reset_sync.reset", 0, False),
    ("core_reset_sync.hold_count", 0, True),
    ("core_reset_sync.u_sync.first_stage", 1, False),
    ("core_reset_sync.u_sync.second_stage", 1, False),
    ("report.fifo.out_valid", 1, False),
    ("ingress.ready", 1, False),
]

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command that compiles and runs a four-state simulation")
parser.add_argument("--files", required=True, help="sources and models, separated by spaces")
parser.add_argument("--top", default="powerup_tb")
parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the sources")
parser.add_argument("--netlist", help="flat gate netlist under test, in place of the rtl")
parser.add_argument("--liberty", default="", help="cell libraries of the netlist, separated by spaces")
parser.add_argument("--liberty-reader", default="yosys", help="command that turns liberty into verilog models")
parser.add_argument("--work", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()

started = time.time()


def fail(reason):
    print(f"POWERUP FAIL: {reason}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as output:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")


work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
files = arguments.files.split()
for name in files:
    if not pathlib.Path(name).is_file():
        fail(f"no source {name}")
defines = list(arguments.define)
options = []

if arguments.netlist:
    # cell models from liberty, as the scan shift simulation takes them
    libraries = arguments.liberty.split()
    if not libraries:
        fail("a netlist needs its cell libraries")
    for library in libraries:
        if not pathlib.Path(library).is_file():
            fail(f"no library {library}")
    cell_models = work / "cells.v"
    reads = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    code = run([*shlex.split(arguments.liberty_reader), "-q", "-p", f"{reads}; write_verilog -noattr {cell_models}"],
               work / "cells.log", 600)
    if code != 0:
        fail(f"the liberty reader exited with {code}, see {work / 'cells.log'}")
    models = {}
    for found in re.finditer(r"^module (\S+)\((.*?)^endmodule", cell_models.read_text(), re.M | re.S):
        models[found.group(1)] = found.group(2)

    netlist_path = pathlib.Path(arguments.netlist)
    if not netlist_path.is_file():
        fail(f"no netlist {netlist_path}")
    kept = [line for line in netlist_path.read_text().splitlines() if not PHYSICAL.match(line)]
    netlist_text = "\n".join(kept) + "\n"
    simulated_netlist = work / "netlist.v"
    simulated_netlist.write_text(netlist_text)

    # the start state's registers by their kept names, such as \core_reset_sync.reset$_SDFF_PP1_
    names = "|".join(re.escape(name) for name, _, _ in START_STATE)
    cells = re.findall(rf"^\s*(\w+)\s+(\\((?:\w+\.)*?)({names})(\[\d+\])?(?:\$\S*)?)\s*\(", netlist_text, re.M)
    prefixes = sorted({prefix for _, _, prefix, _, _ in cells})
    if len(prefixes) != 1:
        fail(f"the start state's registers sit under {prefixes or 'no scope'} in {netlist_path}, not under one")
    found_bits = {}
    for master, instance, _, register, bit in cells:
        key = (register, bit)
        if key in found_bits:
            fail(f"{register}{bit} is held by two cells, {found_bits[key][1]} and {instance}")
        found_bits[key] = (master, instance)

    sets, releases, checks = [], [], []
    for register, level, bus in START_STATE:
        bits = sorted((int(bit.strip("[]")) if bit else None, bit) for name, bit in found_bits if name == register)
        if not bits:
            fail(f"no cell holds {register} in {netlist_path}")
        if bus != all(index is not None for index, _ in bits) or (bus and [i for i, _ in bits] != list(range(len(bits)))):
            fail(f"the cells of {register} in {netlist_path} have bits {[bit for _, bit in bits]}")
        for _, bit in bits:
            master, instance = found_bits[(register, bit)]
            model = models.get(master)
            if model is None:
                fail(f"no model for cell {master} of {instance}")
            # the output pin follows a register of the model, inverted on a QN pin
            outputs = re.findall(r"^\s*output\s+(\w+);", model, re.M)
            state = None
            for pin in outputs:
                driver = re.search(rf"^\s*assign {pin} = (\w+);", model, re.M)
                if driver and re.search(rf"^\s*reg {driver.group(1)};", model, re.M) \
                        and re.search(rf"^\s*{driver.group(1)} <= ", model, re.M):
                    state = (pin, driver.group(1))
                    break
            if state is None or state[0] not in ("Q", "QN"):
                fail(f"cell {master} of {instance} has no output pin that a register of its model drives")
            pin, variable = state
            pin_level = level ^ (pin == "QN")
            path = f"dut.{instance} "
            sets.append(f"    force {path}.{variable} = 1'b{pin_level};")
            releases.append(f"    release {path}.{variable};")
            checks.append(f"    state_bit(\"{register}{bit}\", {path}.{pin}, 1'b{pin_level});")
    state_file = work / "powerup_state.svh"
    state_file.write_text("task automatic set_start_state();\n" + "\n".join(sets) + "\n    #(SAMPLE_LEAD / 2);\n"
                          + "\n".join(releases) + "\nendtask\n\ntask automatic check_start_state();\n"
                          + "\n".join(checks) + "\nendtask\n")
    print(f"start state: {len(sets)} registers under '{prefixes[0]}' in {netlist_path}")
    defines.append("RXE_NETLIST")
    options.append(f"+incdir+{work.resolve()}")
    files += [str(cell_models), str(simulated_netlist)]

file_list = work / "files.f"
file_list.write_text("".join(f"+define+{define}\n" for define in defines) + "".join(f"{option}\n" for option in options)
                     + "".join(f"{name}\n" for name in files))

log = work / "simulation.log"
command = [*shlex.split(arguments.simulator), "-f", str(file_list), "--top", arguments.top, "--seed", str(arguments.seed)]
code = run(command, log, arguments.timeout)

# the simulator's own report lines begin with a dash
lines = [line.strip() for line in log.read_text(errors="replace").splitlines()
         if line.strip() and not line.startswith("- ")]
for line in lines:
    if line.startswith(("edge ", "start state:", "checked ")):
        print(line)
last = lines[-1] if lines else "no output"
if code != 0 or last != "BENCH PASS":
    fail(f"exit {code}, last line '{last}', see {log} ({time.time() - started:.0f} s)")
print(f"POWERUP PASS: {last} ({time.time() - started:.0f} s)")
