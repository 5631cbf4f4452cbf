#!/usr/bin/env python3
"""Draw mutants of the RTL with Yosys, build them into one netlist, count those that the testbench runs catch
and prove the survivors equivalent where they are."""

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
PROVED, COUNTEREXAMPLE, UNDECIDED = "proved equivalent", "counterexample found", "undecided"
PROPERTY_CELLS = "t:$assert t:$assume t:$cover t:$live t:$fair t:$check"
SEQUENTIAL_CELLS = "t:$*ff* t:$*dff* t:$*latch* t:$sr t:$mem* t:$*init* t:$_*DFF* t:$_*LATCH* t:$_SR_* t:$_FF_"

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", help="command that builds a testbench binary")
parser.add_argument("--models", help="macro and clock gate models, separated by spaces")
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--runs", action="append", help="plusargs entry of design.json to run (repeatable), default all")
parser.add_argument("--run-timeout", type=int, default=60)
parser.add_argument("--timeout", type=int, default=3600, help="limit for the whole check in seconds")
parser.add_argument("--yosys", default="yosys")
parser.add_argument("--proof-depth", type=int, default=10, help="cycles searched where no proof closes")
parser.add_argument("--proof-timeout", type=int, default=300, help="limit for each survivor's proof in seconds")
parser.add_argument("--prove", metavar="DESIGN", help="only prove the --mutation lines on this RTLIL or Verilog file")
parser.add_argument("--top", help="top module of --prove")
parser.add_argument("--mutation", action="append", default=[], help="mutate line for --prove (repeatable)")
parser.add_argument("--clock-gate", action="append", default=[], metavar="CELL:CLOCK:GATED",
                    help="clock gate cell whose GATED pin passes some rising edges of its CLOCK pin (repeatable)")
arguments = parser.parse_args()
if arguments.prove:
    if not arguments.top or not arguments.mutation:
        parser.error("--prove needs --top and at least one --mutation")
elif not arguments.simulator or not arguments.models:
    parser.error("the mutant check needs --simulator and --models")
clock_gates = [tuple(entry.split(":")) for entry in arguments.clock_gate]
if any(len(gate) != 3 or not all(gate) for gate in clock_gates):
    parser.error("--clock-gate takes CELL:CLOCK:GATED")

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


# The copies of a survivor's miter share a cut at every register, macro and clock gate, so a difference that no
# register state gives is ruled out with no assumption on start, reset or clocks. Otherwise PDR closes the registers of
# one clock input again from a zero start, with gated ones free to load or hold and all else free in every cycle, which
# only adds behaviour; k-induction cannot close where an unreachable value may be held for any number of cycles. Only a
# design with one clock and no macro or clock gate is exact, so only there a miter of two whole copies shows a
# counterexample at an output.
class ProofError(Exception):
    pass


def rtlil_name(name):
    return name if name.startswith("$") else "\\" + name


def run_prover(command, folder, name, script=None):
    log = folder / f"{name}.log"
    if script is not None:
        (folder / f"{name}.ys").write_text("\n".join(script) + "\n")
        command = [arguments.yosys, "-q", "-l", str(log), str(folder / f"{name}.ys")]
    limit = min(arguments.proof_timeout, remaining())
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=root, timeout=limit)
    except subprocess.TimeoutExpired:
        remaining()
        raise ProofError(f"time-out after {limit:.0f} s, see {log}")
    except OSError as error:
        raise ProofError(f"cannot run {command[0]}: {error}")
    if script is None:
        log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise ProofError(f"{command[0]} exited with {result.returncode}, see {log}")
    return log.read_text(errors="replace")


def induction_result(log, path):
    if "Import proof for assert" not in log:
        raise ProofError(f"the miter holds no assertion, see {path}")
    if "Induction step proven: SUCCESS!" in log:
        length = re.findall(r"\[induction step (\d+)\]", log)[-1]
        return "proved", f"induction of length {length}"
    if "model found for base case: FAIL!" in log:
        return "reached", int(re.findall(r"\[base case (\d+)\]", log)[-1])
    if "Reached maximum number of time steps" in log:
        return "bounded", None
    raise ProofError(f"the induction gave no result, see {path}")


