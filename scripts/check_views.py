#!/usr/bin/env python3

import argparse
import concurrent.futures
import csv
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import time

TOP = "rxe_top"
LEVEL = "rxe"
SUPPLIES = ("VDD", "VSS")
SIDES = ("west", "east", "south", "north")
MACRO_PREFIX = "fakeram"
POSITION_TOLERANCE_UM = 0.001
SCAN_ENABLE_BY_MODE = {"func": "0", "shift": "1"}
SHOWN_FAULTS = 20
CORNERS = ("slow", "fast")


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') and token.endswith('"') else token


def parse_liberty(text, source="liberty"):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise CheckError(f"{source}: unbalanced closing brace")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        if position + 1 >= count:
            raise CheckError(f"{source}: statement cut off at {token}")
        following = tokens[position + 1]
        if following == ":":
            end = position + 2
            while end < count and tokens[end] not in (";", "}"):
                end += 1
            if end == position + 2:
                raise CheckError(f"{source}: attribute {token} has no value")
            stack[-1].attributes[token] = " ".join(unquote(value) for value in tokens[position + 2:end])
            position = end + 1 if end < count and tokens[end] == ";" else end
        elif following == "(":
            end = position + 2
            arguments = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(unquote(tokens[end]))
                end += 1
            if end >= count:
                raise CheckError(f"{source}: unclosed argument list of {token}")
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].attributes[token] = arguments
                position = end + 1 if end < count and tokens[end] == ";" else end
        else:
            raise CheckError(f"{source}: unparsed Liberty near '{token} {following}'")
    if len(stack) != 1:
        raise CheckError(f"{source}: {len(stack) - 1} groups left open")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{source}: {len(libraries)} library groups, not one")
    return libraries[0]


class LibertyCell:
    def __init__(self, library, source):
        self.source = source
        cells = [cell for cell in library.children("cell") if cell.name() == TOP]
        if len(cells) != 1:
            raise CheckError(f"{source}: no single cell {TOP}")
        self.cell = cells[0]
        self.templates = {group.name(): group for group in library.children("lu_table_template")}
        self.time_unit = library.attributes.get("time_unit", "")
        load_unit = library.attributes.get("capacitive_load_unit", [])
        self.load_unit = "".join(load_unit) if isinstance(load_unit, list) else load_unit
        self.pins = {}
        for group in self.cell.groups:
            if group.kind == "pin":
                self.add_pin(group, group.attributes.get("direction"))
            elif group.kind == "bus":
                for pin in group.children("pin"):
                    self.add_pin(pin, pin.attributes.get("direction", group.attributes.get("direction")))

    def add_pin(self, group, direction):
        name = group.name()
        if name in self.pins:
            raise CheckError(f"{self.source}: pin {name} stands twice")
        if direction is None:
            raise CheckError(f"{self.source}: pin {name} has no direction")
        self.pins[name] = (direction, group)

    def arcs(self, pin, timing_type, related):
        if pin not in self.pins:
            return []
        return [timing for timing in self.pins[pin][1].children("timing")
                if timing.attributes.get("timing_type") == timing_type
                and timing.attributes.get("related_pin") == related]

    def table(self, timing, kind, point):
        tables = timing.children(kind)
        if len(tables) != 1:
            raise CheckError(f"{self.source}: {len(tables)} {kind} tables in one timing group")
        return evaluate_table(tables[0], self.templates, point, self.source)


def numbers(text, source):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise CheckError(f"{source}: unparsed numbers '{text[:60]}'")


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def evaluate_table(table, templates, point, source):
    values = [numbers(row, source) for row in table.attributes.get("values", [])]
    if not values:
        raise CheckError(f"{source}: table {table.kind} has no values")
    if table.name() == "scalar":
        return values[0][0]
    template = templates.get(table.name())
    if template is None:
        raise CheckError(f"{source}: no template {table.name()}")
    axes = []
    for number in (1, 2, 3):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        if index is None:
            raise CheckError(f"{source}: template {table.name()} has no index_{number}")
        if variable not in point:
            raise CheckError(f"{source}: no value given for {variable}")
        axes.append((numbers(" ".join(index), source), point[variable]))
    if len(axes) == 1:
        flat = [value for row in values for value in row]
        return interpolate(axes[0][0], flat, axes[0][1])
    if len(axes) == 2:
        rows = [interpolate(axes[1][0], row, axes[1][1]) for row in values]
        return interpolate(axes[0][0], rows, axes[0][1])
    raise CheckError(f"{source}: table {table.kind} has {len(axes)} axes")


def read_liberty(path):
    return LibertyCell(parse_liberty(read_text(path), str(path)), str(path))


# physical views

