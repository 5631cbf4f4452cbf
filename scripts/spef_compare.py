#!/usr/bin/env python3
"""Compare two SPEF files of one layout net by net.

For every net in both files, the total capacitance, the grounded and the coupling capacitance and the sum of the
resistances of the second file are divided by those of the first; the script prints the nets found in only one file
and, for each figure, the median and the 5th and 95th percentiles of that ratio and the number of nets whose figure
differs by more than a thousandth. It measures and does not judge: it exits 0 once both files are read, and 1 on a
file that can't be read, a line that it can't parse or no net in common.
"""

import argparse
import sys

FIGURES = ["total capacitance", "grounded capacitance", "coupling capacitance", "resistance"]


class SpefError(Exception):
    pass


def read_spef(path):
    """Return {net: [total, grounded, coupling, resistance]} with the names of the name map."""
    names = {}
    nets = {}
    section = None
    current = None
    try:
        stream = open(path)
    except OSError as error:
        raise SpefError(f"{path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            where = f"{path}:{number}"
            if keyword == "*NAME_MAP":
                section = "map"
                continue
            if keyword == "*PORTS":
                section = "ports"
                continue
            if keyword == "*D_NET":
                if len(words) != 3:
                    raise SpefError(f"{where}: unparsed net header")
                name = names.get(words[1], words[1])
                current = [float(words[2]), 0.0, 0.0, 0.0]
                nets[name] = current
                section = "net"
                continue
            if keyword in ("*CONN", "*CAP", "*RES"):
                if current is None:
                    raise SpefError(f"{where}: {keyword} outside a net")
                section = keyword
                continue
            if keyword == "*END":
                if current is None:
                    raise SpefError(f"{where}: *END outside a net")
                current = None
                section = None
                continue
            if section == "map":
                if keyword.startswith("*") and keyword[1:].isdigit() and len(words) == 2:
                    names[keyword] = words[1]
                    continue
                section = None
            if section == "ports":
                if len(words) >= 2 and words[1] in ("I", "O", "B"):
                    continue
                section = None
            if section == "*CONN":
                if keyword in ("*I", "*P", "*N", "*D", "*C", "*L", "*S"):
                    continue
                raise SpefError(f"{where}: unparsed connection line")
            if section == "*CAP":
                try:
                    if len(words) == 3:
                        current[1] += float(words[2])
                    elif len(words) == 4:
                        current[2] += float(words[3])
                    else:
                        raise ValueError
                except ValueError:
                    raise SpefError(f"{where}: unparsed capacitance line")
                continue
            if section == "*RES":
                try:
                    if len(words) != 4:
                        raise ValueError
                    current[3] += float(words[3])
                except ValueError:
                    raise SpefError(f"{where}: unparsed resistance line")
                continue
            if section is None and keyword.startswith("*"):
                continue
            raise SpefError(f"{where}: unparsed line")
    if current is not None:
        raise SpefError(f"{path}: the last net has no *END")
    if not nets:
        raise SpefError(f"{path}: no net")
    return nets


def percentile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    try:
        first = read_spef(arguments.first)
        second = read_spef(arguments.second)
    except SpefError as error:
        print(f"spef compare: {error}", file=sys.stderr)
        return 1
    common = sorted(set(first) & set(second))
    if not common:
        print("spef compare: no net in both files", file=sys.stderr)
        return 1
    print(f"nets: {len(first)} in the first, {len(second)} in the second, {len(common)} in both")
    for label, only in (("first", set(first) - set(second)), ("second", set(second) - set(first))):
        if only:
            shown = ", ".join(sorted(only)[:5])
            print(f"only in the {label}: {len(only)} ({shown}{' and more' if len(only) > 5 else ''})")
    print(f"{'figure':22} {'nets':>7} {'median':>8} {'p5':>8} {'p95':>8} {'differ':>7}")
    for index, figure in enumerate(FIGURES):
        ratios = []
        differ = 0
        for net in common:
            a = first[net][index]
            b = second[net][index]
            if a == 0 and b == 0:
                continue
            if a == 0 or abs(b - a) > 1e-3 * abs(a):
                differ += 1
            if a > 0:
                ratios.append(b / a)
        ratios.sort()
        if ratios:
            print(f"{figure:22} {len(ratios):7d} {percentile(ratios, 0.5):8.4f} {percentile(ratios, 0.05):8.4f} "
                  f"{percentile(ratios, 0.95):8.4f} {differ:7d}")
        else:
            print(f"{figure:22} {0:7d} {'-':>8} {'-':>8} {'-':>8} {differ:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