def model_check(build, module, folder, name, vcd=None):
    depth, limit = arguments.proof_depth, arguments.proof_timeout
    aig = folder / f"{name}.aig"
    asserts = folder / f"{name}_asserts.txt"
    script = build + [
        "flatten",
        f"hierarchy -top {module}",
        "opt_expr -keepdc",
        "opt_merge",
        "opt_clean",
        f"tee -q -o {asserts} select -count t:$assert"]
    if vcd:
        script.append(f"sat -tempinduct -prove-asserts -set-init-zero -maxsteps {depth} -timeout {limit} "
                      f"-dump_vcd {vcd} {module}")
    log = run_prover(None, folder, name, script + [
        "setundef -zero -init",
        "techmap",
        "opt_clean",
        "aigmap",
        "opt_clean",
        f"write_aiger -zinit -I -B {aig}"])
    count = re.search(r"(\d+) objects", asserts.read_text())
    if not count or count.group(1) == "0":
        raise ProofError(f"the miter holds no assertion, see {folder / f'{name}.log'}")
    if vcd:
        result, detail = induction_result(log, folder / f"{name}.log")
        if result != "bounded":
            return result, detail

    # unbounded by PDR, else a bound by BMC
    abc = f"{arguments.yosys}-abc"
    log = run_prover([abc, "-c", f"read_aiger {aig}; strash; pdr -T {limit}"], folder, f"{name}_pdr")
    if "Property proved" in log:
        return "proved", "PDR"
    frame = re.search(r"was asserted in frame (\d+)", log)
    if frame:
        return "reached", int(frame.group(1)) + 1
    log = run_prover([abc, "-c", f"read_aiger {aig}; strash; bmc3 -F {depth} -T {limit}"], folder, f"{name}_bmc")
    frame = re.search(r"was asserted in frame (\d+)", log)
    if frame:
        return "reached", int(frame.group(1)) + 1
    if re.search(r"No output asserted in (\d+) frames", log):
        return "bounded", None
    raise ProofError(f"PDR and BMC gave no result, see {folder / f'{name}_pdr.log'} and {folder / f'{name}_bmc.log'}")


def closing_wrapper(ports, clock, registers):
    closed = {f"in_{base}.q" for base, _ in registers}
    lines = ["module \\check"]
    connections = []
    position = 1
    for name, port in ports.items():
        if port["direction"] != "input":
            continue
        if name in closed:
            lines.append(f"  wire width {len(port['bits'])} {rtlil_name(name)}")
        else:
            lines.append(f"  wire width {len(port['bits'])} input {position} {rtlil_name(name)}")
            position += 1
        connections.append(name)
    for index, (base, gated) in enumerate(registers):
        width = len(ports[f"gold_{base}.d"]["bits"])
        lines.append(f"  wire width {width} {rtlil_name(f'gold_{base}.d')}")
        connections.append(f"gold_{base}.d")
        if gated:
            lines.append(f"  wire input {position} \\update_{index}")
            lines.append(f"  wire width {width} \\next_{index}")
            position += 1
    lines.append("  cell \\pair \\pair")
    lines += [f"    connect {rtlil_name(name)} {rtlil_name(name)}" for name in connections]
    lines.append("  end")
    for index, (base, gated) in enumerate(registers):
        width = len(ports[f"gold_{base}.d"]["bits"])
        data = rtlil_name(f"gold_{base}.d")
        if gated:
            lines += [f"  cell $mux \\choose_{index}",
                      f"    parameter \\WIDTH {width}",
                      f"    connect \\A {rtlil_name(f'in_{base}.q')}",
                      f"    connect \\B {data}",
                      f"    connect \\S \\update_{index}",
                      f"    connect \\Y \\next_{index}",
                      "  end"]
            data = f"\\next_{index}"
        lines += [f"  cell $dff \\closed_{index}",
                  f"    parameter \\WIDTH {width}",
                  "    parameter \\CLK_POLARITY 1",
                  f"    connect \\CLK {rtlil_name(f'in_{clock}')}",
                  f"    connect \\D {data}",
                  f"    connect \\Q {rtlil_name(f'in_{base}.q')}",
                  "  end"]
    lines.append("end")
    return "\n".join(lines) + "\n"


