#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

DERATED_NOTE = "clock-to-output arcs derated"
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")
UNDERATED_TYPES = ("min_clock_tree_path", "max_clock_tree_path")
DELAY_TABLES = ("cell_rise", "cell_fall")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,\\]|[^\s(){}:;,"\\]+')
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []
        self.values = None


def blank_comments(text):
    return re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)


def parse(text):
    """Groups with their attributes, and for each table the spans of its values in the text."""
    tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(blank_comments(text))]
    tokens = [token for token in tokens if token[0] != "\\"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        word = tokens[position][0]
        if word == "}":
            if len(stack) == 1:
                raise ViewError("unbalanced closing brace")
            stack.pop()
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = tokens[position + 1][0] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end][0] not in (";", "}"):
                end += 1
            stack[-1].attributes[word] = " ".join(token[0].strip('"') for token in tokens[position + 2:end])
            position = end
        elif following == "(":
            end = position + 2
            arguments = []
            while end < len(tokens) and tokens[end][0] != ")":
                if tokens[end][0] != ",":
                    arguments.append(tokens[end])
                end += 1
            if end >= len(tokens):
                raise ViewError(f"unclosed argument list of {word}")
            end += 1
            if end < len(tokens) and tokens[end][0] == "{":
                group = Group(word, [argument[0].strip('"') for argument in arguments])
                stack[-1].groups.append(group)
                stack.append(group)
                end += 1
            elif word == "values":
                stack[-1].values = [(start, stop) for _, start, stop in arguments]
            position = end
        else:
            raise ViewError(f"unparsed Liberty near '{word} {following}'")
    if len(stack) != 1:
        raise ViewError(f"{len(stack) - 1} groups left open")
    return root


def timing_groups(group):
    for child in group.groups:
        if child.kind == "timing":
            yield group, child
        else:
            yield from timing_groups(child)


def sdc_derates(text):
    """The design-wide early and late derates, which must be one factor for cells and nets alike."""
    found = {}
    for line in text.replace("\\\n", " ").splitlines():
        words = line.split()
        if words[:1] != ["set_timing_derate"]:
            continue
        match = re.match(r"^set_timing_derate -(early|late) -(cell|net)_delay (\S+)$", " ".join(words))
        if not match:
            continue
        key = (match.group(1), match.group(2))
        if key in found:
            raise ViewError(f"two design-wide {key[0]} {key[1]} derates")
        found[key] = float(match.group(3))
    factors = {}
    for side in ("early", "late"):
        if (side, "cell") not in found or (side, "net") not in found:
            raise ViewError(f"no design-wide {side} derate on both cells and nets")
        if found[(side, "cell")] != found[(side, "net")]:
            raise ViewError(f"the {side} derates of cells and nets differ, so no one factor scales an arc")
        factors[side] = found[(side, "cell")]
    return factors


def number_text(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def derate(text, factors):
    if DERATED_NOTE in text:
        raise ViewError("the view carries the derate already")
    root = parse(text)
    cells = [cell for library in root.groups if library.kind == "library" for cell in library.groups
             if cell.kind == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{len(cells)} cells, not one")

    spans = []
    counts = {"early": 0, "late": 0}
    ranges = {}
    for pin, timing in timing_groups(cells[0]):
        tables = [group for group in timing.groups if group.kind in DELAY_TABLES]
        if not tables:
            continue
        kind = timing.attributes.get("timing_type", "combinational")
        if kind in UNDERATED_TYPES:
            continue
        if kind not in DELAY_TYPES:
            raise ViewError(f"pin {pin.arguments}: delay tables in a {kind} group, which the derate does not cover")
        side = "early" if "sdf_cond" in timing.attributes else "late"
        key = (tuple(pin.arguments), timing.attributes.get("related_pin"), kind, side)
        if key in ranges:
            raise ViewError(f"pin {pin.arguments}: two {side} {kind} groups from {key[1]}")
        values = []
        for table in tables:
            if not table.values:
                raise ViewError(f"pin {pin.arguments}: {table.kind} has no values")
            spans += [(start, stop, factors[side]) for start, stop in table.values]
            values += [float(number) for start, stop in table.values for number in NUMBER.findall(text[start:stop])]
        ranges[key] = (min(values), max(values))
        counts[side] += 1
    if not counts["early"] or not counts["late"]:
        raise ViewError(f"{counts['late']} late and {counts['early']} early delay groups, so nothing to derate")

    # the early groups are told apart by their sdf_cond alone, so they must not be the later ones
    for (pin, related, kind, side), (low, high) in ranges.items():
        late = ranges.get((pin, related, kind, "late"))
        if side == "early" and late and (low > late[0] or high > late[1]):
            raise ViewError(f"pin {pin}: the early {kind} group from {related} is later than the late one")

    pieces = []
    last = 0
    for start, stop, factor in sorted(spans):
        pieces.append(text[last:start])
        pieces.append(NUMBER.sub(lambda match: number_text(float(match.group(0)) * factor), text[start:stop]))
        last = stop
    pieces.append(text[last:])
    scaled = "".join(pieces)

    note = (f"/* {DERATED_NOTE} as the constraints derate the block: late {factors['late']:g}, "
            f"early {factors['early']:g}. Clock tree paths carry no derate. */\n")
    first_line = scaled.index("\n") + 1
    return scaled[:first_line] + note + scaled[first_line:], counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", type=pathlib.Path, help="timing view, rewritten in place")
    parser.add_argument("--sdc", required=True, type=pathlib.Path, help="the constraints the view was written from")
    arguments = parser.parse_args()
    try:
        factors = sdc_derates(arguments.sdc.read_text())
        text, counts = derate(arguments.view.read_text(), factors)
    except (OSError, ViewError) as error:
        print(f"derate_view: {arguments.view}: {error}", file=sys.stderr)
        return 1
    partial = arguments.view.with_name(arguments.view.name + ".partial")
    partial.write_text(text)
    partial.replace(arguments.view)
    print(f"{arguments.view}: {counts['late']} late delay groups times {factors['late']:g}, "
          f"{counts['early']} early times {factors['early']:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
