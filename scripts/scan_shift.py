#!/usr/bin/env python3
"""Trace every scan chain of the layout netlist against the chain list, then shift a pattern through it."""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
CHAIN_HEAD = re.compile(r"^chain (\d+) (\w+) (scan_in\[\d+\]) (scan_out\[\d+\]) (\d+)$")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--liberty", required=True, help="cell libraries, separated by spaces")
parser.add_argument("--models", default="", help="verilog models of macros and clock gates, separated by spaces")
parser.add_argument("--simulator", required=True, help="command that builds a verilator binary")
parser.add_argument("--liberty-reader", default="yosys", help="command that turns liberty into verilog models")
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--top", default="rxe_top", help="module of the netlist under test")
arguments = parser.parse_args()

work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
started = time.time()


def fail(reason):
    print(f"SCAN SHIFT FAIL: {reason}")
    sys.exit(1)


def name_of(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def run(command, log, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# chain list
chain_path = pathlib.Path(arguments.chains)
if not chain_path.is_file():
    fail(f"no chain list {chain_path}")
chains = []
for number, line in enumerate(chain_path.read_text().splitlines(), 1):
    if not line.strip():
        continue
    head = CHAIN_HEAD.match(line)
    if head:
        index, domain, scan_in, scan_out, length = head.groups()
        chains.append({"index": int(index), "domain": domain, "in": scan_in, "out": scan_out,
                       "length": int(length), "flops": []})
    elif line.startswith("  ") and len(line.split()) == 1 and chains:
        chains[-1]["flops"].append(line.strip())
    else:
        fail(f"{chain_path}:{number}: unparsed line '{line.strip()}'")
if [chain["index"] for chain in chains] != list(range(16)):
    fail(f"{chain_path} lists chains {[chain['index'] for chain in chains]}, not 0 to 15")
for chain in chains:
    if len(chain["flops"]) != chain["length"]:
        fail(f"chain {chain['index']} gives length {chain['length']} and lists {len(chain['flops'])} flops")
    if chain["in"] != f"scan_in[{chain['index']}]" or chain["out"] != f"scan_out[{chain['index']}]":
        fail(f"chain {chain['index']} runs from {chain['in']} to {chain['out']}")
domains = sorted({chain["domain"] for chain in chains})
if domains != ["clk", "hclk"]:
    fail(f"chains are on {domains}, not on clk and hclk")

# cell models from liberty
libraries = arguments.liberty.split()
for library in libraries:
    if not pathlib.Path(library).is_file():
        fail(f"no library {library}")
cell_models = work / "cells.v"
reads = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
run([*shlex.split(arguments.liberty_reader), "-q", "-p", f"{reads}; write_verilog -noattr {cell_models}"],
    work / "cells.log", 600)
directions = {}
module = None
for line in cell_models.read_text().splitlines():
    found = re.match(r"^module (\S+)\(", line)
    if found:
        module = found.group(1)
        directions[module] = {}
        continue
    found = re.match(r"^\s*(input|output)\s+(?:\[[^]]*\]\s*)?(\w+);", line)
    if found and module:
        directions[module][found.group(2)] = found.group(1)
for model in arguments.models.split():
    if not pathlib.Path(model).is_file():
        fail(f"no model {model}")
    text = pathlib.Path(model).read_text()
    for found in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);", text, re.S):
        ports = found.group(2)
        directions[found.group(1)] = {port: kind for kind, port in
                                      re.findall(r"\b(input|output)\b[^,]*?(\w+)\s*(?=,|$)", ports)}
for gate in re.findall(r"SCAN_CLOCK_GATE\((\w+)\)", " ".join(pathlib.Path(model).read_text()
                                                           for model in arguments.models.split())):
    directions[gate] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}

# netlist without the physical cells, and its connections
netlist_path = pathlib.Path(arguments.netlist)
if not netlist_path.is_file():
    fail(f"no netlist {netlist_path}")
kept = []
removed = 0
for line in netlist_path.read_text().splitlines():
    if PHYSICAL.match(line):
        removed += 1
    else:
        kept.append(line)
netlist_text = "\n".join(kept) + "\n"
simulated_netlist = work / "netlist.v"
simulated_netlist.write_text(netlist_text)

body = re.sub(r"//[^\n]*", "", netlist_text)
module_start = body.find(f"module {arguments.top}")
if module_start < 0:
    fail(f"{netlist_path} has no module {arguments.top}")
instances = {}
drivers = {}
inputs = set()
for statement in body[module_start:].split(";")[1:]:
    statement = statement.strip()
    if not statement or statement.startswith(("wire", "endmodule")):
        continue
    if statement.startswith(("input", "output")):
        kind, *names = statement.replace(",", " ").split()
        if kind == "output":
            continue
        width = None
        if names and names[0].startswith("["):
            width = names.pop(0)
        for name in names:
            if width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(name)
        continue
    if statement.startswith("assign"):
        target, source = statement[len("assign"):].split("=")
        drivers[name_of(target)] = ("assign", name_of(source))
        continue
    found = STATEMENT.match(statement)
    if not found:
        fail(f"unparsed netlist statement '{statement[:80]}'")
    master, instance, connections = found.groups()
    pins = {pin: name_of(net) for pin, net in PIN.findall(connections)}
    instance = name_of(instance)
    instances[instance] = (master, pins)
    if master not in directions:
        fail(f"no model for cell {master} of {instance}")
    for pin, net in pins.items():
        if directions[master].get(pin) == "output" and not net.startswith("{"):
            drivers[net] = (instance, pin)
