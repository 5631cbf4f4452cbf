#!/usr/bin/env python3
"""Changed fan-in cones between the frozen and the patched synthesis, as edits of the routed database.

Every register input, clock gate enable, macro input and output port is compared by simulating both netlists'
logic on the same random words at the registers, ports and macro outputs. Synthesis restructures logic that the
patch did not touch, so a structural comparison would move far more than the patch. Equal words are taken as
equal logic; sign-off's equivalence check of the patched synthesis against the final netlist proves the result.
A node of a changed cone whose words some frozen net already carries, on a cell that the database still holds,
is taken from the database instead of being built again.
"""

import argparse
import collections
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
FUNCTION = re.compile(r"^(.*?)x(p?\d+)(p\d+)?[a-z]*_ASAP7_75t_(L|R|SL)$")
# words of 8 segments, each bit of a segment one with a probability of 1/2, 1/4, 3/4, 1/8, 7/8, 1/32 or 31/32, so
# that address decodes and other rare conditions are reached as well
SEGMENT = 1024
BIASES = [(1, False), (1, False), (2, False), (2, True), (3, False), (3, True), (5, False), (5, True)]
WIDTH = SEGMENT * len(BIASES)
# output pin functions as Verilog expressions, for the proofs
VERILOG = {}
MASK = (1 << WIDTH) - 1


def random_word(key):
    generator = random.Random(repr(key))
    word = 0
    for index, (terms, inverted) in enumerate(BIASES):
        segment = (1 << SEGMENT) - 1
        for _ in range(terms):
            segment &= generator.getrandbits(SEGMENT)
        if inverted:
            segment ^= (1 << SEGMENT) - 1
        word |= segment << (index * SEGMENT)
    return word


def register_base(name):
    return SUFFIX.sub("", name)


def function_of(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and words[1] == pin:
                    pin = None
    return directions


def read_functions(liberty_files):
    """output pin functions of the combinational cells, as python expressions over the input pins"""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if re.search(r"[^\w\s()~&|^]", expression):
                        raise SystemExit(f"cones: unparsed function of {cell}/{pin}: {match.group(1)}")
                    verilog = re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", expression))
                    expression = re.sub(r"\b0\b", "0", re.sub(r"\b1\b", "MASK", expression))
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
                    VERILOG.setdefault(cell, {})[pin] = verilog
    return functions


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                self.declare(keyword, statement.split(None, 1)[1])
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                raise SystemExit(f"cones: assign statements are not handled: {statement[:80]}")
            else:
                self.instance(statement)

    def declare(self, direction, rest):
        width = None
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest.strip(), flags=re.S)
        if match:
            width = (int(match.group(1)), int(match.group(2)))
            rest = match.group(3)
        for name in rest.split(","):
            name = name.strip().lstrip("\\")
            if width:
                for bit in range(min(width), max(width) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    @staticmethod
    def net(token):
        token = token.strip()
        constant = re.fullmatch(r"1'b([01])", token)
        if constant:
            return "constant:" + constant.group(1)
        match = re.fullmatch(r"\\?(\S+?)\s*(\[\d+\])?", token)
        if not match:
            raise SystemExit(f"cones: unparsed net '{token}'")
        return match.group(1) + (match.group(2) or "")

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"cones: unparsed statement: {statement[:80]}")
        master, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            if expression.startswith("{"):
                items = [item for item in expression[1:-1].split(",") if item.strip()]
                pins[pin] = [self.net(item) for item in items]
            elif expression:
                pins[pin] = [self.net(expression)]
        self.cells[name] = (master, pins)


