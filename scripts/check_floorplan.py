#!/usr/bin/env python3

import argparse
import copy
import os
import re
import sys

MASTERS = {"symbol": "fakeram_256x128", "context": "fakeram7_64x256", "fifo": "fakeram_256x64"}
KINDS = ("symbol", "context", "fifo")
TOP_SIGNAL_LAYER = 7
TOLERANCE = 5
UNIT_SHARE = 0.9
READ_BAND_FILL = 0.6
ENCODER_REACH = 0.25
SPARE_SHARE = (0.015, 0.025)
SPARE_NORTH_SHARE = 0.4
REVISION_BITS = 8
REVISION_REACH = 5.0


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^set (\w+) (\S+)$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    needed = ["target_utilization", "aspect_ratio", "west_strip_width", "min_channel_width", "pin_halo", "edge_halo",
              "site_width", "read_band_height", "signal_layers", "clock_layers", "scan_chains_clk", "scan_chains_hclk"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise CheckError(f"{path} lacks the settings {', '.join(missing)}")
    return settings


def read_lefs(folder):
    sizes = {}
    outputs = {}
    names = sorted(name for name in os.listdir(folder) if name.endswith(".lef"))
    if not names:
        raise CheckError(f"no LEF files in {folder}")
    for name in names:
        macro = None
        pin = None
        for line in read_text(os.path.join(folder, name)).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, outputs


def read_def(path):
    text = read_text(path)
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": set()}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA line")
    design["unit"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, _, count_x, count_y, step_x, _ = match.groups()
        design["rows"].append((int(x), int(y), int(count_x) * int(step_x) if int(count_x) > 1 else 54, int(count_y)))
    if not design["rows"]:
        raise CheckError(f"{path} has no rows")

    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        if match:
            sections[name] = (int(match.group(1)), match.group(2))
        elif name != "SPECIALNETS" or not path.endswith("floorplan.def"):
            raise CheckError(f"{path} has no {name} section")

    count, body = sections["COMPONENTS"]
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|FIRM|COVER|UNPLACED)"
                         r"(?: \( (-?\d+) (-?\d+) \) (\w+))?)?(?: \+ \w+.*)?$", statement)
        if not match:
            raise CheckError(f"unparsed component: {statement[:120]}")
        name, master, status, x, y, orient = match.groups()
        design["components"][name] = {
            "master": master, "status": status or "UNPLACED",
            "x": int(x) if x else None, "y": int(y) if y else None, "orient": orient}
    if len(design["components"]) != count:
        raise CheckError(f"{path} lists {count} components and holds {len(design['components'])}")

    count, body = sections["PINS"]
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        name = re.match(r"^- (\S+) \+ NET (\S+)", statement)
        if not name:
            raise CheckError(f"unparsed pin: {statement[:120]}")
        if " + SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["pins"][name.group(1)] = {
            "net": name.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None}

    count, body = sections["NETS"]
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"^- (\S+)((?: \( \S+ \S+ \))*)", statement)
        if not match:
            raise CheckError(f"unparsed net: {statement[:120]}")
        terms = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        design["nets"][match.group(1)] = terms

    if "SPECIALNETS" in sections:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d)", sections["SPECIALNETS"][1]))
    return design


def layer_number(name):
    match = re.match(r"^M(\d)$", name or "")
    if not match:
        raise CheckError(f"unknown layer {name}")
    return int(match.group(1))


# instance path of the core below a derivative's top, found from the report fifo's sram
CORE_PREFIX = ""


def plain(name):
    name = name.replace("\\", "")
    return name[len(CORE_PREFIX):] if name.startswith(CORE_PREFIX) else name


def core_prefix(design):
    for name, item in design["components"].items():
        if item["master"] == MASTERS["fifo"]:
            match = re.match(r"^(.*?)report\.", name.replace("\\", ""))
            if match:
                return match.group(1)
    raise CheckError("no report fifo sram to find the core's instance path")


