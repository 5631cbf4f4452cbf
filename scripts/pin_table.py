#!/usr/bin/env python3
"""Write the pin table of a layout from the PINS section of its DEF, one row per signal pin.

Power and ground pins are left out, since the power grid makes them. A pin that is listed twice or missing from the
section's count, and a pin that one row can't hold, end the script with exit 1.
"""

import argparse
import csv
import decimal
import re
import sys

COLUMNS = ["port", "direction", "layer", "x0", "y0", "x1", "y1", "x", "y", "orient", "status"]
STATUSES = ("PLACED", "FIXED", "COVER")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class PinError(Exception):
    pass


def statements(text, where):
    """Split a section into statements, each a list of words, with parentheses as words of their own."""
    words = re.sub(r"([()])", r" \1 ", text).split()
    current = []
    for word in words:
        if word == ";":
            yield current
            current = []
        else:
            current.append(word)
    if current:
        raise PinError(f"{where}: statement without ';' at the end of the section: {' '.join(current[:12])}")


def point(words, index, where):
    try:
        if words[index] != "(" or words[index + 3] != ")":
            raise PinError(f"{where}: expected a point at '{' '.join(words[index:index + 4])}'")
        return int(words[index + 1]), int(words[index + 2])
    except (IndexError, ValueError):
        raise PinError(f"{where}: expected a point at '{' '.join(words[index:index + 4])}'")


def parse_pin(words, where):
    if len(words) < 2 or words[0] != "-":
        raise PinError(f"{where}: unparsed pin statement: {' '.join(words[:12])}")
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise PinError(f"{where}: pin {pin['name']}: unparsed word '{words[index]}'")
        keyword = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = words[index]
            index += 1
            if words[index:index + 1] == ["MASK"]:
                raise PinError(f"{where}: pin {pin['name']}: masked shapes are not supported")
            lower = point(words, index, where)
            upper = point(words, index + 4, where)
            port["shapes"].append((layer, lower, upper))
            index += 8
        elif keyword in STATUSES:
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            location = point(words, index, where)
            orient = words[index + 4] if index + 4 < len(words) else ""
            if orient not in ORIENTS:
                raise PinError(f"{where}: pin {pin['name']}: unknown orientation '{orient}'")
            port["place"] = (keyword, location, orient)
            index += 5
        else:
            raise PinError(f"{where}: pin {pin['name']}: unparsed keyword '{keyword}'")
    return pin


def read_pins(path):
    """Return the DEF's design name, units per um and its pins in file order."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise PinError(f"{path}: {error.strerror}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not design or not units:
        raise PinError(f"{path}: no DESIGN or UNITS line")
    if not section:
        raise PinError(f"{path}: no PINS section")
    where = f"{path}: PINS"
    pins = [parse_pin(words, where) for words in statements(section.group(2), where)]
    if len(pins) != int(section.group(1)):
        raise PinError(f"{path}: the PINS header gives {section.group(1)} pins, the section lists {len(pins)}")
    names = set()
    for pin in pins:
        if pin["name"] in names:
            raise PinError(f"{path}: pin {pin['name']} is listed twice")
        names.add(pin["name"])
    return design.group(1), int(units.group(1)), pins


def microns(value, units):
    exact = decimal.Decimal(value) / decimal.Decimal(units)
    text = format(exact.normalize(), "f")
    return "0" if text == "-0" else text


def table_rows(pins, units, path):
    rows = []
    for pin in pins:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
            raise PinError(f"{path}: pin {name} has no direction")
        if len(pin["ports"]) != 1 or len(pin["ports"][0]["shapes"]) != 1:
            raise PinError(f"{path}: pin {name} has more than one shape or none, which one row can't hold")
        port = pin["ports"][0]
        if port["place"] is None:
            raise PinError(f"{path}: pin {name} is not placed")
        layer, lower, upper = port["shapes"][0]
        status, location, orient = port["place"]
        coordinates = [lower[0], lower[1], upper[0], upper[1], location[0], location[1]]
        rows.append([name, pin["direction"].lower(), layer] + [microns(value, units) for value in coordinates]
                    + [orient, status.lower()])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--output", "-o", required=True, help="table to write")
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's first line")
    arguments = parser.parse_args()
    try:
        design, units, pins = read_pins(arguments.def_file)
        rows = table_rows(pins, units, arguments.def_file)
    except PinError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w", newline="") as stream:
        stream.write(f"# generated by scripts/pin_table.py from {arguments.source}, design {design}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    print(f"pin_table: {len(rows)} pins of {design} written, {len(pins) - len(rows)} power and ground pins left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
