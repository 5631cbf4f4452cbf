#!/usr/bin/env python3
"""Count the cells of a flat netlist by the top-level instance that their hierarchical name begins with."""

import collections
import re
import sys

netlist, top = sys.argv[1], sys.argv[2]
text = open(netlist).read()
body = re.search(rf"\bmodule\s+{top}\b.*?\bendmodule\b", text, re.S)
if not body:
    sys.exit(f"cells_by_unit: no module {top} in {netlist}")
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
found = instance.findall(body[0])

# a derivative's top wraps the core, whose instance path the report fifo's sram gives
prefix = ""
for master, name in found:
    match = re.match(r"^(.*?)report\.", name.lstrip("\\"))
    if master == "fakeram_256x64" and match:
        prefix = match.group(1)
cells = collections.Counter()
registers = collections.Counter()
macros = collections.Counter()
for master, name in found:
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    name = name.lstrip("\\")
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    unit = re.sub(r"\[\d+\]$", "", re.split(r"[./]", name)[0]) if re.search(r"[./]", name) else top
    cells[unit] += 1
    if master.startswith(("DFF", "SDF")):
        registers[unit] += 1
    if master.startswith("fakeram"):
        macros[unit] += 1
if not cells:
    sys.exit(f"cells_by_unit: no cells in {netlist}")
width = max(len(unit) for unit in cells)
print(f"{'unit':<{width}}  {'cells':>7}  {'flops':>7}  {'macros':>6}")
for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
    print(f"{unit:<{width}}  {count:>7}  {registers[unit]:>7}  {macros[unit]:>6}")
print(f"{'total':<{width}}  {sum(cells.values()):>7}  {sum(registers.values()):>7}  {sum(macros.values()):>6}")
