#!/usr/bin/env python3
"""Compare the port slacks of one layout read with two parasitics files, and print the largest gap by interface."""

import argparse
import sys

HEADER = ["port", "direction", "check", "slack_ps", "path_end"]

INTERFACES = [
    ("byte stream", "in_"),
    ("reports", "rep_"),
    ("feedthrough", "ft_"),
    ("scan", "scan_"),
    ("AHB-Lite", "h"),
]


class TableError(Exception):
    pass


def interface_of(port):
    for name, prefix in INTERFACES:
        if port.startswith(prefix):
            return name
    return "other"


def read_table(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    if not lines:
        raise TableError(f"{path}: empty file")
    if lines[0].split("\t") != HEADER:
        raise TableError(f"{path}:1: header is not {' '.join(HEADER)}")
    rows = {}
    checks = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise TableError(f"{path}:{number}: unparsed line: {line!r}")
        port, direction, check, slack, end = fields
        if not port or direction not in ("in", "out") or check not in ("setup", "hold"):
            raise TableError(f"{path}:{number}: unparsed line: {line!r}")
        if slack == "-":
            if end != "-":
                raise TableError(f"{path}:{number}: a path end without a slack: {line!r}")
            value = None
        else:
            try:
                value = float(slack)
            except ValueError:
                raise TableError(f"{path}:{number}: unparsed slack {slack!r}")
            if end == "-":
                raise TableError(f"{path}:{number}: a slack without a path end: {line!r}")
        if port in rows:
            raise TableError(f"{path}:{number}: port {port} listed twice")
        rows[port] = (direction, value, end)
        checks.add(check)
    if not rows:
        raise TableError(f"{path}: no ports")
    if len(checks) != 1:
        raise TableError(f"{path}: setup and hold in one table")
    return checks.pop(), rows


def compare(reference_path, other_path):
    reference_check, reference = read_table(reference_path)
    other_check, other = read_table(other_path)
    if reference_check != other_check:
        raise TableError(f"{reference_check} in {reference_path} against {other_check} in {other_path}")
    missing = sorted(set(reference) ^ set(other))
    if missing:
        raise TableError(f"{len(missing)} ports in one table only, first {missing[0]}")

    groups = {}
    untimed = 0
    for port in sorted(reference):
        direction, reference_slack, _ = reference[port]
        other_direction, other_slack, _ = other[port]
        if direction != other_direction:
            raise TableError(f"port {port} is an {direction} port in one table and an {other_direction} port in the other")
        if (reference_slack is None) != (other_slack is None):
            raise TableError(f"port {port} is timed in one table only")
        if reference_slack is None:
            untimed += 1
            continue
        key = (interface_of(port), direction)
        gap = other_slack - reference_slack
        group = groups.setdefault(key, {"ports": 0, "reference": reference_slack, "other": other_slack, "gap": (0.0, port)})
        group["ports"] += 1
        group["reference"] = min(group["reference"], reference_slack)
        group["other"] = min(group["other"], other_slack)
        if abs(gap) > abs(group["gap"][0]):
            group["gap"] = (gap, port)
    if not groups:
        raise TableError("no timed port in either table")
    return reference_check, groups, untimed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="port slacks with the reference parasitics")
    parser.add_argument("other", help="port slacks of the same layout with the parasitics to compare")
    arguments = parser.parse_args()
    try:
        check, groups, untimed = compare(arguments.reference, arguments.other)
    except TableError as error:
        sys.exit(f"port slack gap: {error}")

    timed = sum(group["ports"] for group in groups.values())
    print(f"port slack gap {check}: {timed} timed ports, {untimed} untimed in both, gap is other minus reference")
    print(f"{'interface':<12} {'side':<4} {'ports':>5} {'worst ref':>10} {'worst other':>11} {'largest gap':>11}  port")
    order = [name for name, _ in INTERFACES] + ["other"]
    largest = (0.0, None)
    for key in sorted(groups, key=lambda key: (order.index(key[0]), key[1])):
        group = groups[key]
        gap, port = group["gap"]
        print(f"{key[0]:<12} {key[1]:<4} {group['ports']:>5} {group['reference']:>10.1f} {group['other']:>11.1f} {gap:>+11.1f}  {port}")
        if abs(gap) >= abs(largest[0]):
            largest = (gap, port)
    print(f"port slack gap {check}: largest {largest[0]:+.1f} ps at {largest[1]}")


if __name__ == "__main__":
    main()