class Graph:
    """Drivers, loads and simulated words of one netlist."""

    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.driver = {}
        self.inputs = {}
        self.outputs = {}
        for name, (master, pins) in netlist.cells.items():
            if master not in directions:
                raise SystemExit(f"cones: no lef view of {master}")
            inputs = []
            outputs = {}
            for pin, nets in pins.items():
                bits = [pin] if len(nets) == 1 and pin in directions[master] else \
                    [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
                for bit, net in zip(bits, nets):
                    direction = directions[master].get(bit)
                    if direction is None:
                        raise SystemExit(f"cones: {master} has no pin {bit}")
                    if direction == "OUTPUT":
                        if net in self.driver:
                            raise SystemExit(f"cones: net {net} has two drivers")
                        self.driver[net] = (name, bit)
                        outputs[bit] = net
                    else:
                        inputs.append((bit, net))
            self.inputs[name] = sorted(inputs)
            self.outputs[name] = outputs
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        self.words = {}
        self.shapes = {}
        self.touched = {}
        self.prefix = ""
        for name, (master, _) in netlist.cells.items():
            if master == "fakeram_256x64":
                match = re.match(r"^(.*?)report\.", name)
                if match:
                    self.prefix = match.group(1)

    def kind(self, name):
        master = self.netlist.cells[name][0]
        function = function_of(master)
        if master.startswith("fakeram"):
            return "macro"
        if function.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
            return "flop"
        if function.startswith("ICG"):
            return "gate"
        return "logic"

    def leaf_key(self, net):
        if net.startswith("constant:"):
            return ("constant", net[-1])
        if net not in self.driver:
            return ("undriven", net)
        cell, pin = self.driver[net]
        if cell == "port":
            return ("port", pin)
        kind = self.kind(cell)
        if kind == "flop":
            return ("flop", register_base(cell), pin)
        if kind in ("macro", "gate"):
            return (kind, cell, pin)
        return None

    def word(self, net):
        if net in self.words:
            return self.words[net]
        key = self.leaf_key(net)
        if key is not None:
            if key[0] == "constant":
                value = MASK if key[1] == "1" else 0
            else:
                value = random_word(key)
        else:
            cell, pin = self.driver[net]
            master = self.netlist.cells[cell][0]
            if master not in self.functions or pin not in self.functions[master]:
                raise SystemExit(f"cones: no function of {master}/{pin}")
            values = {input_pin: self.word(source) for input_pin, source in self.inputs[cell]}
            values["MASK"] = MASK
            value = eval(self.functions[master][pin], {"__builtins__": {}}, values) & MASK
        self.words[net] = value
        return value

    def shape(self, net):
        """structural hash of the cone behind a net, buffers left out"""
        if net in self.shapes:
            return self.shapes[net]
        key = self.leaf_key(net)
        if key is None:
            cell, pin = self.driver[net]
            function = function_of(self.netlist.cells[cell][0])
            inputs = self.inputs[cell]
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
                value = self.shape(inputs[0][1])
            else:
                value = hashlib.sha1(repr((function, pin) + tuple((input_pin, self.shape(source))
                                                                   for input_pin, source in inputs)).encode()).hexdigest()
        else:
            value = hashlib.sha1(repr(key).encode()).hexdigest()
        self.shapes[net] = value
        return value

    def touches(self, net, units):
        """whether the cone behind a net holds a cell of the given units"""
        if net in self.touched:
            return self.touched[net]
        value = False
        if self.leaf_key(net) is None:
            cell, _ = self.driver[net]
            value = self.unit(cell) in units or any(self.touches(source, units) for _, source in self.inputs[cell])
        self.touched[net] = value
        return value

    def unit(self, name):
        if not name.startswith(self.prefix):
            return "top"
        rest = name[len(self.prefix):]
        return rest.split(".")[0] if "." in rest else "top"

    def cone(self, net, found):
        """the logic cells behind a net, into found"""
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf_key(current) is not None:
                continue
            cell, _ = self.driver[current]
            if cell in found:
                continue
            found.add(cell)
            stack.extend(source for _, source in self.inputs[cell])
        return found

    def endpoints(self):
        """every register input, clock gate pin, macro input and output port, with its driving net"""
        found = {}
        for name in self.netlist.cells:
            kind = self.kind(name)
            if kind == "logic":
                continue
            label = register_base(name) if kind == "flop" else name
            for pin, net in self.inputs[name]:
                found[(kind, label, pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                found[("port", port, "")] = port
        return found


def cone_verilog(graph, roots, prefix, inputs, lines):
    """assigns for the logic behind the root nets; returns the expression of each root"""
    names = {}

    def name_of(net):
        if net in names:
            return names[net]
        if net.startswith("constant:"):
            return "1'b" + net[-1]
        key = graph.leaf_key(net)
        if key is not None:
            if key not in inputs:
                inputs[key] = f"i_{len(inputs)}"
            names[net] = inputs[key]
            return names[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            cell, pin = graph.driver[current]
            pending = [source for _, source in graph.inputs[cell]
                       if source not in names and not source.startswith("constant:")
                       and graph.leaf_key(source) is None]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            master = graph.netlist.cells[cell][0]
            if master not in VERILOG or pin not in VERILOG[master]:
                raise SystemExit(f"cones: no function of {master}/{pin}")
            values = {input_pin: name_of(source) for input_pin, source in graph.inputs[cell]}
            expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                                lambda match: values.get(match.group(1), match.group(1)), VERILOG[master][pin])
            wire = f"{prefix}{len(names)}"
            lines.append(f"  wire {wire} = {expression};")
            names[current] = wire
        return names[net]

    return [name_of(net) for net in roots]


def prove(pairs, frozen, patched, work, solver):
    """indices of the (frozen net, patched net) pairs that a proof does not show equal"""
    if not pairs:
        return set()
    os.makedirs(work, exist_ok=True)
    inputs = {}
    bodies = []
    for graph, prefix, side in ((frozen, "g", 0), (patched, "p", 1)):
        lines = []
        roots = cone_verilog(graph, [pair[side] for pair in pairs], prefix, inputs, lines)
        lines += [f"  assign o_{index} = {root};" for index, root in enumerate(roots)]
        bodies.append(lines)
    ports = sorted(inputs.values()) + [f"o_{index}" for index in range(len(pairs))]
    declarations = [f"  input {name};" for name in sorted(inputs.values())] + \
        [f"  output o_{index};" for index in range(len(pairs))]
    source = os.path.join(work, "miter.v")
    with open(source, "w") as out:
        for module, lines in zip(("gold", "gate"), bodies):
            out.write(f"module {module}({', '.join(ports)});\n")
            out.write("\n".join(declarations + lines) + "\nendmodule\n")
    script = os.path.join(work, "miter.ys")
    with open(script, "w") as out:
        out.write(f"read_verilog {source}\nequiv_make gold gate equiv\nhierarchy -top equiv\n"
                  "equiv_simple\nequiv_status\n")
    log = os.path.join(work, "miter.log")
    with open(log, "w") as out:
        result = subprocess.run(solver.split() + ["-s", script], stdout=out, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0:
        raise SystemExit(f"cones: the proof did not run, see {log}")
    found = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not found:
        found = re.search(r"Found (\d+) \$equiv cells", text)
        if not found or "Equivalence successfully proven" not in text or int(found.group(1)) != len(pairs):
            raise SystemExit(f"cones: the proof's status is not in {log}")
        return set()
    proven, unproven = int(found.group(1)), int(found.group(2))
    if proven + unproven != len(pairs):
        raise SystemExit(f"cones: {proven + unproven} proof points for {len(pairs)} pairs, see {log}")
    failed = {int(index) for index in re.findall(r"Unproven \$equiv [^\n]*?\\o_(\d+)_gold", text)}
    if len(failed) != unproven:
        raise SystemExit(f"cones: {unproven} unproven points but {len(failed)} named, see {log}")
    return failed


def read_components(def_path):
    components = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.startswith("    - "):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2]
    return components


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen", help="synthesized netlist of the frozen level")
    parser.add_argument("patched", help="synthesized netlist of the patched rtl")
    parser.add_argument("--layout", required=True, help="frozen final DEF")
    parser.add_argument("--layout-netlist", required=True, help="netlist of the frozen final layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="Tcl lists of edits to write")
    parser.add_argument("--report", required=True, help="summary to write")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--solver", required=True, help="command of the logic prover")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    frozen = Graph(Netlist(args.frozen), directions, functions)
    patched = Graph(Netlist(args.patched), directions, functions)
    components = read_components(args.layout)
    flops_in_layout = {register_base(name): name for name, master in components.items()
                       if master.startswith(("SDFH", "DFF"))}
    frozen_flops = {register_base(name) for name in frozen.netlist.cells if frozen.kind(name) == "flop"}
    patched_flops = {register_base(name): name for name in patched.netlist.cells if patched.kind(name) == "flop"}
    missing = sorted(frozen_flops - set(flops_in_layout))
    if missing:
        raise SystemExit(f"cones: {len(missing)} frozen registers are not in the layout, first {missing[0]}")

    frozen_ends = frozen.endpoints()
    patched_ends = patched.endpoints()
    # endpoints whose words differ have changed; those with equal words and another structure are proved
    changed = {key for key, net in patched_ends.items()
               if key not in frozen_ends or frozen.word(frozen_ends[key]) != patched.word(net)}
    suspects = sorted(key for key, net in patched_ends.items()
                      if key not in changed and frozen.shape(frozen_ends[key]) != patched.shape(net))
    failed = prove([(frozen_ends[key], patched_ends[key]) for key in suspects], frozen, patched,
                   os.path.join(args.work, "endpoints"), args.solver)
    proof_lines = [f"proof: {len(suspects)} endpoints with equal words and another structure, "
                   f"{len(failed)} of them not proved equal and taken as changed"]
    changed |= {suspects[index] for index in failed}
    changed = sorted(changed)
    removed = sorted(key for key in frozen_ends if key not in patched_ends)
    gone_flops = sorted(base for base in frozen_flops if base not in patched_flops)
    new_flops = sorted(base for base in patched_flops if base not in flops_in_layout)

    # nets of the frozen layout by their words. layout repair rebuilt inverter chains and moved loads, so a gate
    # that keeps its synthesized name may carry the other polarity: the words come from the layout's own netlist
    layout = Graph(Netlist(args.layout_netlist), directions, functions)
    frozen_by_word = {}
    for net, (cell, pin) in layout.driver.items():
        # an output port's net takes the new value once the port moves to its new driver
        if layout.netlist.ports.get(net) == "output":
            continue
        if cell == "port":
            reference = ("port", pin)
        elif cell in components:
            reference = ("pin", cell, pin)
        else:
            continue
        frozen_by_word.setdefault(layout.word(net), (reference, net))

    # a frozen net stands in for a patched one only where a proof shows them equal; the cones are built again
    # without the nets that failed until every stand-in is proved
    refused = set()
    for attempt in range(1, 21):
        cells = []
        connections = []
        resolved = {}
        claims = {}
        reused = collections.Counter()
        counter = collections.Counter()

        def layout_reference(net):
            if net in resolved:
                return resolved[net]
            if net.startswith("constant:"):
                raise SystemExit(f"cones: constant net {net} on a changed cone")
            cell, pin = patched.driver.get(net, (None, None))
            if cell is None:
                raise SystemExit(f"cones: net {net} of the patched netlist has no driver")
            word = patched.word(net)
            if cell == "port":
                reference = ("port", pin)
            elif patched.kind(cell) == "flop":
                base = register_base(cell)
                reference = ("pin", flops_in_layout.get(base, cell), pin)
            elif patched.kind(cell) in ("macro", "gate"):
                if cell not in components:
                    raise SystemExit(f"cones: {cell} is not in the layout")
                reference = ("pin", cell, pin)
            elif word in frozen_by_word and net not in refused:
                reference, frozen_net = frozen_by_word[word]
                claims[net] = frozen_net
                reused[unit_of(reference[1])] += 1
            else:
                build(cell)
                return resolved[net]
            resolved[net] = reference
            return reference

        def build(cell):
            master = patched.netlist.cells[cell][0]
            unit = unit_of(cell)
            counter[unit] += 1
            name = f"{unit}.eco_{counter[unit]}" if unit != "top" else f"eco_{counter[unit]}"
            cells.append((name, master, cell))
            for bit, net in patched.outputs[cell].items():
                resolved[net] = ("pin", name, bit)
            for pin, source in patched.inputs[cell]:
                connections.append((name, pin, layout_reference(source)))

        rewires = []
        for key in changed:
            kind, label, pin = key
            net = patched_ends[key]
            if pin in ("CLK", "SE", "clk"):
                if key in frozen_ends:
                    raise SystemExit(f"cones: the clock or test enable of {label} changed")
                continue
            if net.startswith("constant:"):
                reference = ("constant", net[-1])
            else:
                reference = layout_reference(net)
            if kind == "flop":
                target = flops_in_layout.get(label, patched_flops.get(label))
            elif kind == "port":
                target, pin = "port", label
            else:
                target = label
            rewires.append((target, pin, reference))
        for base in new_flops:
            layout_reference(patched.netlist.cells[patched_flops[base]][1]["CLK"][0])

        nets = sorted(claims)
        failed = prove([(claims[net], net) for net in nets], layout, patched,
                       os.path.join(args.work, f"reuse_{attempt}"), args.solver)
        proof_lines.append(f"proof: attempt {attempt}, {len(nets)} frozen nets stand in for patched ones, "
                           f"{len(failed)} not proved equal")
        if not failed:
            break
        refused |= {nets[index] for index in failed}
    else:
        raise SystemExit("cones: the stand-in nets were not all proved in 20 attempts")

    flops = []
    for base in new_flops:
        cell = patched_flops[base]
        master, pins = patched.netlist.cells[cell]
        flops.append((cell, master, layout_reference(pins["CLK"][0])))

    def tcl(item):
        return "{" + " ".join(str(part) for part in item) + "}"

    with open(args.edits, "w") as out:
        out.write("set eco_flops {\n")
        for name, master, clock in flops:
            out.write(f"  {{{{{name}}} {master} {tcl(clock)}}}\n")
        out.write("}\nset eco_cells {\n")
        for name, master, source in cells:
            out.write(f"  {{{{{name}}} {master} {{{source}}}}}\n")
        out.write("}\nset eco_connections {\n")
        for name, pin, reference in connections:
            out.write(f"  {{{{{name}}} {pin} {tcl(reference)}}}\n")
        out.write("}\nset eco_rewires {\n")
        for target, pin, reference in rewires:
            out.write(f"  {{{{{target}}} {{{pin}}} {tcl(reference)}}}\n")
        out.write("}\nset eco_removed_flops {\n")
        for base in gone_flops:
            out.write(f"  {{{flops_in_layout[base]}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"cones: {len(changed)} endpoints changed, {len(removed)} removed, {len(cells)} new cells, "
                  f"{len(flops)} new flops, {len(gone_flops)} flops removed\n")
        for line in proof_lines:
            out.write(f"  {line}\n")
        for unit, count in sorted(collections.Counter(unit_of(label) for _, label, _ in changed).items()):
            out.write(f"  changed endpoints {unit} {count}\n")
        for unit, count in sorted(counter.items()):
            out.write(f"  new cells {unit} {count}\n")
        for unit, count in sorted(reused.items()):
            out.write(f"  nets taken from the layout {unit} {count}\n")
        for key in changed:
            out.write(f"  endpoint {' '.join(part for part in key if part)}\n")
        for key in removed:
            out.write(f"  removed endpoint {' '.join(part for part in key if part)}\n")
        for name, master, clock in flops:
            out.write(f"  new flop {name} {master} clocked from {' '.join(clock)}\n")
    print(open(args.report).read().splitlines()[0])


if __name__ == "__main__":
    sys.exit(main())