class Checker:
    def __init__(self, design, settings, sizes, outputs, chains, stage):
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.outputs = outputs
        self.chains = chains
        self.stage = stage
        self.faults = []
        self.figures = {}

    def fault(self, text):
        self.faults.append(text)

    def um(self, value):
        return value / self.design["unit"]

    def box(self, name):
        item = self.design["components"][name]
        width, height = self.sizes[item["master"]]
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = self.um(item["x"])
        y0 = self.um(item["y"])
        return x0, y0, x0 + width, y0 + height

    def run(self):
        self.check_outline()
        self.check_macros()
        self.check_rows()
        self.check_pins()
        self.check_layers()
        if self.stage != "floorplan":
            self.check_chains()
            self.check_units()
            self.check_spares()
        return self.faults

    def check_spares(self):
        """Spare groups counted apart from the design's cells, each gate input on its group's tie-low cell, and a tie
        cell of the other kind beside each revision tie cell."""
        placed = 0
        spares = {}
        for name, item in self.design["components"].items():
            if item["master"] in MASTERS.values() or item["master"].startswith(("TAPCELL", "FILLER")):
                continue
            placed += 1
            group = re.match(r"^spare_([a-z]+)_(\d+)_", name)
            if group:
                spares.setdefault(group.groups(), []).append(name)
        total = sum(len(members) for members in spares.values())
        if not total:
            self.fault("no spare cells")
            return
        share = total / placed
        north = sum(len(members) for (band, _), members in spares.items() if band == "north") / total
        self.figures["spare_cells"] = total
        self.figures["spare_groups"] = len(spares)
        self.figures["spare_share_pct"] = f"{100 * share:.2f}"
        self.figures["design_cells"] = placed - total
        for band in sorted({band for band, _ in spares}):
            self.figures[f"spare_groups_{band}"] = sum(1 for key in spares if key[0] == band)
        if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
            self.fault(f"spares are {100 * share:.2f}% of the placed cells, expected {100 * SPARE_SHARE[0]:.1f} "
                       f"to {100 * SPARE_SHARE[1]:.1f}%")
        if north < SPARE_NORTH_SHARE:
            self.fault(f"the north band holds {100 * north:.1f}% of the spares, expected {100 * SPARE_NORTH_SHARE:.0f}% or more")
        net_of = {}
        for net, terms in self.design["nets"].items():
            for component, pin in terms:
                net_of[(component, pin)] = net
        for (band, index), members in spares.items():
            low = f"spare_{band}_{index}_tie_low"
            tied = net_of.get((low, "L"))
            if low not in members or tied is None:
                self.fault(f"spare group {band} {index} has no tie-low cell driving a net")
                continue
            for name in members:
                master = self.design["components"][name]["master"]
                if master.startswith(("TIE", "SDF")):
                    continue
                inputs = [pin for component, pin in self.design["nets"].get(tied, []) if component == name]
                if not inputs:
                    self.fault(f"spare gate {name} has no input on its group's tie-low cell")
        revision = [name for name in self.design["components"] if re.search(r"u_revision\.bits", plain(name))]
        partners = [name for name in self.design["components"] if name.startswith("spare_revision_")]
        self.figures["revision_ties"] = f"{len(revision)} with {len(partners)} beside them"
        if len(revision) != REVISION_BITS or len(partners) != REVISION_BITS:
            self.fault(f"{len(revision)} revision tie cells and {len(partners)} beside them, expected {REVISION_BITS} each")
            return
        for name in revision:
            bit = re.search(r"bits\[(\d+)\]", plain(name)).group(1)
            partner = f"spare_revision_{bit}"
            if partner not in self.design["components"]:
                self.fault(f"revision bit {bit} has no tie cell beside it")
                continue
            kinds = {self.design["components"][name]["master"][:5], self.design["components"][partner]["master"][:5]}
            if kinds != {"TIEHI", "TIELO"}:
                self.fault(f"revision bit {bit} and the cell beside it are not a tie-high and a tie-low cell")
            a, b = self.box(name), self.box(partner)
            if abs(a[0] - b[0]) + abs(a[1] - b[1]) > REVISION_REACH:
                self.fault(f"the tie cell beside revision bit {bit} is more than {REVISION_REACH} um away")

    def check_units(self):
        """Each state group's logic in its own two channels, with room in the rows beside the read pins, and its
        chunk encoders in the south band under it.

        The south band is shared out by the cell area of its units around the macros that stand in it, so an
        encoder may reach under a neighbouring group by a quarter of a group's width.
        """
        if not hasattr(self, "band") or len(self.channels) != 2 * len(self.group_spans):
            self.fault("no macro band and channels to hold the units to")
            return
        groups = len(self.group_spans)
        reach = {}
        for group, (west, east) in self.group_spans.items():
            extra = ENCODER_REACH * (east - west)
            reach[group] = (west - extra, east + extra)
        inside = {}
        read_band = (self.band[0], self.band[0] + float(self.settings["read_band_height"]))
        halo = float(self.settings["pin_halo"])
        fill = [0.0] * len(self.channels)
        for name, item in self.design["components"].items():
            if item["x"] is None or item["master"] in MASTERS.values():
                continue
            x0, y0, x1, y1 = self.box(name)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if read_band[0] <= y <= read_band[1] and not item["master"].startswith(("TAPCELL", "FILLER")):
                for index, (a, b) in enumerate(self.channels):
                    if a <= x <= b:
                        fill[index] += (x1 - x0) * (y1 - y0)
            if re.match(r"^(BUF|INV|HB|CKINV|CKBUF)", item["master"]):
                continue
            bare = plain(name)
            state = re.match(r"^groups\[(\d+)\]\.", bare)
            chunk = re.match(r"^report\.chunks\[(\d+)\]\.", bare)
            if not state and not chunk:
                continue
            if state:
                group = int(state.group(1))
                key = f"state_group_{group}"
                spans = self.channels[2 * group:2 * group + 2]
                held = self.band[0] <= y <= self.band[1] and any(a - 1.0 <= x <= b + 1.0 for a, b in spans)
            else:
                group = int(chunk.group(1)) % groups
                key = f"encoder_{group}"
                west, east = reach[group]
                held = y < self.band[0] and west - 1.0 <= x <= east + 1.0
            counts = inside.setdefault(key, [0, 0])
            counts[0] += held
            counts[1] += 1
        for group in range(groups):
            for key in (f"state_group_{group}", f"encoder_{group}"):
                held, total = inside.get(key, (0, 0))
                if total == 0:
                    self.fault(f"no cells of {key}")
                    continue
                share = held / total
                self.figures[f"{key}_placed_pct"] = f"{100 * share:.1f}"
                if share < UNIT_SHARE:
                    self.fault(f"{100 * share:.1f}% of the {total} cells of {key} lie in its place, "
                               f"expected {100 * UNIT_SHARE:.0f}%")
        for index, (a, b) in enumerate(self.channels):
            rows = (b - a - 2 * halo) * (read_band[1] - read_band[0])
            share = fill[index] / rows
            self.figures[f"channel_{index}_read_band_fill_pct"] = f"{100 * share:.1f}"
            if share > READ_BAND_FILL:
                self.fault(f"cells fill {100 * share:.1f}% of the rows beside the read pins in channel {index}, "
                           f"at most {100 * READ_BAND_FILL:.0f}%")

    def check_outline(self):
        rows = self.design["rows"]
        unit = self.design["unit"]
        self.core = (min(row[0] for row in rows) / unit, min(row[1] for row in rows) / unit,
                     max(row[0] + row[2] for row in rows) / unit, max(row[1] for row in rows) / unit + 0.27)
        width = self.core[2] - self.core[0]
        height = self.core[3] - self.core[1]
        ratio = width / height
        self.figures["core_um"] = f"{width:.2f} x {height:.2f}"
        if abs(ratio - float(self.settings["aspect_ratio"])) > 0.01 * float(self.settings["aspect_ratio"]):
            self.fault(f"core aspect ratio {ratio:.3f}, target {self.settings['aspect_ratio']}")
        area = 0.0
        for item in self.design["components"].values():
            if item["master"] not in self.sizes:
                raise CheckError(f"no LEF size for {item['master']}")
            cell_width, cell_height = self.sizes[item["master"]]
            area += cell_width * cell_height
        utilization = area / (width * height)
        self.figures["utilization_pct"] = f"{100 * utilization:.1f}"
        target = float(self.settings["target_utilization"])
        if self.stage == "floorplan":
            if not target - 0.01 <= utilization <= target + 0.02:
                self.fault(f"utilization {utilization:.3f} at the floorplan, target {target}")
        elif not target - 0.01 <= utilization <= 0.70:
            self.fault(f"utilization {utilization:.3f} after placement, outside {target - 0.01:.2f} to 0.70")

    def macros_of(self, kind):
        return sorted(name for name, item in self.design["components"].items() if item["master"] == MASTERS[kind])

    def check_macros(self):
        symbols = len(self.macros_of("symbol"))
        groups = symbols // 4
        if symbols == 0 or symbols % 4:
            self.fault(f"{symbols} {MASTERS['symbol']} macros do not form groups of four")
        expected = {"symbol": symbols, "context": (groups + 1) // 2, "fifo": 1}
        for kind, count in expected.items():
            found = self.macros_of(kind)
            if len(found) != count:
                self.fault(f"{len(found)} {MASTERS[kind]} macros for {groups} groups, expected {count}")
            for name in found:
                item = self.design["components"][name]
                if item["status"] not in ("FIXED", "FIRM") or item["x"] is None:
                    self.fault(f"macro {plain(name)} is {item['status']}, not fixed")
                    return
                if item["y"] % 48 != 0:
                    self.fault(f"macro {plain(name)} at y {item['y']} puts its m4 pins off track")
                x0, y0, x1, y1 = self.box(name)
                core = self.core
                if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3:
                    self.fault(f"macro {plain(name)} leaves the core")
        boxes = {name: self.box(name) for kind in KINDS for name in self.macros_of(kind)}
        names = sorted(boxes)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                a, b = boxes[first], boxes[second]
                if a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3:
                    self.fault(f"macros {plain(first)} and {plain(second)} overlap")

        symbols = self.macros_of("symbol")
        if not symbols:
            return
        slots = {}
        for name in symbols:
            group = re.search(r"group[^0-9]*([0-9]+)", name)
            lane = re.search(r"lane[^0-9]*([0-9]+)", name)
            if not group or not lane:
                raise CheckError(f"no group and lane in {plain(name)}")
            slots[(int(group.group(1)), int(lane.group(1)))] = name
        order = sorted(slots, key=lambda slot: boxes[slots[slot]][0])
        if order != sorted(slots):
            self.fault("symbol srams are not in group and lane order from west to east")
        band = {boxes[name][1] for name in symbols}
        if len(band) != 1:
            self.fault("symbol srams do not share one band")
        else:
            band_y0 = band.pop()
            height = self.sizes[MASTERS["symbol"]][1]
            middle = (self.core[1] + self.core[3]) / 2
            if abs(band_y0 + height / 2 - middle) > 0.1 * (self.core[3] - self.core[1]):
                self.fault("the macro band is not in the middle of the core")
            self.band = (band_y0, band_y0 + height)
        pin_edge = {}
        for (group, lane), name in slots.items():
            orient = self.design["components"][name]["orient"]
            wanted = "FN" if lane in (0, 2) else "N"
            if orient != wanted:
                self.fault(f"symbol sram {plain(name)} is {orient}, expected {wanted}")
            pin_edge[(group, lane)] = boxes[name][2] if orient == "FN" else boxes[name][0]
        channels = []
        for (group, lane) in sorted(slots):
            if lane in (0, 2) and (group, lane + 1) in slots:
                channels.append((pin_edge[(group, lane)], pin_edge[(group, lane + 1)]))
            if lane in (1, 3):
                following = (group, lane + 1) if lane == 1 else (group + 1, 0)
                if following in slots:
                    gap = boxes[slots[following]][0] - boxes[name][2]
                    if gap > 1.0:
                        self.fault(f"backs of {plain(name)} and {plain(slots[following])} stand {gap:.2f} um apart")
        self.channels = channels
        self.figures["channels"] = len(channels)
        self.check_channels(slots, boxes)
        self.group_spans = {group: (boxes[slots[(group, 0)]][0], boxes[slots[(group, 3)]][2])
                            for group in {group for group, _ in slots}
                            if (group, 0) in slots and (group, 3) in slots}

        groups = sorted({group for group, _ in slots})
        for index, name in enumerate(self.macros_of("context")):
            x0, y0, x1, _ = boxes[name]
            if abs(y0 - self.core[1]) > 1e-3:
                self.fault(f"context sram {plain(name)} is not flush with the south core edge")
            pair = [group for group in groups if group // 2 == index]
            if pair:
                west = boxes[slots[(pair[0], 0)]][0]
                east = boxes[slots[(pair[-1], 3)]][2]
                centre = (x0 + x1) / 2
                if not west <= centre <= east:
                    self.fault(f"context sram {plain(name)} is not under groups {pair}")
        for name in self.macros_of("fifo"):
            x0, y0, x1, _ = boxes[name]
            middle = (self.core[0] + self.core[2]) / 2
            if abs(y0 - self.core[1]) > 1e-3 or abs((x0 + x1) / 2 - middle) > 0.05 * (self.core[2] - self.core[0]):
                self.fault(f"report fifo {plain(name)} is not at the south centre")

    def check_channels(self, slots, boxes):
        """Channels share the width left beside the west strip, and none is narrower than the floor."""
        if not self.channels:
            self.fault("no logic channels between the symbol srams")
            return
        widths = [x1 - x0 for x0, x1 in self.channels]
        floor = float(self.settings["min_channel_width"])
        site = float(self.settings["site_width"])
        self.figures["channel_um"] = f"{min(widths):.3f}"
        if max(widths) - min(widths) > 0.01:
            self.fault(f"channels range from {min(widths):.3f} to {max(widths):.3f} um wide")
        if min(widths) < floor:
            self.fault(f"a channel is {min(widths):.3f} um wide, below {floor:.2f} um")
        row_x0 = min(box[0] for box in (boxes[name] for name in slots.values()))
        row_x1 = max(box[2] for box in (boxes[name] for name in slots.values()))
        strip = row_x0 - self.core[0]
        self.figures["west_strip_um"] = f"{strip:.2f}"
        wanted = float(self.settings["west_strip_width"])
        if not wanted - 1e-3 <= strip <= wanted + 2 * len(self.channels) * site:
            self.fault(f"the west strip is {strip:.2f} um wide, expected {wanted:.2f} um and a site a channel")
        if abs(row_x1 - self.core[2]) > 1e-3:
            self.fault("the row of symbol srams is not flush with the east core edge")

    def check_rows(self):
        unit = self.design["unit"]
        halo = float(self.settings["pin_halo"])
        edge = float(self.settings["edge_halo"])
        keepouts = []
        for kind in KINDS:
            for name in self.macros_of(kind):
                x0, y0, x1, y1 = self.box(name)
                orient = self.design["components"][name]["orient"]
                left = halo if orient == "N" else 0.0
                right = halo if orient == "FN" else 0.0
                keepouts.append((name, x0 - left + 1e-3, y0 - edge + 1e-3, x1 + right - 1e-3, y1 + edge - 1e-3))
        short = 0
        for x, y, length, _ in self.design["rows"]:
            rx0, ry0, rx1, ry1 = x / unit, y / unit, (x + length) / unit, y / unit + 0.27
            if rx1 - rx0 < 14.0:
                short += 1
            for name, kx0, ky0, kx1, ky1 in keepouts:
                if rx0 < kx1 and kx0 < rx1 and ry0 < ky1 and ky0 < ry1:
                    self.fault(f"row at ({rx0:.2f}, {ry0:.2f}) enters the keep-out of {plain(name)}")
                    return
        taps = [item for item in self.design["components"].values() if item["master"].startswith("TAPCELL")]
        self.figures["rows"] = len(self.design["rows"])
        self.figures["short_rows"] = short
        self.figures["taps"] = len(taps)
        if not taps:
            self.fault("no tap cells")

    def check_pins(self):
        unit = self.design["unit"]
        die = self.design["die"]
        sides = {}
        for name, pin in self.design["pins"].items():
            if pin["x"] is None:
                self.fault(f"pin {name} is not placed")
                continue
            if pin["x"] <= die[0] + 100:
                sides[name] = "west"
            elif pin["x"] >= die[2] - 100:
                sides[name] = "east"
            elif pin["y"] <= die[1] + 100:
                sides[name] = "south"
            elif pin["y"] >= die[3] - 100:
                sides[name] = "north"
            else:
                self.fault(f"pin {name} is not on the die edge")
        rules = [
            (r"^(in_|clk$|rst_n$|ft_in_)", "west"),
            (r"^ft_out_", "east"),
            (r"^rep_", "south"),
            (r"^(h|scan_)", "north"),
        ]
        for name, side in sides.items():
            wanted = next((edge for pattern, edge in rules if re.match(pattern, name)), None)
            if wanted is None:
                self.fault(f"pin {name} has no side in the pin plan")
            elif side != wanted:
                self.fault(f"pin {name} is on the {side} edge, expected {wanted}")
        for name, pin in self.design["pins"].items():
            if name.startswith("ft_in_"):
                twin = self.design["pins"].get(name.replace("ft_in_", "ft_out_"))
                if twin is None:
                    self.fault(f"no ft_out_ pin for {name}")
                elif twin["y"] != pin["y"] or twin["layer"] != pin["layer"]:
                    self.fault(f"{name} and its ft_out_ pin are not on one track")
        clock = self.design["pins"].get("clk")
        if clock and clock["y"] is not None and hasattr(self, "band"):
            if not self.band[0] <= clock["y"] / unit <= self.band[1]:
                self.fault("clk does not enter beside the macro band")
        self.figures["pins"] = len(self.design["pins"])

    def check_layers(self):
        signal = self.settings["signal_layers"].split("-")
        if layer_number(signal[0]) != 2 or layer_number(signal[1]) != TOP_SIGNAL_LAYER:
            self.fault(f"signal layers {self.settings['signal_layers']}, expected M2-M{TOP_SIGNAL_LAYER}")
        clock = self.settings["clock_layers"].split("-")
        if layer_number(clock[1]) > TOP_SIGNAL_LAYER:
            self.fault(f"clock layers {self.settings['clock_layers']} go above M{TOP_SIGNAL_LAYER}")
        for name, pin in self.design["pins"].items():
            if pin["layer"] and not 2 <= layer_number(pin["layer"]) <= TOP_SIGNAL_LAYER:
                self.fault(f"pin {name} on {pin['layer']}")
        if self.stage == "floorplan":
            return
        for layer in ("M1", "M2", "M5", "M8", "M9"):
            if layer not in self.design["special_layers"]:
                self.fault(f"the power grid has nothing on {layer}")

    def check_chains(self):
        components = self.design["components"]
        terms = {}
        for net, members in self.design["nets"].items():
            for instance, pin in members:
                terms[(instance, pin)] = net
        drivers = {}
        for net, members in self.design["nets"].items():
            for instance, pin in members:
                if instance == "PIN":
                    if pin in self.design["pins"] and not pin.startswith(("scan_out", "ft_out", "rep_data", "rep_valid", "in_ready", "hr")):
                        drivers.setdefault(net, ("PIN", pin))
                elif instance in components and pin in self.outputs.get(components[instance]["master"], ()):
                    drivers[net] = (instance, pin)

        flops = {name for name, item in components.items() if item["master"].startswith("SDFH")}
        plain_flops = [name for name, item in components.items() if item["master"].startswith(("DFFHQN", "DFFHQx"))]
        if plain_flops:
            self.fault(f"{len(plain_flops)} flops without scan, first {plain(plain_flops[0])}")
        by_plain = {plain(name): name for name in flops}
        expected = {"clk": int(self.settings["scan_chains_clk"]), "hclk": int(self.settings["scan_chains_hclk"])}
        lengths = {"clk": [], "hclk": []}
        seen = set()
        domain_of = {}
        for index, (domain, scan_in, scan_out, members) in enumerate(self.chains):
            if domain not in lengths:
                self.fault(f"chain {index} on unknown clock {domain}")
                continue
            lengths[domain].append(len(members))
            for member in members:
                if member not in by_plain:
                    self.fault(f"chain {index} holds {member}, which is no scan flop")
                    return
                if member in seen:
                    self.fault(f"{member} stands in two chains")
                seen.add(member)
                domain_of[by_plain[member]] = domain
        for domain, count in expected.items():
            if len(lengths[domain]) != count:
                self.fault(f"{len(lengths[domain])} chains on {domain}, expected {count}")
            elif max(lengths[domain]) - min(lengths[domain]) > 1:
                self.fault(f"chains on {domain} are unbalanced: {min(lengths[domain])} to {max(lengths[domain])}")
        if len(seen) != len(flops):
            self.fault(f"{len(flops) - len(seen)} scan flops are in no chain")
        self.figures["chains"] = " ".join(str(length) for domain in ("clk", "hclk") for length in lengths[domain])

        def source(net, depth=0):
            driver = drivers.get(net)
            if driver is None or depth > 16:
                return None
            instance, pin = driver
            if instance == "PIN":
                return driver
            master = components[instance]["master"]
            if master.startswith("SDFH"):
                return driver
            if re.match(r"^(BUF|INV|HB|CKINV|CKBUF)", master) and (instance, "A") in terms:
                return source(terms[(instance, "A")], depth + 1)
            return None

        for index, (domain, scan_in, scan_out, members) in enumerate(self.chains):
            if not members or any(member not in by_plain for member in members):
                continue
            names = [by_plain[member] for member in members]
            previous = ("PIN", scan_in)
            for name in names:
                net = terms.get((name, "SI"))
                if net is None or source(net) != previous:
                    self.fault(f"chain {index} is broken at {plain(name)}")
                    break
                previous = (name, "QN")
            out_net = self.design["pins"].get(scan_out, {}).get("net")
            if out_net is None or source(out_net) != (names[-1], "QN"):
                self.fault(f"{scan_out} is not driven by the last flop of chain {index}")
            last_data = terms.get((names[-1], "D"))
            origin = source(last_data) if last_data else None
            if origin:
                if origin[0] == "PIN" and origin[1] in ("rst_n", "hresetn"):
                    self.fault(f"chain {index} ends on the synchronizer first stage {plain(names[-1])}")
                elif origin[0] != "PIN" and domain_of.get(origin[0], domain) != domain:
                    self.fault(f"chain {index} ends on the synchronizer first stage {plain(names[-1])}")


def read_chains(path):
    chains = []
    for line in read_text(path).splitlines():
        if line.startswith("chain "):
            words = line.split()
            if len(words) != 6:
                raise CheckError(f"unparsed chain line: {line}")
            chains.append((words[2], words[3], words[4], []))
            if int(words[5]) <= 0:
                raise CheckError(f"empty chain: {line}")
        elif line.startswith("  ") and chains:
            chains[-1][3].append(line.strip())
        elif line.strip():
            raise CheckError(f"unparsed chain line: {line}")
    if not chains:
        raise CheckError(f"{path} holds no chains")
    return chains


def mutations(design, chains, checker):
    """Faults that the check must catch, each on its own copy."""
    symbol = next(name for name, item in design["components"].items() if item["master"] == MASTERS["symbol"])
    flipped = copy.deepcopy(design)
    item = flipped["components"][symbol]
    item["orient"] = "N" if item["orient"] == "FN" else "FN"
    yield "macro orientation", flipped, chains
    narrowed = copy.deepcopy(design)
    shift = 2 * design["unit"]
    for name, item in narrowed["components"].items():
        if item["master"] == MASTERS["symbol"] and re.search(r"lane[^0-9]*[12]\D.*group[^0-9]*0\D", name):
            item["x"] -= shift
    yield "channel width", narrowed, chains
    moved = copy.deepcopy(design)
    pin = moved["pins"]["rep_valid"]
    pin["x"], pin["y"] = 0, design["die"][3] // 2
    yield "pin side", moved, chains
    strayed = copy.deepcopy(design)
    shift = (design["die"][2] - design["die"][0]) // 2
    for name, item in strayed["components"].items():
        if plain(name).startswith("groups[0].") and item["x"] is not None:
            item["x"] += shift
    yield "unit place", strayed, chains
    if getattr(checker, "channels", None) and hasattr(checker, "band"):
        crowded = copy.deepcopy(design)
        west, east = checker.channels[0]
        x = int((west + east) / 2 * design["unit"])
        y = int((checker.band[0] + 10.0) * design["unit"])
        for name, item in crowded["components"].items():
            if plain(name).startswith("feedthrough.") and item["x"] is not None:
                item["x"], item["y"] = x, y
        yield "read band fill", crowded, chains
    untied = copy.deepcopy(design)
    for net, terms in untied["nets"].items():
        kept = [term for term in terms if not (term[0].startswith("spare_") and term[0].endswith("_nand2_0"))]
        untied["nets"][net] = kept
    yield "spare input", untied, chains
    stripped = copy.deepcopy(design)
    for name in [name for name in stripped["components"] if name.startswith("spare_revision_")][:1]:
        del stripped["components"][name]
    yield "revision tie", stripped, chains
    if chains:
        broken = [list(chain) for chain in chains]
        broken[0][3] = list(chains[0][3])
        broken[0][3][0], broken[0][3][-1] = broken[0][3][-1], broken[0][3][0]
        yield "chain order", design, [tuple(chain) for chain in broken]


def main():
    parser = argparse.ArgumentParser(description="Holds the placed design and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("build", help="folder of the flow's results")
    parser.add_argument("--stage", default="detail_place", help="stage whose DEF is checked")
    parser.add_argument("--settings", default="flow/common.tcl")
    parser.add_argument("--self-test", action="store_true",
                        help="also check that faults put into a copy of the layout are found")
    arguments = parser.parse_args()
    try:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    except KeyError:
        print("check_floorplan: FLOW_HOME is not set", file=sys.stderr)
        return 2
    try:
        settings = read_settings(arguments.settings)
        sizes, outputs = read_lefs(platform)
        design = read_def(os.path.join(arguments.build, f"{arguments.stage}.def"))
        global CORE_PREFIX
        CORE_PREFIX = core_prefix(design)
        chains = [] if arguments.stage == "floorplan" else read_chains(os.path.join(arguments.build, "scan_chains.txt"))
        chains = [(domain, scan_in, scan_out, [plain(member) for member in members])
                  for domain, scan_in, scan_out, members in chains]
        checker = Checker(design, settings, sizes, outputs, chains, arguments.stage)
        faults = checker.run()
        for name, value in checker.figures.items():
            print(f"check_floorplan: {name} {value}")
        if arguments.self_test:
            for label, changed, changed_chains in mutations(design, chains, checker):
                if arguments.stage == "floorplan" and label in ("chain order", "unit place", "read band fill",
                                                                 "spare input", "revision tie"):
                    continue
                caught = Checker(changed, settings, sizes, outputs, changed_chains, arguments.stage).run()
                fresh = [fault for fault in caught if fault not in faults]
                if not fresh:
                    faults.append(f"self-test: a fault of {label} went unseen")
                else:
                    print(f"check_floorplan: self-test {label} caught: {fresh[0]}")
    except CheckError as error:
        print(f"check_floorplan: FAIL {error}", file=sys.stderr)
        return 2
    for fault in faults:
        print(f"check_floorplan: FAIL {fault}")
    if faults:
        return 1
    print(f"check_floorplan: PASS {arguments.stage}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