def attempt_proof(mutation, design, top, folder):
    limit = arguments.proof_timeout
    prepare = [
        f"read_rtlil {design}",
        f"hierarchy -top {top}",
        f"delete {PROPERTY_CELLS}",
        "memory_collect",
        "memory_map",
        f"tee -q -o {folder / 'inputs.txt'} select -list {top}/i:*",
        f"tee -q -o {folder / 'falling.txt'} select -count {top}/t:$dff r:CLK_POLARITY=0 %i",
        *[f"tee -q -o {folder / f'gates_{index}.txt'} select -list {top}/t:{gate[0]}"
          for index, gate in enumerate(clock_gates)],
        f"copy {top} gold",
        mutation["line"],
        f"rename {top} gate"]

    # any register state
    log = run_prover(None, folder, "cut", prepare + [
        "expose -evert -evert-dff t:$dff t:* t:$* %d %u",
        "opt_clean",
        "select -assert-none " + " ".join(f"gold/{pattern}" for pattern in SEQUENTIAL_CELLS.split()),
        "miter -equiv -flatten -make_assert -make_outputs gold gate pair",
        "hierarchy -top pair",
        "opt_expr -keepdc",
        "opt_merge",
        "opt_clean",
        f"write_rtlil {folder / 'pair.il'}",
        f"write_json {folder / 'pair.json'}",
        f"sat -prove-asserts -timeout {limit} pair"])
    if "Import proof for assert" not in log:
        raise ProofError(f"the miter holds no assertion, see {folder / 'cut.log'}")
    if "SAT proof finished - no model found: SUCCESS!" in log:
        return PROVED, "combinational"
    if "SAT proof finished - model found: FAIL!" not in log:
        raise ProofError(f"the combinational proof gave no result, see {folder / 'cut.log'}")

    # registers by clock input, directly or behind a clock gate
    ports = json.loads((folder / "pair.json").read_text())["modules"]["pair"]["ports"]

    def listed(path):
        return {line.split("/", 1)[1] for line in path.read_text().split() if "/" in line}

    inputs = listed(folder / "inputs.txt")
    falling = re.search(r"(\d+) objects", (folder / "falling.txt").read_text())
    if not falling:
        raise ProofError(f"no count of falling-edge registers in {folder / 'falling.txt'}")
    clocks = {tuple(ports[f"in_{name}"]["bits"]): name for name in sorted(inputs) if f"in_{name}" in ports}
    gated_clocks = {}
    for index, (_, clock_pin, gated_pin) in enumerate(clock_gates):
        for instance in listed(folder / f"gates_{index}.txt"):
            source = ports.get(f"gold_{instance}.{clock_pin}")
            gated = ports.get(f"in_{instance}.{gated_pin}")
            if source and gated and tuple(source["bits"]) in clocks:
                gated_clocks[tuple(gated["bits"])] = clocks[tuple(source["bits"])]
    registers = [name[len("gold_"):-len(".c")] for name in ports if name.startswith("gold_") and name.endswith(".c")]
    registers = [base for base in registers if f"in_{base}.q" in ports and f"gold_{base}.d" in ports]
    domains = {}
    for base in registers:
        bits = tuple(ports[f"gold_{base}.c"]["bits"])
        if bits in clocks:
            domains.setdefault(clocks[bits], []).append((base, False))
        elif bits in gated_clocks:
            domains.setdefault(gated_clocks[bits], []).append((base, True))
        else:
            domains.setdefault(None, []).append((base, False))
    register_ports = {f"in_{base}.q" for base in registers}
    cut_inputs = [name for name, port in ports.items() if port["direction"] == "input"
                  and name not in register_ports and name[len("in_"):] not in inputs]
    exact = int(falling.group(1)) == 0 and not cut_inputs and None not in domains and len(domains) <= 1

    # one clock input at a time, the largest last so that its result is reported
    last = None
    if int(falling.group(1)) == 0:
        for index, clock in enumerate(sorted((name for name in domains if name), key=lambda name: len(domains[name]))):
            (folder / f"check_{index}.il").write_text(closing_wrapper(ports, clock, domains[clock]))
            result, detail = model_check([
                f"read_rtlil {folder / 'pair.il'}",
                f"read_rtlil {folder / f'check_{index}.il'}",
                "hierarchy -top check"], "check", folder, f"closed_{index}")
            behind = " and its clock gates" if any(gated for _, gated in domains[clock]) else ""
            if result == "proved":
                return PROVED, f"{detail} over the {clock} registers{behind}"
            last = (result, clock, detail)

    # two whole copies
    depth = arguments.proof_depth
    if exact:
        vcd = folder / "counterexample.vcd"
        result, detail = model_check(prepare + [
            "miter -equiv -flatten -make_assert gold gate whole",
            "hierarchy -top whole"], "whole", folder, "whole", vcd)
        if result == "proved":
            return PROVED, f"{detail} over two whole copies"
        if result == "reached":
            trace = f", trace in {vcd}" if vcd.exists() else ""
            return COUNTEREXAMPLE, f"an output differs in cycle {detail} from the zero start{trace}"
        return UNDECIDED, f"bounded to {depth} cycles, induction and PDR did not close"
    if last and last[0] == "bounded":
        return UNDECIDED, f"bounded to {depth} cycles over the {last[1]} registers, PDR did not close"
    if last:
        return UNDECIDED, (f"next registers, macro inputs or outputs differ in cycle {last[2]} with the {last[1]} "
                           "registers closed and the rest free, and no output difference was shown")
    if int(falling.group(1)):
        return UNDECIDED, "registers on a falling edge, which the proof does not model"
    return UNDECIDED, "the difference depends on macro outputs or registers that no clock input drives"


