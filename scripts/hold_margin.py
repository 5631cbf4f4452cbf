#!/usr/bin/env python3
"""Compare the flow's hold slack with sign-off's, endpoint by endpoint, and hold the flow's hold margin to the worst gap."""

import argparse
import csv
import pathlib
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--mode", nargs=4, action="append", required=True,
                    metavar=("NAME", "FLOW", "FLAT", "SIGNOFF"),
                    help="a mode's flow table, flat-reading table and sign-off facts (sta.tsv)")
parser.add_argument("--under-ps", type=float, default=50.0, help="endpoints below this slack in either reading")
parser.add_argument("--margin-ps", type=float, required=True, help="the flow's hold margin")
arguments = parser.parse_args()


class TableError(Exception):
    pass


def read_table(path):
    slacks = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != ["role", "port", "slack_ns", "endpoint", "startpoint"]:
            raise TableError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 5:
                raise TableError(f"{path}:{number}: unparsed line")
            try:
                slack = float(row[2])
            except ValueError:
                raise TableError(f"{path}:{number}: unparsed slack '{row[2]}'")
            entry = (slack, row[1] == "1" or "/" not in row[4])
            if row[3] not in slacks or slack < slacks[row[3]][0]:
                slacks[row[3]] = entry
    if not slacks:
        raise TableError(f"{path}: no endpoints")
    return slacks


def read_signoff(path):
    slacks = {}
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) != 7:
                raise TableError(f"{path}:{number}: unparsed slack line")
            try:
                slack = float(fields[4])
            except ValueError:
                raise TableError(f"{path}:{number}: unparsed slack '{fields[4]}'")
            entry = (slack, fields[3] == "1" or "/" not in fields[6])
            if fields[5] not in slacks or slack < slacks[fields[5]][0]:
                slacks[fields[5]] = entry
    if not ended:
        raise TableError(f"{path}: the facts end early")
    if not slacks:
        raise TableError(f"{path}: no hold slacks")
    return slacks


def gaps(first, second, under_ns, internal_only):
    missing = set(first) ^ set(second)
    if missing:
        raise TableError(f"{len(missing)} endpoints in one reading only, such as {sorted(missing)[0]}")
    rows = []
    for endpoint, (slack, port_path) in first.items():
        other = second[endpoint][0]
        if internal_only and port_path:
            continue
        if slack < under_ns or other < under_ns:
            rows.append(((slack - other) * 1000.0, endpoint, slack * 1000.0, other * 1000.0))
    if not rows:
        raise TableError("no endpoint under the slack bound")
    return sorted(rows)


def show(label, rows):
    worst = rows[-1]
    print(f"  {label}: {len(rows)} endpoints, median {statistics.median(row[0] for row in rows):+.2f} ps, "
          f"worst {worst[0]:+.2f} ps at {worst[1]} ({worst[2]:.1f} against {worst[3]:.1f} ps)")
    return worst[0]


under_ns = arguments.under_ps / 1000.0
needed = 0.0
try:
    for name, flow_path, flat_path, signoff_path in arguments.mode:
        for path in (flow_path, flat_path, signoff_path):
            if not pathlib.Path(path).is_file():
                raise TableError(f"missing file {path}")
        flow = read_table(flow_path)
        flat = read_table(flat_path)
        signoff = read_signoff(signoff_path)
        print(f"mode {name}, fast corner, endpoints under {arguments.under_ps:g} ps in either reading")
        optimism = show("flow less sign-off", gaps(flow, signoff, under_ns, False))
        flat_gap = show("flow less flat reading, paths inside the block", gaps(flow, flat, under_ns, True))
        needed = max(needed, optimism, flat_gap)
except (TableError, OSError) as error:
    print(f"HOLD MARGIN FAIL: {error}")
    sys.exit(1)

print(f"worst gap {needed:.2f} ps, flow margin {arguments.margin_ps:g} ps")
if needed > arguments.margin_ps:
    print("HOLD MARGIN FAIL: the flow reads hold more optimistically than its margin covers")
    sys.exit(1)
print("HOLD MARGIN PASS")
