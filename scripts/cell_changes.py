#!/usr/bin/env python3
"""Count the cells that a change adds, removes, resizes or moves between two DEF files of one layout."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    cells = {}
    inside = False
    declared = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.strip():
                continue
            match = COMPONENT.match(line)
            if not match:
                sys.exit(f"cell changes: unread component line in {path}: {line.strip()}")
            name, master, x, y, orient = match.groups()
            cells[name] = (master, int(x), int(y), orient)
    if declared is None:
        sys.exit(f"cell changes: no COMPONENTS section in {path}")
    if len(cells) != declared:
        sys.exit(f"cell changes: {path} declares {declared} components and lists {len(cells)}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    arguments = parser.parse_args()
    start = components(arguments.start)
    final = components(arguments.final)

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = set(start) & set(final)
    resized = sorted(name for name in kept if start[name][0] != final[name][0])
    moved = sorted(name for name in kept if start[name][1:] != final[name][1:])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"cells {label}: {len(names)}" + (f" ({', '.join(names[:10])})" if names else ""))
    print(f"cells compared: {len(start)} in the start, {len(final)} in the final layout")
    if added or removed or resized or moved:
        print("CELL CHANGES FAIL")
        return 1
    print("CELL CHANGES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
