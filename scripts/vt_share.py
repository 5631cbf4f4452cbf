#!/usr/bin/env python3
"""Share of standard cells in each threshold-voltage flavour of a netlist or DEF, against the SLVT limit."""

import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="final netlist (.v) or DEF")
parser.add_argument("--slvt-limit-pct", type=float, required=True)
arguments = parser.parse_args()


def fail(reason):
    print(f"VT SHARE FAIL: {reason}")
    sys.exit(1)


path = pathlib.Path(arguments.design)
if not path.is_file():
    fail(f"no file {path}")
if path.suffix == ".def":
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", path.read_text().split("END COMPONENTS")[0].split("COMPONENTS", 1)[-1], re.M)
elif path.suffix == ".v":
    masters = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", path.read_text(), re.M)
    masters = [master for master in masters if master not in ("module", "input", "output", "wire", "assign")]
else:
    fail(f"{path} is neither a netlist nor a DEF")
if not masters:
    fail(f"no cells in {path}")

# fill and taps carry no logic and are left out of the share
counts = collections.Counter()
other = collections.Counter()
for master in masters:
    flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    if flavour is None:
        other[master] += 1
    elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
        counts[flavour.group(1)] += 1
unknown = [master for master in other if not master.startswith("fakeram")]
if unknown:
    fail(f"cells of no flavour: {', '.join(sorted(unknown)[:5])}")
total = sum(counts.values())
if total == 0:
    fail(f"no standard cells in {path}")
share = {flavour: 100.0 * counts[flavour] / total for flavour in ("SL", "L", "R")}
figure = (f"SLVT {share['SL']:.2f}% (limit {arguments.slvt_limit_pct:g}%), LVT {share['L']:.2f}%, RVT {share['R']:.2f}% "
          f"of {total} cells, {sum(other.values())} macros apart")
if share["SL"] > arguments.slvt_limit_pct:
    fail(figure)
print(f"VT SHARE PASS: {figure}")