print(f"netlist: {len(instances)} cells, {removed} physical cells left out")


def trace(net, allow_gates=False):
    """Follow a net back through buffers and inverters to an input port or a cell output."""
    inversions = 0
    for _ in range(256):
        if net in inputs:
            return ("port", net, inversions)
        driver = drivers.get(net)
        if driver is None:
            return ("none", net, inversions)
        instance, pin = driver
        if instance == "assign":
            net = pin
            continue
        master = instances[instance][0]
        if PASS_THROUGH.match(master):
            inversions += master.startswith(("INV", "CKINV"))
            net = instances[instance][1]["A"]
        elif allow_gates and master.startswith("ICG"):
            net = instances[instance][1]["CLK"]
        else:
            return ("cell", instance, inversions, master, pin)
    return ("loop", net, inversions)


# chains traced in the netlist
problems = []
for chain in chains:
    inversions = 0
    previous = ("port", chain["in"])
    for flop in chain["flops"]:
        if flop not in instances:
            problems.append(f"chain {chain['index']}: no cell {flop}")
            break
        master, pins = instances[flop]
        if not master.startswith("SDFH"):
            problems.append(f"chain {chain['index']}: {flop} is a {master}")
            break
        source = trace(pins.get("SI", ""))
        if source[:2] != previous:
            problems.append(f"chain {chain['index']}: scan input of {flop} comes from {source[1]}, not {previous[1]}")
            break
        inversions += source[2] + 1
        clock = trace(pins.get("CLK", ""), allow_gates=True)
        if clock[:2] != ("port", chain["domain"]):
            problems.append(f"chain {chain['index']}: {flop} is clocked from {clock[1]}, not {chain['domain']}")
            break
        enable = trace(pins.get("SE", ""))
        if enable[:2] != ("port", "scan_en") or enable[2] % 2:
            problems.append(f"chain {chain['index']}: scan enable of {flop} comes from {enable[1]}")
            break
        previous = ("cell", flop)
    else:
        source = trace(chain["out"])
        if source[:2] != previous:
            problems.append(f"chain {chain['index']}: {chain['out']} comes from {source[1]}, not {previous[1]}")
        else:
            inversions += source[2]
    chain["inversions"] = inversions
if problems:
    print("\n".join(problems[:20]))
    fail(f"{len(problems)} chains differ from {chain_path} in the netlist")
print(f"traced: {len(chains)} chains match the chain list")

# shift simulation
lengths_file = work / "chains.txt"
lengths_file.write_text("".join(f"{chain['length']} {chain['inversions']}\n" for chain in chains))
bench = pathlib.Path(__file__).resolve().parent.parent / "tb" / "scan_shift_tb.sv"
binary = (work / "scan_shift_tb").resolve()
binary.unlink(missing_ok=True)
build_started = time.time()
run([*shlex.split(arguments.simulator), "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
     f"+define+RXE_DUT={arguments.top}",
     "--Mdir", str(work / "objects"), "--build-jobs", str(arguments.jobs), "-o", str(binary),
     str(bench), *arguments.models.split(), str(cell_models), str(simulated_netlist)],
    work / "build.log", arguments.timeout)
build_seconds = time.time() - build_started
simulation_log = work / "simulation.log"
run([str(binary), f"+chains={lengths_file}", "+verilator+rand+reset+2", "+verilator+seed+1"],
    simulation_log, arguments.timeout)
output = simulation_log.read_text(errors="replace")
results = re.findall(r"^chain (\d+) length (\d+) inversions (\d+): (pass|fail)", output, re.M)
print("\n".join(line for line in output.splitlines() if line.startswith("chain ")))
if len(results) != len(chains):
    fail(f"the simulation reported {len(results)} of {len(chains)} chains, see {simulation_log}")
passed = sum(result[3] == "pass" for result in results)
if "SCAN PASS" not in output or passed != len(chains):
    fail(f"{passed} of {len(chains)} chains shift, see {simulation_log}")
lengths = {domain: sorted({chain["length"] for chain in chains if chain["domain"] == domain}) for domain in domains}
figure = ", ".join(f"{domain} {len([c for c in chains if c['domain'] == domain])} chains of "
                   f"{'-'.join(str(value) for value in (min(lengths[domain]), max(lengths[domain])))}"
                   for domain in domains)
print(f"SCAN SHIFT PASS: {passed} of {len(chains)} chains shift ({figure} flops), "
      f"build {build_seconds:.0f} s, total {time.time() - started:.0f} s")