def read_lef(path):
    tokens = read_text(path).replace(";", " ; ").split()
    macro = None
    pins = {}
    size = None
    position = 0
    pin = None
    block = None
    layer = None
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "MACRO":
            if macro is not None:
                raise CheckError(f"{path}: more than one macro")
            macro = following
            position += 2
        elif token == "SIZE" and macro:
            if position + 3 >= len(tokens) or tokens[position + 2] != "BY":
                raise CheckError(f"{path}: unparsed SIZE")
            size = (float(tokens[position + 1]), float(tokens[position + 3]))
            position += 4
        elif token == "PIN" and macro and block is None:
            pin = following
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            position += 2
        elif token == "DIRECTION" and pin:
            pins[pin]["direction"] = following.lower()
            position += 2
        elif token == "USE" and pin:
            pins[pin]["use"] = following
            position += 2
        elif token in ("PORT", "OBS"):
            block = token
            position += 1
        elif token == "LAYER" and block:
            layer = following
            position += 2
        elif token == "RECT" and block:
            start = position + 1
            if tokens[start] == "MASK":
                start += 2
            try:
                rect = tuple(float(value) for value in tokens[start:start + 4])
            except ValueError:
                raise CheckError(f"{path}: unparsed RECT near {' '.join(tokens[position:position + 6])}")
            if block == "PORT":
                pins[pin]["shapes"].append((layer, rect))
            position = start + 4
        elif token in ("POLYGON", "PATH") and block == "PORT":
            raise CheckError(f"{path}: pin {pin} has a {token} shape, which the check does not read")
        elif token == "END":
            if block and following != pin:
                block = None
                layer = None
                position += 1
            elif pin and following == pin:
                pin = None
                position += 2
            else:
                position += 2
        else:
            position += 1
    if macro is None or size is None:
        raise CheckError(f"{path}: no macro with a SIZE")
    return {"macro": macro, "size": size, "pins": pins}


def read_def(path):
    unit = None
    die = None
    pins = {}
    statement = []
    in_pins = False
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    unit = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        raise CheckError(f"{path}: DIEAREA is not a rectangle")
                    die = values
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                add_def_pin(" ".join(statement), pins, path)
                statement = []
    if unit is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA line")
    if not in_pins:
        raise CheckError(f"{path}: no PINS section")
    scale = float(unit)
    size = ((die[2] - die[0]) / scale, (die[3] - die[1]) / scale)
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(value / scale for value in rect)) for layer, rect in pin["shapes"]]
    return {"die": size, "pins": pins}


