#!/usr/bin/env python3
"""Draw mutants of the RTL with Yosys, build them into one netlist and count those that the testbench runs catch."""

import argparse
import concurrent.futures
import csv
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time

ALL_COUNT, ALL_BAR = 30, 26
CONTROL_COUNT, CONTROL_BAR = 20, 14
CONTROL_POOL = 300
SELECT_PORTS = {"$mux": {"S"}, "$pmux": {"S"}}
FLOP_CONTROL_PORTS = {"EN", "SRST", "ARST", "CLR", "SET", "ALOAD"}
CLOCK_PORTS = {"CLK", "GCLK", "clk"}
MUTATION = re.compile(r"^mutate( -[a-z]+ [^\s#\"']+)+$")

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command that builds a testbench binary")
parser.add_argument("--models", required=True, help="macro and clock gate models, separated by spaces")
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--runs", action="append", help="plusargs entry of design.json to run (repeatable), default all")
parser.add_argument("--run-timeout", type=int, default=60)
parser.add_argument("--timeout", type=int, default=3600, help="limit for the whole check in seconds")
parser.add_argument("--yosys", default="yosys")
arguments = parser.parse_args()

root = pathlib.Path(__file__).resolve().parent.parent
work = pathlib.Path(arguments.work).resolve()
(work / "runs").mkdir(parents=True, exist_ok=True)
started = time.time()
deadline = started + arguments.timeout


class CheckError(Exception):
    pass


def fail(reason):
    print(f"MUTANTS FAIL: {reason}")
    sys.exit(1)


def remaining():
    left = deadline - time.time()
    if left <= 0:
        raise CheckError(f"the check ran past its limit of {arguments.timeout} s")
    return left


def run_tool(command, log):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=root, timeout=remaining())
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past the limit of the check, see {log}")
    except OSError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        print("\n".join(pathlib.Path(log).read_text(errors="replace").splitlines()[-15:]))
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def parse_mutation(line, source):
    line = line.strip()
    if not MUTATION.match(line):
        raise CheckError(f"{source}: unparsed line '{line}'")
    words = line.split()[1:]
    options = {}
    for key, value in zip(words[0::2], words[1::2]):
        options.setdefault(key[1:], []).append(value)
    for key in ("mode", "module", "cell", "port", "portbit"):
        if len(options.get(key, [])) != 1:
            raise CheckError(f"{source}: no single -{key} in '{line}'")
    return {"line": line, "cell": options["cell"][0], "port": options["port"][0]}


def cell_of(mutation, cells):
    cell = cells.get(mutation["cell"])
    if cell is None or mutation["port"] not in cell["connections"]:
        raise CheckError(f"no port {mutation['port']} of a cell {mutation['cell']} in the netlist")
    return cell


def is_control(mutation, cells):
    cell = cell_of(mutation, cells)
    port = mutation["port"]
    if port in SELECT_PORTS.get(cell["type"], ()):
        return True
    if "dff" in cell["type"] and port in FLOP_CONTROL_PORTS:
        return True
    return len(cell["connections"][port]) == 1 and port not in CLOCK_PORTS


def judge(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=root,
                                timeout=min(arguments.run_timeout, remaining()))
    except subprocess.TimeoutExpired as timeout:
        remaining()
        partial = timeout.stdout or b""
        text = partial.decode(errors="replace") if isinstance(partial, bytes) else partial
        log.write_text(text + f"\ntime-out after {arguments.run_timeout} s\n")
        return "time-out"
    text = result.stdout + result.stderr
    log.write_text(text)
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    passed = (result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
              and "BENCH FAIL" not in text and "%Error" not in text)
    return "pass" if passed else "fail"


def bench_command(mutant, plusargs):
    return [str(binary), *plusargs.split(), f"+mutant={mutant}", f"+period_ns={period}"]


