#!/usr/bin/env python3
"""Write the top netlist of the abstract trial: one block instance, every signal port tied to a top port of its own."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def block_ports(netlist, module):
    ports = []
    in_module = False
    with open(netlist) as stream:
        for line in stream:
            if not in_module:
                in_module = re.match(rf"\s*module\s+{module}\b", line) is not None
                continue
            found = DECLARATION.match(line)
            if found:
                direction, msb, lsb, name = found.groups()
                width = None if msb is None else (int(msb), int(lsb))
                ports.append((direction, width, name))
            elif ports and line.strip() and not line.lstrip().startswith("//"):
                break
    if not in_module:
        sys.exit(f"no module {module} in {netlist}")
    if not ports:
        sys.exit(f"module {module} in {netlist} declares no ports")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="block netlist whose module header gives the ports")
    parser.add_argument("output")
    parser.add_argument("--block", default="rxe_top")
    parser.add_argument("--top", default="rxe_trial")
    parser.add_argument("--instance", default="block")
    arguments = parser.parse_args()

    ports = block_ports(arguments.netlist, arguments.block)
    names = [name for _, _, name in ports]
    lines = [f"// written by scripts/abstract_trial_top.py from {arguments.netlist}"]
    lines.append(f"module {arguments.top} ({', '.join(names)});")
    for direction, width, name in ports:
        bits = "" if width is None else f"[{width[0]}:{width[1]}] "
        lines.append(f"  {direction} {bits}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines.append(f"  {arguments.block} {arguments.instance} (\n{connections});")
    lines.append("endmodule")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    bits = sum(1 if width is None else abs(width[0] - width[1]) + 1 for _, width, _ in ports)
    print(f"top netlist {arguments.output}: {len(ports)} ports, {bits} bits")


if __name__ == "__main__":
    main()