def add_def_pin(text, pins, path):
    head = re.match(r"^- (\S+) \+ NET (\S+)", text)
    if not head:
        raise CheckError(f"{path}: unparsed pin {text[:100]}")
    if "+ SPECIAL" in text or "USE POWER" in text or "USE GROUND" in text:
        return
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    shapes = re.findall(r"\+ LAYER (\w+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    places = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not direction or not shapes or len(places) != 1:
        raise CheckError(f"{path}: pin {head.group(1)} has no single placed shape: {text[:100]}")
    x, y, orient = places[0]
    if orient != "N":
        raise CheckError(f"{path}: pin {head.group(1)} has orientation {orient}, which the check does not read")
    placed = []
    for layer, *corner in shapes:
        x1, y1, x2, y2 = (int(value) for value in corner)
        placed.append((layer, (int(x) + x1, int(y) + y1, int(x) + x2, int(y) + y2)))
    pins[head.group(1)] = {"direction": direction.group(1).lower(), "shapes": placed}


def read_netlist_ports(path):
    ports = {}
    in_module = False
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.strip()
            if not in_module:
                if re.match(rf"^module\s+{TOP}\b", words):
                    in_module = True
                continue
            match = re.match(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", words)
            if match:
                direction, left, right, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if left is None:
                        ports[name] = direction
                    else:
                        low, high = sorted((int(left), int(right)))
                        for bit in range(low, high + 1):
                            ports[f"{name}[{bit}]"] = direction
            elif re.match(r"^(wire|assign|[A-Za-z_]\w*\s+[\\A-Za-z_])", words) and ports:
                break
    if not in_module:
        raise CheckError(f"{path}: no module {TOP}")
    if not ports:
        raise CheckError(f"{path}: module {TOP} declares no ports")
    return ports


def read_pin_table(path):
    rows = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        reader = csv.DictReader(handle)
        wanted = ["port", "direction", "side", "layer", "x_um", "y_um"]
        if reader.fieldnames != wanted:
            raise CheckError(f"{path}: columns {reader.fieldnames}, not {wanted}")
        for number, row in enumerate(reader, start=2):
            try:
                point = (float(row["x_um"]), float(row["y_um"]))
            except (TypeError, ValueError):
                raise CheckError(f"{path} line {number}: unparsed position")
            if row["side"] not in SIDES:
                raise CheckError(f"{path} line {number}: side {row['side']}")
            rows.setdefault(row["port"], []).append(
                {"direction": row["direction"], "side": row["side"], "layer": row["layer"], "point": point})
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def side_of(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    near = POSITION_TOLERANCE_UM
    if abs(x1) <= near:
        return "west"
    if abs(x2 - width) <= near:
        return "east"
    if abs(y1) <= near:
        return "south"
    if abs(y2 - height) <= near:
        return "north"
    return "inside"


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def read_gds_extent(path):
    try:
        import klayout.db
    except ImportError as error:
        raise CheckError(f"the GDS reader is missing: {error}")
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}")
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} top cells")
    box = tops[0].dbbox()
    return tops[0].name, (box.left, box.bottom, box.right, box.top)


# constraints

def sdc_commands(text):
    return [" ".join(command.split()) for command in text.replace("\\\n", " ").splitlines()]


def strip_driving_cells(text):
    kept = [line for line in sdc_commands(text) if not line.startswith("set_driving_cell")]
    return "\n".join(kept) + "\n"


def output_load(commands, source):
    if any(command.startswith("set_input_transition") for command in commands):
        raise CheckError(f"{source}: set_input_transition found, and the timing check assumes ideal input slews")
    loads = [re.match(r"^set_load (\S+) \[all_outputs\]$", command) for command in commands]
    loads = [float(match.group(1)) for match in loads if match]
    if len(loads) != 1:
        raise CheckError(f"{source}: no single 'set_load VALUE [all_outputs]'")
    return loads[0]


def clock_periods(commands):
    periods = {}
    for command in commands:
        match = re.match(r"^create_clock -name (\S+) -period (\S+)", command)
        if match:
            periods[match.group(1)] = float(match.group(2))
    return periods


def scan_enable_case(commands):
    for command in commands:
        match = re.match(r"^set_case_analysis (\S+) \[get_ports \{?scan_en\}?\]$", command)
        if match:
            return match.group(1)
    return None


# comparisons

class Faults:
    def __init__(self):
        self.kinds = {}

    def add(self, kind, text):
        self.kinds.setdefault(kind, []).append(text)

    def count(self):
        return sum(len(texts) for texts in self.kinds.values())

    def lines(self):
        for kind, texts in self.kinds.items():
            for text in texts[:SHOWN_FAULTS]:
                yield f"FAULT {kind}: {text}"
            if len(texts) > SHOWN_FAULTS:
                yield f"FAULT {kind}: {len(texts) - SHOWN_FAULTS} more"


def check_files(views, expected_die, corners, faults):
    lef = read_lef(views / f"{LEVEL}.lef")
    layout = read_def(views / "fill.def")
    netlist = read_netlist_ports(views / f"{LEVEL}.v")
    power_netlist = read_netlist_ports(views / f"{LEVEL}_power.v")
    table = read_pin_table(views / f"{LEVEL}_pins.csv")
    liberty = {corner: read_liberty(views / f"{LEVEL}_{corner}.lib") for corner in corners}

    if lef["macro"] != TOP:
        faults.add("lef", f"macro {lef['macro']}, not {TOP}")
    for name, size in (("fill.def DIEAREA", layout["die"]), ("the floorplan", expected_die)):
        if any(abs(a - b) > POSITION_TOLERANCE_UM for a, b in zip(lef["size"], size)):
            faults.add("lef", f"SIZE {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um differs from "
                       f"{name} {size[0]:.3f} x {size[1]:.3f} um")

    lef_signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for supply in SUPPLIES:
        if supply not in lef["pins"] or not lef["pins"][supply]["shapes"]:
            faults.add("lef", f"no supply pin {supply}")
        if supply not in power_netlist:
            faults.add("netlist", f"{LEVEL}_power.v has no supply port {supply}")
    power_signals = {name: direction for name, direction in power_netlist.items() if name not in SUPPLIES}

    ports = netlist
    views_of_ports = {
        f"{LEVEL}.lef": {name: pin["direction"] for name, pin in lef_signals.items()},
        f"{LEVEL}_power.v": power_signals,
        f"{LEVEL}_pins.csv": {name: rows[0]["direction"] for name, rows in table.items()},
        "fill.def": {name: pin["direction"] for name, pin in layout["pins"].items()},
    }
    for corner, cell in liberty.items():
        views_of_ports[f"{LEVEL}_{corner}.lib"] = {name: pin[0] for name, pin in cell.pins.items()}
    for view, found in views_of_ports.items():
        for name in sorted(set(ports) - set(found)):
            faults.add("ports", f"{name} of {LEVEL}.v is missing from {view}")
        for name in sorted(set(found) - set(ports)):
            faults.add("ports", f"{name} of {view} is not a port of {LEVEL}.v")
        for name in sorted(set(ports) & set(found)):
            if found[name] != ports[name]:
                faults.add("ports", f"{name} is an {ports[name]} in {LEVEL}.v and an {found[name]} in {view}")

    for name in sorted(set(table) & set(lef_signals)):
        shapes = lef_signals[name]["shapes"]
        rows = table[name]
        if len(shapes) != len(rows):
            faults.add("pins", f"{name} has {len(shapes)} shapes in the LEF and {len(rows)} rows in the pin table")
            continue
        for (layer, rect), row in zip(sorted(shapes, key=lambda s: centre(s[1])), sorted(rows, key=lambda r: r["point"])):
            side = side_of(rect, lef["size"])
            point = centre(rect)
            if side == "inside":
                faults.add("pins", f"{name} on {layer} touches no edge of the LEF outline")
            elif side != row["side"] or layer != row["layer"]:
                faults.add("pins", f"{name} is on the {side} side on {layer} in the LEF and on the "
                           f"{row['side']} side on {row['layer']} in the pin table")
            elif max(abs(a - b) for a, b in zip(point, row["point"])) > POSITION_TOLERANCE_UM:
                faults.add("pins", f"{name} stands at {point[0]:.3f}, {point[1]:.3f} um in the LEF and at "
                           f"{row['point'][0]:.3f}, {row['point'][1]:.3f} um in the pin table")
    for name in sorted(set(table) & set(layout["pins"])):
        shapes = layout["pins"][name]["shapes"]
        for layer, rect in shapes:
            side = side_of(rect, layout["die"])
            if not any(row["side"] == side and row["layer"] == layer
                       and max(abs(a - b) for a, b in zip(centre(rect), row["point"])) <= POSITION_TOLERANCE_UM
                       for row in table[name]):
                faults.add("pins", f"{name} on {layer} at {centre(rect)[0]:.3f}, {centre(rect)[1]:.3f} um "
                           f"in fill.def has no matching row in the pin table")
    return {"ports": len(ports), "netlist_ports": ports, "lef_size": lef["size"], "die": layout["die"],
            "liberty": liberty}


def check_spef(path, rules, faults):
    header = []
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("*NAME_MAP") or len(header) > 40:
                    break
                header.append(line.strip())
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not header or not header[0].startswith("*SPEF"):
        raise CheckError(f"{path}: no SPEF header")
    if f'*DESIGN "{TOP}"' not in header:
        faults.add("spef", f"{path} is not of design {TOP}")
    noted = [re.match(r"^// extraction rules (\S+) sha256 (\w+)$", line) for line in header]
    noted = [match for match in noted if match]
    if len(noted) != 1:
        faults.add("spef", f"{path} does not name its extraction rules")
        return None
    named, digest = noted[0].groups()
    if pathlib.Path(named).resolve() != pathlib.Path(rules).resolve():
        faults.add("spef", f"{path} was extracted with {named}, not with {rules}")
    else:
        with open(rules, "rb") as handle:
            if hashlib.sha256(handle.read()).hexdigest() != digest:
                faults.add("spef", f"{path} was extracted with another version of {rules}")
    return named


def check_mode_sdc(views, sources, faults):
    for mode, source in sources.items():
        written = sdc_commands(read_text(views / f"{LEVEL}_{mode}.sdc"))
        wanted = clock_periods(sdc_commands(read_text(source)))
        found = clock_periods(written)
        if not wanted:
            raise CheckError(f"{source}: no create_clock")
        if found != wanted:
            faults.add("sdc", f"{LEVEL}_{mode}.sdc has the clocks {found}, and {source} {wanted}")
        case = scan_enable_case(written)
        if case != SCAN_ENABLE_BY_MODE.get(mode):
            faults.add("sdc", f"{LEVEL}_{mode}.sdc holds scan_en at {case}, not at {SCAN_ENABLE_BY_MODE.get(mode)}")


def check_gds(path, die, faults):
    name, extent = read_gds_extent(path)
    if name != TOP:
        faults.add("gds", f"{path} has the top cell {name}, not {TOP}")
    wanted = (0.0, 0.0, die[0], die[1])
    if max(abs(a - b) for a, b in zip(extent, wanted)) > POSITION_TOLERANCE_UM:
        faults.add("gds", f"{path} spans {extent}, not the die {wanted}")


# timing

TIMER_FIELDS = ("period", "slack", "start_arrival", "arrival")
ARCS_BY_DIRECTION = {"input": ("setup", "hold"), "output": ("late", "early")}
TRANSITIONS = ("rise", "fall")
DATA_ARC_TYPES = ("setup_rising", "hold_rising", "rising_edge")
CLOCK_ARC_TYPES = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
COMPARED_ROLES = {"check": ("setup", "hold"), "output": ("output_setup", "output_hold")}


class TimerRun:
    """What one or more timer sessions printed for their ports."""

    def __init__(self):
        self.paths = []
        self.through = []
        self.missing = []
        self.macro_starts = set()
        self.no_path = {}
        self.checked = 0

    def add(self, other):
        self.paths += other.paths
        self.through += other.through
        self.missing += other.missing
        self.macro_starts |= other.macro_starts
        self.no_path.update(other.no_path)
        self.checked += other.checked


def timer_fields(words):
    fields = {}
    for word in words:
        key, sign, value = word.partition("=")
        if not sign or not key:
            raise ValueError(word)
        fields[key] = value
    return fields


def parse_timer_output(text, source):
    """The lines that the timer script prints, each read in full; other lines are the timer's own messages."""
    unit = None
    fanin = None
    checked = None
    run = TimerRun()
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("unit", "missing", "macro_start", "output_fanin", "path", "through",
                                         "no_path", "checked"):
            continue
        try:
            if words[0] == "unit":
                if len(words) != 2:
                    raise ValueError(line)
                unit = float(words[1])
                continue
            fields = timer_fields(words[1:])
            if words[0] == "missing":
                run.missing.append(fields["port"])
            elif words[0] == "macro_start":
                run.macro_starts.add(fields["pin"])
            elif words[0] == "output_fanin":
                fanin = (int(fields["starts"]), int(fields["macros"]))
            elif words[0] == "no_path":
                run.no_path[fields["port"]] = int(fields["reach"])
            elif words[0] == "checked":
                checked = int(fields["ports"])
            elif words[0] == "through":
                for key in ("start_arrival", "arrival"):
                    fields[key] = float(fields[key])
                for key in ("port", "transition", "delay", "end", "end_transition"):
                    if not fields.get(key):
                        raise KeyError(key)
                if fields["delay"] not in ("max", "min") or fields["end_transition"] not in TRANSITIONS:
                    raise ValueError(line)
                run.through.append(fields)
            else:
                for key in TIMER_FIELDS:
                    fields[key] = float(fields[key])
                for key in ("port", "direction", "transition", "delay", "kind", "role", "clock", "start_cell",
                            "end_cell"):
                    if not fields.get(key):
                        raise KeyError(key)
                run.paths.append(fields)
        except (KeyError, ValueError):
            raise CheckError(f"{source}: unparsed timer line {line[:120]}")
    if unit is None:
        raise CheckError(f"{source}: the timer printed no time unit")
    if fanin is None:
        raise CheckError(f"{source}: the timer printed no fan-in of the outputs")
    if checked is None:
        raise CheckError(f"{source}: the timer stopped before the end of its ports")
    if fanin[1] != len(run.macro_starts):
        raise CheckError(f"{source}: the timer counted {fanin[1]} SRAM pins and listed {len(run.macro_starts)}")
    run.checked = checked
    for path in run.paths:
        for key in TIMER_FIELDS:
            path[key] /= unit
    for path in run.through:
        for key in ("start_arrival", "arrival"):
            path[key] /= unit
    return run


def port_timing(paths, port, clock):
    """The block's own figures for one port: setup and hold requirements of an input, and the latest and
    earliest clock-to-output delays of an output, by transition, in ps from the clock's edge at the clock port."""
    figures = {}
    for path in paths:
        if path["port"] != port or path["clock"] != clock:
            continue
        macro = path["start_cell"].startswith(MACRO_PREFIX) or path["end_cell"].startswith(MACRO_PREFIX)
        transition = path["transition"]
        if path["direction"] == "input" and path["kind"] == "check":
            if path["role"] == "setup":
                value = path["period"] - path["start_arrival"] - path["slack"]
                arc = "setup"
            elif path["role"] == "hold":
                value = path["start_arrival"] - path["slack"]
                arc = "hold"
            else:
                continue
            better = max
        elif path["direction"] == "output" and path["kind"] == "output":
            value = path["arrival"]
            arc = "late" if path["delay"] == "max" else "early"
            better = max if arc == "late" else min
        else:
            continue
        key = (arc, transition)
        if key not in figures or better(value, figures[key][0]) == value:
            figures[key] = (value, macro)
    return figures


def liberty_timing(cell, port, clock, load):
    figures = {}
    if port not in cell.pins:
        return figures
    direction = cell.pins[port][0]
    if direction == "input":
        for arc, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
            groups = cell.arcs(port, timing_type, clock)
            if len(groups) > 1:
                raise CheckError(f"{cell.source}: {len(groups)} {timing_type} groups on {port}")
            for group in groups:
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                for transition in TRANSITIONS:
                    figures[(arc, transition)] = cell.table(group, f"{transition}_constraint", point)
    elif direction == "output":
        for group in cell.arcs(port, "rising_edge", clock):
            arc = "early" if "sdf_cond" in group.attributes else "late"
            if any(key[0] == arc for key in figures):
                raise CheckError(f"{cell.source}: two {arc} rising_edge groups on {port}")
            # the load axis counts the net's whole capacitance, the block's own port wire included, which
            # the view gives as the pin's capacitance and a timer adds to the outside load
            pin_capacitance = cell.pins[port][1].attributes.get("capacitance")
            if pin_capacitance is None:
                raise CheckError(f"{cell.source}: output {port} has no capacitance")
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": load + float(pin_capacitance)}
            for transition in TRANSITIONS:
                figures[(arc, transition)] = cell.table(group, f"cell_{transition}", point)
    return figures


def view_clocks(cell, port, faults, corner):
    """The clocks of a port's data arcs in the view; an arc of any other kind is a fault, since none is compared."""
    clocks = set()
    if port not in cell.pins:
        return clocks
    for timing in cell.pins[port][1].children("timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        if kind in DATA_ARC_TYPES:
            clocks.add(timing.attributes.get("related_pin"))
        elif kind == "combinational" and cell.pins[port][0] == "output":
            continue
        else:
            faults.add("timing", f"{corner}: {port} has a {kind} arc in {LEVEL}_{corner}.lib, which the check does not "
                       f"compare")
    return clocks


def check_clock_arcs(cell, clocks, corner, faults):
    """A clock port carries only clock arcs, which the check reads no further."""
    for port in sorted(clocks):
        if port not in cell.pins:
            faults.add("timing", f"{corner}: {LEVEL}_{corner}.lib has no clock port {port}")
            continue
        for timing in cell.pins[port][1].children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in CLOCK_ARC_TYPES:
                faults.add("timing", f"{corner}: clock port {port} has a {kind} arc in {LEVEL}_{corner}.lib, which the "
                           f"check does not compare")


def derates(commands, source):
    """The design-wide late and early derates, which must be equal for cell and net delays."""
    found = {}
    for command in commands:
        match = re.match(r"^set_timing_derate -(early|late) -(cell|net)_delay (\S+)$", command)
        if match:
            found[(match.group(1), match.group(2))] = float(match.group(3))
    factors = {}
    for side in ("early", "late"):
        cell = found.get((side, "cell"), 1.0)
        net = found.get((side, "net"), 1.0)
        if cell != net:
            raise CheckError(f"{source}: the {side} cell and net derates differ, so no one factor scales an arc")
        factors[side] = cell
    return factors


def view_derates(path):
    """The derates that the view says its clock-to-output arcs carry, from its opening comments."""
    try:
        with open(path) as handle:
            head = "".join(handle.readline() for _ in range(5))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    match = re.search(r"clock-to-output arcs derated as the constraints derate the block: "
                      r"late (\S+), early (\S+)\.", head)
    if not match:
        return None
    return {"late": float(match.group(1)), "early": float(match.group(2))}


def check_view_derates(views, corners, factors, faults):
    for corner in corners:
        found = view_derates(views / f"{LEVEL}_{corner}.lib")
        if found != factors:
            faults.add("derate", f"{LEVEL}_{corner}.lib says its clock-to-output arcs carry the derates {found}, "
                       f"and the constraints give {factors}")


def compare_timing(corner, cell, run, ports, load, limits, faults):
    """Every arc of every port in the view against the block's timing, both with the constraints' derates.
    Optimism is what the view promises beyond the block's timing. Returns the compared arcs, and the ports that
    neither reaches a timing endpoint nor has an arc, and those that the timer times under a path exception alone."""
    rows = []
    unreached = []
    excepted = []
    for port in run.missing:
        faults.add("timing", f"{corner}: the timer has no port {port}")
    # the clock-to-output arcs carry the cells' derate alone, which a path from an SRAM would exceed
    for pin in sorted(run.macro_starts):
        faults.add("timing", f"{corner}: {pin} starts a path to an output, so the view's derate of that output "
                   f"is short of the SRAM's")
    paths_of = {}
    for path in run.paths:
        paths_of.setdefault(path["port"], []).append(path)
    for port in sorted(set(paths_of) - set(ports)):
        faults.add("timing", f"{corner}: the timer gave paths of {port}, which is no port under check")

    for port, direction in sorted(ports.items()):
        if port in run.missing:
            continue
        clocks = view_clocks(cell, port, faults, corner)
        paths = paths_of.get(port, [])
        if direction not in ARCS_BY_DIRECTION:
            faults.add("timing", f"{corner}: {port} is an {direction} port, whose arcs the check does not compare")
            continue
        if not paths:
            if port not in run.no_path:
                faults.add("timing", f"{corner}: the timer printed nothing for {port}")
            elif clocks:
                faults.add("timing", f"{corner}: {LEVEL}_{corner}.lib has arcs from {', '.join(sorted(clocks))} on "
                           f"{port}, and the timer found no path")
            elif run.no_path[port]:
                faults.add("timing", f"{corner}: {port} reaches {run.no_path[port]} timing points, but the timer "
                           f"found no path and {LEVEL}_{corner}.lib has no arc")
            else:
                unreached.append(port)
            continue
        for path in paths:
            if path["direction"] != direction:
                faults.add("timing", f"{corner}: {port} is an {direction} port, and the timer read it as "
                           f"{path['direction']}")
                break
            if path["kind"] in COMPARED_ROLES and path["role"] not in COMPARED_ROLES[path["kind"]]:
                faults.add("timing", f"{corner}: {port} has a {path['kind']} path of role {path['role']}, which "
                           f"the check does not compare")
            elif path["kind"] not in COMPARED_ROLES and path["kind"] != "path_delay":
                faults.add("timing", f"{corner}: {port} has a path of kind {path['kind']}, which the check does "
                           f"not compare")
        timed = [path for path in paths if path["kind"] in COMPARED_ROLES]
        if not timed:
            if all(path["kind"] == "path_delay" for path in paths):
                excepted.append(port)
            continue
        for clock in sorted(clocks | {path["clock"] for path in timed}):
            view = liberty_timing(cell, port, clock, load)
            block = port_timing(timed, port, clock)
            for arc in ARCS_BY_DIRECTION[direction]:
                for transition in TRANSITIONS:
                    key = (arc, transition)
                    if key not in view or key not in block:
                        where = f"{LEVEL}_{corner}.lib" if key not in view else "the timer"
                        faults.add("timing", f"{corner}: {port} {arc} {transition} from {clock} is missing from "
                                   f"{where}")
                        continue
                    value, macro = block[key]
                    optimism = view[key] - value if arc == "early" else value - view[key]
                    limit = limits["optimism"] if optimism >= 0 else limits["pessimism"]
                    bound = limit[0] + limit[1] / 100 * abs(value)
                    rows.append((port, corner, arc, transition, view[key], value, optimism, bound, macro))
                    if abs(optimism) > bound:
                        sense = "optimistic" if optimism >= 0 else "pessimistic"
                        faults.add("timing", f"{corner}: {port} {arc} {transition} is {view[key]:.1f} ps in "
                                   f"{LEVEL}_{corner}.lib and {value:.1f} ps in the block's timing, {abs(optimism):.1f} ps "
                                   f"{sense} (limit {bound:.1f})")
    return rows, unreached, excepted


def hold_free_inputs(commands):
    """The input ports whose paths the constraints take out of every hold check, so that the block's timing has
    no early path of theirs."""
    ports = set()
    for command in commands:
        match = re.match(r"^set_false_path -hold -from \[get_ports \{?([^\]\}]+)\}?\]$", command)
        if match:
            ports.update(match.group(1).split())
    return ports


def compare_through(corner, cell, run, load, limits, faults, hold_free=frozenset(), skipped=None):
    """Every combinational arc of the view, from an input to an output, against the block's delay of that path,
    the latest for the late arc and the earliest for the early one, at the output's transition. Each path of
    the block from an input to an output needs such an arc. An early arc from an input that the constraints
    take out of hold checks has no early path to compare, and is listed in skipped."""
    block = {}
    for path in run.through:
        arc = "late" if path["delay"] == "max" else "early"
        key = (path["port"], path["end"], arc, path["end_transition"])
        value = path["arrival"] - path["start_arrival"]
        better = max if arc == "late" else min
        block[key] = better(value, block[key]) if key in block else value
    rows = []
    seen = set()
    for port, (direction, group) in sorted(cell.pins.items()):
        for timing in group.children("timing"):
            if timing.attributes.get("timing_type", "combinational") != "combinational":
                continue
            if direction != "output":
                continue
            related = timing.attributes.get("related_pin")
            arc = "early" if "sdf_cond" in timing.attributes else "late"
            pin_capacitance = group.attributes.get("capacitance")
            if pin_capacitance is None:
                raise CheckError(f"{cell.source}: output {port} has no capacitance")
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": load + float(pin_capacitance)}
            for transition in TRANSITIONS:
                key = (related, port, arc, transition)
                if key in seen:
                    raise CheckError(f"{cell.source}: two {arc} combinational groups from {related} on {port}")
                seen.add(key)
                view = cell.table(timing, f"cell_{transition}", point)
                if key not in block and arc == "early" and related in hold_free and skipped is not None:
                    skipped.append(f"{port} {arc} {transition} from {related}")
                    continue
                if key not in block:
                    faults.add("timing", f"{corner}: {port} {arc} {transition} from {related} is missing from the timer")
                    continue
                value = block[key]
                optimism = view - value if arc == "early" else value - view
                limit = limits["optimism"] if optimism >= 0 else limits["pessimism"]
                bound = limit[0] + limit[1] / 100 * abs(value)
                rows.append((f"{port} from {related}", corner, f"through {arc}", transition, view, value, optimism,
                             bound, False))
                if abs(optimism) > bound:
                    sense = "optimistic" if optimism >= 0 else "pessimistic"
                    faults.add("timing", f"{corner}: {port} {arc} {transition} from {related} is {view:.1f} ps in "
                               f"{LEVEL}_{corner}.lib and {value:.1f} ps in the block's timing, {abs(optimism):.1f} "
                               f"ps {sense} (limit {bound:.1f})")
    for related, port, arc, transition in sorted(set(block) - seen):
        faults.add("timing", f"{corner}: {port} {arc} {transition} from {related} is missing from {LEVEL}_{corner}.lib")
    return rows


def split_ports(ports, count):
    """The ports in up to count groups, with the inputs dealt out first, since each takes the timer far longer
    than an output."""
    inputs = sorted(name for name, direction in ports.items() if direction == "input")
    others = sorted(name for name, direction in ports.items() if direction != "input")
    groups = [[] for _ in range(max(1, count))]
    for index, name in enumerate(inputs + others):
        groups[index % len(groups)].append(name)
    return [group for group in groups if group]


def run_timer(command, script, corner, part, liberty, views, sdc, ports, work, timeout):
    log = work / f"timing_{corner}_{part}.log"
    environment = dict(os.environ)
    environment.update({
        "RXE_CHECK_LIBERTY": " ".join(liberty),
        "RXE_TOP": TOP,
        "RXE_CHECK_NETLIST": str(views / f"{LEVEL}.v"),
        "RXE_CHECK_SPEF": str(views / f"{LEVEL}.spef"),
        "RXE_CHECK_SDC": str(sdc),
        "RXE_CHECK_PORTS": " ".join(ports),
        "RXE_SCAN_EN": "0",
    })
    try:
        result = subprocess.run(command.split() + [str(script)], env=environment, capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the timer at the {corner} corner, part {part}, ran past {timeout} s")
    except OSError as error:
        raise CheckError(f"the timer did not start: {error}")
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors:
        raise CheckError(f"the timer at the {corner} corner, part {part}, failed (exit {result.returncode}), see "
                         f"{log}: {errors[0] if errors else ''}")
    run = parse_timer_output(result.stdout, str(log))
    if run.checked != len(ports):
        raise CheckError(f"{log}: the timer went through {run.checked} of its {len(ports)} ports")
    return run


def clock_ports(commands, source):
    ports = {}
    for command in commands:
        if not command.startswith("create_clock"):
            continue
        match = re.match(r"^create_clock -name (\S+) -period \S+ \[get_ports \{?([^\s{}\[\]]+)\}?\]$", command)
        if not match:
            raise CheckError(f"{source}: unparsed clock '{command}'")
        ports[match.group(2)] = match.group(1)
    if not ports:
        raise CheckError(f"{source}: no create_clock")
    return ports


def summary(rows, corners):
    """The number of arcs of each corner and kind, with the most optimistic and the most pessimistic."""
    lines = []
    for corner in corners:
        for arc in ("setup", "hold", "late", "early", "through late", "through early"):
            chosen = [row for row in rows if row[1] == corner and row[2] == arc]
            if not chosen:
                lines.append(f"{corner:6} {arc:6} {0:6}")
                continue
            high = max(chosen, key=lambda row: row[6])
            low = min(chosen, key=lambda row: row[6])
            lines.append(f"{corner:6} {arc:6} {len(chosen):6} {high[6]:+8.1f} {high[0] + ' ' + high[3]:22} "
                         f"{low[6]:+8.1f} {low[0] + ' ' + low[3]:22}")
    return lines


def write_rows(path, rows):
    with open(path, "w") as handle:
        handle.write("port\tcorner\tarc\tedge\tview_ps\tblock_ps\toptimism_ps\tlimit_ps\tsram\n")
        for port, corner, arc, transition, view, block, optimism, bound, macro in rows:
            handle.write(f"{port}\t{corner}\t{arc}\t{transition}\t{view:.2f}\t{block:.2f}\t{optimism:+.2f}\t"
                         f"{bound:.1f}\t{'yes' if macro else 'no'}\n")


def main():
    global LEVEL, TOP
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--level", default=LEVEL, help="level whose views these are, which names their files")
    parser.add_argument("--top", default=TOP, help="module, LEF macro, Liberty cell and GDS cell of the level")
    parser.add_argument("--die", required=True, help="WIDTHxHEIGHT in um")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBERTY"),
                        help="corner name and the cell and macro Liberty files of that corner")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--rules", required=True)
    parser.add_argument("--optimism", nargs=2, type=float, required=True, metavar=("PS", "PERCENT"),
                        help="largest difference by which the view may promise more than the block's timing")
    parser.add_argument("--pessimism", nargs=2, type=float, required=True, metavar=("PS", "PERCENT"))
    parser.add_argument("--timer", required=True)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=1, help="timer sessions at once, shared out among the corners")
    parser.add_argument("--timeout", type=int, default=1800, help="longest run of one timer session, in s")
    arguments = parser.parse_args()
    LEVEL = arguments.level
    TOP = arguments.top

    began = time.monotonic()
    faults = Faults()
    try:
        width, height = (float(value) for value in arguments.die.split("x"))
        corners = {name: files.split() for name, files in arguments.corner}
        if sorted(corners) != sorted(CORNERS):
            raise CheckError(f"the corners {', '.join(corners)} are not the views' corners {', '.join(CORNERS)}")
        modes = dict(arguments.mode)
        arguments.work.mkdir(parents=True, exist_ok=True)

        figures = check_files(arguments.views, (width, height), list(corners), faults)
        print(f"ports: {figures['ports']} in the netlist, checked in the LEF, both netlists, "
              f"{', '.join(f'{LEVEL}_{corner}.lib' for corner in corners)}, the pin table and fill.def")
        print(f"size: LEF {figures['lef_size'][0]:.3f} x {figures['lef_size'][1]:.3f} um, "
              f"die {figures['die'][0]:.3f} x {figures['die'][1]:.3f} um, floorplan {width:.3f} x {height:.3f} um")
        rules = check_spef(arguments.views / f"{LEVEL}.spef", arguments.rules, faults)
        print(f"parasitics: {LEVEL}.spef from {rules}, one set of rules read at every corner")
        check_mode_sdc(arguments.views, modes, faults)
        print(f"constraints: {', '.join(f'{LEVEL}_{mode}.sdc' for mode in modes)} against their sources")
        check_gds(arguments.views / f"{LEVEL}.gds", figures["die"], faults)
        print(f"layout: {LEVEL}.gds top cell and extent")

        source = modes.get("func")
        if source is None:
            raise CheckError("no functional mode given")
        text = strip_driving_cells(read_text(source))
        commands = sdc_commands(text)
        if any(command.startswith("set_driving_cell") for command in commands):
            raise CheckError("set_driving_cell is left in the timing check's constraints")
        load = output_load(commands, source)
        factors = derates(commands, source)
        check_view_derates(arguments.views, list(corners), factors, faults)
        sdc = arguments.work / "func_undriven.sdc"
        sdc.write_text(text)

        # every port but the clocks, whose clock tree paths are not compared
        clocks = clock_ports(commands, source)
        for port in clocks:
            if figures["netlist_ports"].get(port) != "input":
                raise CheckError(f"{source}: clock port {port} is no input of {LEVEL}.v")
        ports = {name: direction for name, direction in figures["netlist_ports"].items() if name not in clocks}
        groups = split_ports(ports, arguments.jobs // len(corners))

        script = pathlib.Path(__file__).with_suffix(".tcl")
        timer_began = time.monotonic()
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            sessions = {(corner, part): pool.submit(run_timer, arguments.timer, script, corner, part, liberty,
                                                    arguments.views, sdc, group, arguments.work, arguments.timeout)
                        for corner, liberty in corners.items() for part, group in enumerate(groups)}
            results = {corner: TimerRun() for corner in corners}
            for (corner, part), session in sessions.items():
                results[corner].add(session.result())
        timer_seconds = time.monotonic() - timer_began
        rows = []
        unreached = {}
        excepted = {}
        skipped = {}
        for corner, run in results.items():
            check_clock_arcs(figures["liberty"][corner], clocks, corner, faults)
            found, unreached[corner], excepted[corner] = compare_timing(
                corner, figures["liberty"][corner], run, ports, load,
                {"optimism": arguments.optimism, "pessimism": arguments.pessimism}, faults)
            rows += found
            skipped[corner] = []
            rows += compare_through(corner, figures["liberty"][corner], run, load,
                                    {"optimism": arguments.optimism, "pessimism": arguments.pessimism}, faults,
                                    hold_free_inputs(commands), skipped[corner])
        table = arguments.work / "view_arcs.tsv"
        write_rows(table, rows)
    except CheckError as error:
        print(f"FAULT check could not run: {error}")
        return 1

    print(f"timing: view against the block's timing at zero input slew and {load:g} fF, both with the derates "
          f"{factors['late']:g} (late) and {factors['early']:g} (early)")
    print(f"timer: {len(sessions)} sessions, {len(groups)} a corner, in {timer_seconds:.0f} s")
    print(f"clock ports, whose clock tree paths are not compared: {', '.join(sorted(clocks))}")
    for corner in corners:
        compared = len({row[0] for row in rows if row[1] == corner})
        print(f"{corner}: {compared} of {len(ports)} ports compared, "
              f"{sum(1 for row in rows if row[1] == corner)} arcs")
        if unreached[corner]:
            print(f"{corner}: {len(unreached[corner])} ports reach no timing point and have no arc: "
                  f"{' '.join(unreached[corner])}")
        if skipped[corner]:
            print(f"{corner}: {len(skipped[corner])} early combinational arcs are not compared, since the constraints "
                  f"set no hold check from their input: {', '.join(skipped[corner])}")
        if excepted[corner]:
            print(f"{corner}: {len(excepted[corner])} ports are timed under set_max_delay alone, which a view's "
                  f"setup arc does not carry, and are not compared: {' '.join(excepted[corner])}")
    counts = ", ".join(f"{len(run.macro_starts)} ({corner})" for corner, run in results.items())
    print(f"SRAM pins among the start points of the outputs: {counts}")
    print(f"limits: optimism {arguments.optimism[0]:g} ps + {arguments.optimism[1]:g}%, "
          f"pessimism {arguments.pessimism[0]:g} ps + {arguments.pessimism[1]:g}% of the block's figure")
    print(f"{'corner':6} {'arc':6} {'arcs':>6} {'most optimistic (ps)':>31} {'most pessimistic (ps)':>31}")
    for line in summary(rows, corners):
        print(line)
    estimates = sum(1 for row in rows if row[-1])
    if estimates:
        print(f"{estimates} arcs are estimates, whose block path starts or ends at an SRAM with a typical-only view")
    print(f"every arc: {table}")
    for line in faults.lines():
        print(line)
    print(f"views check took {time.monotonic() - began:.0f} s")
    if faults.count():
        print(f"views: {faults.count()} faults")
        return 1
    print(f"views: pass, {len(rows)} arcs within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