try:
    design = json.loads((root / "design.json").read_text())
    top = design["top"]
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if arguments.runs:
        unknown = [entry for entry in arguments.runs if entry not in runs]
        if unknown:
            raise CheckError(f"no bench run {unknown} in design.json")
        runs = [entry for entry in runs if entry in arguments.runs]
    models = arguments.models.split()
    for path in [*design["files"], *design["bench"]["files"], *models]:
        if not (root / path).is_file():
            raise CheckError(f"missing file {path}")

    # draw
    include = [f"-I{folder}" for folder in design["inc"] or []]
    draw_script = work / "draw.ys"
    draw_script.write_text("\n".join([
        f"read_verilog -sv -lib {' '.join(models)}",
        f"read_slang --top {top} {' '.join(include)} {' '.join(design['files'])}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_rtlil {work / 'design.il'}",
        f"write_json {work / 'design.json'}",
        f"mutate -list {ALL_COUNT} -seed {arguments.seed} -o {work / 'all.txt'}",
        "select -set control t:$mux t:$pmux t:$*dff* r:WIDTH=1 r:Y_WIDTH=1 r:A_WIDTH=1 r:B_WIDTH=1 t:* t:$* %d",
        f"mutate -list {CONTROL_POOL} -seed {arguments.seed} -o {work / 'control_pool.txt'} @control",
        ""]))
    run_tool([arguments.yosys, "-q", "-l", str(work / "draw.log"), str(draw_script)], work / "draw.stdout")

    netlist = json.loads((work / "design.json").read_text())["modules"][top]
    cells = netlist["cells"]
    all_set = [parse_mutation(line, "all.txt") for line in (work / "all.txt").read_text().splitlines() if line.strip()]
    if len(all_set) != ALL_COUNT:
        raise CheckError(f"all.txt holds {len(all_set)} mutants, not {ALL_COUNT}")
    for mutation in all_set:
        cell_of(mutation, cells)

    # control mutants are taken in draw order, leaving out any that the first draw holds
    drawn = {mutation["line"] for mutation in all_set}
    control_set = []
    for line in (work / "control_pool.txt").read_text().splitlines():
        if not line.strip():
            continue
        mutation = parse_mutation(line, "control_pool.txt")
        if mutation["line"] not in drawn and is_control(mutation, cells):
            drawn.add(mutation["line"])
            control_set.append(mutation)
    if len(control_set) < CONTROL_COUNT:
        raise CheckError(f"the control draw gave {len(control_set)} mutants, not {CONTROL_COUNT}")
    control_set = control_set[:CONTROL_COUNT]
    mutants = [("all", mutation) for mutation in all_set] + [("control", mutation) for mutation in control_set]

    # mutated netlist
    if "mutant" in netlist["ports"]:
        raise CheckError(f"{top} already has a port named mutant")
    width = len(mutants).bit_length()
    apply_lines = [f"read_rtlil {work / 'design.il'}"]
    for number, (_, mutation) in enumerate(mutants, 1):
        apply_lines.append(f"mutate -ctrl mutant {width} {number} {mutation['line'][len('mutate '):]}")

    # shifts are lowered to muxes, because the simulator reads the indexed part-select with a negative base that
    # Yosys writes for a variable part-select write as if its base were zero; write_verilog has no form for $bwmux
    apply_lines += [
        "techmap -map +/techmap.v t:$shift t:$shiftx t:$bwmux",
        "opt_clean",
        f"rename {top} {top}_mutated",
        f"write_verilog -noattr {work / 'mutated.v'}",
        ""]
    apply_script = work / "apply.ys"
    apply_script.write_text("\n".join(apply_lines))
    run_tool([arguments.yosys, "-q", "-l", str(work / "apply.log"), str(apply_script)], work / "apply.stdout")

    # wrapper under the top's name
    declarations = []
    connections = []
    for name, port in netlist["ports"].items():
        size = len(port["bits"])
        offset = netlist["netnames"][name].get("offset", 0)
        upto = netlist["netnames"][name].get("upto", 0)
        bounds = (offset, offset + size - 1) if upto else (offset + size - 1, offset)
        packed = f"[{bounds[0]}:{bounds[1]}] " if size > 1 or offset else ""
        declarations.append(f"  {port['direction']} wire {packed}{name}")
        connections.append(f"    .{name}({name})")
    connections.append("    .mutant(mutant)")
    (work / "wrapper.sv").write_text("\n".join([
        f"module {top} (",
        ",\n".join(declarations),
        ");",
        "",
        f"  logic [{width - 1}:0] mutant;",
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"mutant=%d\", mutant)) begin",
        "      mutant = '0;",
        "    end",
        "  end",
        "",
        f"  {top}_mutated mutated (",
        ",\n".join(connections),
        "  );",
        "",
        "endmodule",
        ""]))

    # testbench build
    bench = design["bench"]
    binary = work / bench["top"]
    run_tool([*shlex.split(arguments.simulator), "--top-module", bench["top"], "--timescale", "1ns/1ps",
              "--Mdir", str(work / "objects"), "--build-jobs", str(arguments.jobs), "-o", str(binary),
              *[f"-I{folder}" for folder in bench["inc"] or []],
              *bench["files"], str(work / "wrapper.sv"), str(work / "mutated.v")], work / "build.log")

    # no mutant
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        names = [re.sub(r"[^\w=]+", "_", plusargs.replace("+", " ").strip()) for plusargs in runs]
        verdicts = list(pool.map(lambda entry: judge(bench_command(0, entry[0]), work / "runs" / f"0_{entry[1]}.log"),
                                 zip(runs, names)))
    for plusargs, name, verdict in zip(runs, names, verdicts):
        if verdict != "pass":
            raise CheckError(f"run '{plusargs}' gives {verdict} with no mutant, see {work / 'runs' / f'0_{name}.log'}")
    print(f"no mutant: {len(runs)} runs pass ({time.time() - started:.0f} s so far)")

    # each mutant runs until a run catches it
    def try_mutant(number):
        log = work / "runs" / f"{number}.log"
        for plusargs in runs:
            command = bench_command(number, plusargs)
            verdict = judge(command, log)
            pathlib.Path(f"{log}.cmd").write_text(f"cd {root} && {shlex.join(command)}\n")
            if verdict != "pass":
                return "caught", f"{plusargs} ({verdict})"
        return "survived", ""

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        outcomes = list(pool.map(try_mutant, range(1, len(mutants) + 1)))
except CheckError as error:
    fail(str(error))

# table and summary
with open(work / "mutants.csv", "w", newline="") as table:
    writer = csv.writer(table)
    writer.writerow(["mutant", "set", "mutation", "verdict", "caught_by"])
    for number, ((kind, mutation), (verdict, caught_by)) in enumerate(zip(mutants, outcomes), 1):
        writer.writerow([number, kind, mutation["line"], verdict, caught_by])

caught = {kind: sum(1 for (set_name, _), (verdict, _) in zip(mutants, outcomes) if set_name == kind and verdict == "caught")
          for kind in ("all", "control")}
for number, ((kind, mutation), (verdict, _)) in enumerate(zip(mutants, outcomes), 1):
    if verdict == "survived":
        print(f"survivor {number} ({kind}): {mutation['line']}")
print(f"all: {caught['all']} of {ALL_COUNT} caught (at least {ALL_BAR})")
print(f"control: {caught['control']} of {CONTROL_COUNT} caught (at least {CONTROL_BAR})")
print(f"table in {work / 'mutants.csv'}, {time.time() - started:.0f} s")
if caught["all"] < ALL_BAR or caught["control"] < CONTROL_BAR:
    fail("too few mutants caught")
print("MUTANTS PASS")