def prove(mutation, design, top, folder):
    folder.mkdir(parents=True, exist_ok=True)
    try:
        return attempt_proof(mutation, design, top, folder)
    except ProofError as error:
        return UNDECIDED, str(error)


GATE_NAMES = ", ".join(gate[0] for gate in clock_gates) or "none given"
PROOF_TERMS = [
    "proofs: combinational means that the mutant gives the same next register values, macro inputs and outputs as "
    "the design for every register state, input and macro output, so no start state, reset or clock is assumed",
    "proofs: PDR over the registers of one clock input starts every register at zero, as the bench's simulator does, "
    f"and leaves inputs and resets free after that; a register behind a clock gate ({GATE_NAMES}) may load or hold "
    "in each cycle, the registers of other clocks and the macro outputs are free in every cycle, and undefined "
    "constants read as zero",
    f"proofs: bounded to {arguments.proof_depth} cycles means no difference within that many cycles of the zero "
    "start, which is not a proof"]


def prove_only():
    design = work / "design.il"
    reader = "read_rtlil" if arguments.prove.endswith(".il") else "read_verilog -sv"
    run_tool([arguments.yosys, "-q", "-p", "; ".join([
        f"{reader} {arguments.prove}", f"hierarchy -top {arguments.top}", "proc -noopt", "flatten", "opt_clean",
        f"write_rtlil {design}"])], work / "prepare.log")
    mutations = [parse_mutation(line, "--mutation") for line in arguments.mutation]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        verdicts = list(pool.map(lambda entry: prove(entry[1], design, arguments.top, work / "proofs" / str(entry[0])),
                                 enumerate(mutations, 1)))
    for line in PROOF_TERMS:
        print(line)
    for number, (mutation, (verdict, detail)) in enumerate(zip(mutations, verdicts), 1):
        print(f"mutation {number}: {mutation['line']}: {verdict} ({detail})")
    undecided = [str(number) for number, (verdict, _) in enumerate(verdicts, 1) if verdict == UNDECIDED]
    if undecided:
        fail(f"the proof of mutation {', '.join(undecided)} is undecided")
    print(f"proofs: {sum(verdict == PROVED for verdict, _ in verdicts)} proved equivalent, "
          f"{sum(verdict == COUNTEREXAMPLE for verdict, _ in verdicts)} with a counterexample")


if arguments.prove:
    try:
        prove_only()
    except CheckError as error:
        fail(str(error))
    sys.exit(0)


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
    print(f"bench runs done ({time.time() - started:.0f} s so far)")

    # proofs of the survivors
    survivors = [number for number, (verdict, _) in enumerate(outcomes, 1) if verdict == "survived"]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        proofs = dict(zip(survivors, pool.map(
            lambda number: prove(mutants[number - 1][1], work / "design.il", top, work / "proofs" / str(number)),
            survivors)))
except CheckError as error:
    fail(str(error))

# table and summary
with open(work / "mutants.csv", "w", newline="") as table:
    writer = csv.writer(table)
    writer.writerow(["mutant", "set", "mutation", "verdict", "caught_by", "proof"])
    for number, ((kind, mutation), (verdict, caught_by)) in enumerate(zip(mutants, outcomes), 1):
        proof = "{} ({})".format(*proofs[number]) if number in proofs else ""
        writer.writerow([number, kind, mutation["line"], verdict, caught_by, proof])

if survivors:
    for line in PROOF_TERMS:
        print(line)
for number in survivors:
    kind, mutation = mutants[number - 1]
    verdict, detail = proofs[number]
    print(f"survivor {number} ({kind}): {mutation['line']}: {verdict} ({detail})")
bars = {"all": (ALL_COUNT, ALL_BAR), "control": (CONTROL_COUNT, CONTROL_BAR)}
low = []
for kind, (count, bar) in bars.items():
    caught = sum(1 for (set_name, _), (verdict, _) in zip(mutants, outcomes)
                 if set_name == kind and verdict == "caught")
    proved = sum(1 for number in survivors if mutants[number - 1][0] == kind and proofs[number][0] == PROVED)
    print(f"{kind}: {caught} of {count} caught (at least {bar}), {proved} proved equivalent, "
          f"so {caught} of {count - proved} caught without them")
    if caught < bar:
        low.append(kind)
print(f"table in {work / 'mutants.csv'}, {time.time() - started:.0f} s")
undecided = [str(number) for number in survivors if proofs[number][0] == UNDECIDED]
if undecided:
    fail(f"the proof of survivor {', '.join(undecided)} is undecided")
if low:
    fail("too few mutants caught")
print("MUTANTS PASS")
