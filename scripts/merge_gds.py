#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db

FLAVORS = ("L", "R", "SL")
MACROS = ("fakeram_256x128", "fakeram7_64x256", "fakeram_256x64")


class MergeError(Exception):
    pass


def platform_files(platform):
    lef = os.path.join(platform, "lef")
    gds = os.path.join(platform, "gds")
    lefs = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in FLAVORS]
    lefs += [os.path.join(lef, f"{macro}.lef") for macro in MACROS]
    streams = [os.path.join(gds, f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in FLAVORS]
    for path in lefs + streams + [os.path.join(platform, "KLayout", "asap7.lyt")]:
        if not os.path.isfile(path):
            raise MergeError(f"missing platform file {path}")
    return lefs, streams


def merge(def_path, top, platform, empty_allowed):
    lefs, streams = platform_files(platform)
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    # the technology names its lef files relative to a flow folder, so the
    # full paths are given here, or the vias are lost with only a warning
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    if not layout.has_cell(top):
        raise MergeError(f"{def_path} has no cell {top}")
    top_index = layout.cell(top).cell_index()

    # cells made from the lef abstracts are emptied and take the library's layout
    vias = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top_index:
            continue
        if cell.name.startswith("VIA"):
            vias += 1
            continue
        cell.clear()
    if vias == 0:
        raise MergeError("the DEF brought no via cells, so the wires would lose their vias")
    for stream in streams:
        layout.read(stream)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))

    faults = []
    empty = []
    for cell in merged.each_cell():
        if cell.name != top and cell.parent_cells() == 0:
            faults.append(f"cell {cell.name} is placed nowhere")
        if cell.is_empty():
            if empty_allowed.match(cell.name):
                empty.append(cell.name)
            else:
                faults.append(f"cell {cell.name} has no layout")
    return merged, vias, empty, faults


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the library cells' layouts as instances.")
    parser.add_argument("def_path", help="routed and filled DEF")
    parser.add_argument("gds_path", help="GDS to write")
    parser.add_argument("--top", default="rxe_top")
    parser.add_argument("--empty", default="^(" + "|".join(MACROS) + ")$",
                        help="cells that may stay empty, because their kit ships no layout")
    arguments = parser.parse_args()
    try:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    except KeyError:
        print("merge_gds: FLOW_HOME is not set", file=sys.stderr)
        return 2
    try:
        merged, vias, empty, faults = merge(arguments.def_path, arguments.top, platform, re.compile(arguments.empty))
    except (MergeError, RuntimeError) as error:
        print(f"merge_gds: FAIL {error}", file=sys.stderr)
        return 2
    for fault in faults:
        print(f"merge_gds: FAIL {fault}")
    if faults:
        return 1
    cells = sum(1 for _ in merged.each_cell())
    print(f"merge_gds: {cells} cells, {vias} via cells, empty macros {' '.join(sorted(empty)) or 'none'}")
    merged.write(arguments.gds_path)
    print(f"merge_gds: wrote {arguments.gds_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
