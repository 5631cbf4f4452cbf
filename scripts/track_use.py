#!/usr/bin/env python3
"""Signal wire length in boxes of a routed DEF against the tracks of each routing layer there."""

import argparse
import re
import sys

WIRE = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*(?:\w+\s*)?)+)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def fail(message):
    print(f"track_use: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_layers(lef):
    layers = {}
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["LAYER"]:
            name = words[1]
        elif name and words[:1] == ["DIRECTION"]:
            layers.setdefault(name, {})["direction"] = words[1]
        elif name and words[:1] == ["PITCH"]:
            layers.setdefault(name, {})["pitch"] = float(words[1])
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
    return {key: value for key, value in layers.items() if "pitch" in value and "direction" in value}


def segments(text):
    """Yield the net's name and connections, the layer and the end points in DEF units of each routed wire
    segment."""
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail("no NETS section")
    for statement in text[start:end].split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        net = statement.split("+", 1)[0].replace("\\", "")
        for wire in WIRE.finditer(statement):
            layer = wire.group(1)
            points = POINT.findall(wire.group(2))
            x, y = None, None
            previous = None
            for px, py in points:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                if previous is not None and (x, y) != previous:
                    yield net, layer, previous, (x, y)
                previous = (x, y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("--lef", required=True, help="technology LEF with the layer pitches")
    parser.add_argument("--box", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="box in um")
    parser.add_argument("--boxes-from", help="log whose lines 'risk box NAME X0 Y0 X1 Y1' give more boxes")
    parser.add_argument("--nets", default=None,
                        help="regular expression, matched on each net's name and connections, of the nets to count apart")
    arguments = parser.parse_args()

    if arguments.boxes_from:
        arguments.box += [line.split()[2:7] for line in open(arguments.boxes_from) if line.startswith("risk box ")]
    if not arguments.box:
        fail("no boxes")
    layers = read_layers(arguments.lef)
    text = open(arguments.layout).read()
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not unit:
        fail("no DEF units")
    unit = int(unit.group(1))
    boxes = [(name, *(float(value) * unit for value in corners)) for name, *corners in arguments.box]
    selected = re.compile(arguments.nets) if arguments.nets else None
    used = {}
    count = 0
    for net, layer, (xa, ya), (xb, yb) in segments(text):
        count += 1
        for name, x0, y0, x1, y1 in boxes:
            if xa == xb and x0 <= xa <= x1:
                length = max(0, min(max(ya, yb), y1) - max(min(ya, yb), y0))
            elif ya == yb and y0 <= ya <= y1:
                length = max(0, min(max(xa, xb), x1) - max(min(xa, xb), x0))
            else:
                continue
            if length:
                totals = used.setdefault((name, layer), [0, 0])
                totals[0] += length
                if selected and selected.search(net):
                    totals[1] += length
    if count == 0:
        fail(f"no routed wires in {arguments.layout}")
    label = f", {arguments.nets} share" if selected else ""
    print(f"track use of signal wires{label}")
    for name, x0, y0, x1, y1 in boxes:
        for layer in sorted(layers, key=lambda item: int(item[1:]) if item[1:].isdigit() else 99):
            if (name, layer) not in used:
                continue
            info = layers[layer]
            pitch = info["pitch"] * unit
            if info["direction"] == "HORIZONTAL":
                capacity = (y1 - y0) / pitch * (x1 - x0)
            else:
                capacity = (x1 - x0) / pitch * (y1 - y0)
            length, share = used[(name, layer)]
            extra = f", {100 * share / capacity:.1f}% of the tracks by the selected nets" if selected else ""
            print(f"track use {name} {layer} {info['direction'].lower()}: {length / unit:.0f} um of wire, "
                  f"{100 * length / capacity:.1f}% of {capacity / unit:.0f} um of tracks{extra}")


if __name__ == "__main__":
    main()
