#!/usr/bin/env python3
"""Engine registers of a DEF by pipeline stage, read from the stage arrays of rtl/rfc_engine.sv:
the spread of each stage, and a picture with the macros and each band of stages in its colour."""

import argparse
import re
import sys
from collections import defaultdict

# colour of each band of stages, and of the multipliers' product registers
BANDS = [(1, 2), (3, 4), (5, 6), (7, 8), (9, 10), (11, 12), (13, 99)]
COLOURS = [0xe41a1c, 0xff7f00, 0xffd92f, 0x4daf4a, 0x00bcd4, 0x377eb8, 0x984ea3, 0x808080]
CELL_BOX = 6.0


def engine_depth(package):
    match = re.search(r"ENGINE_DEPTH\s*=\s*(\d+)", open(package).read())
    if not match:
        sys.exit(f"error: no ENGINE_DEPTH in {package}")
    return int(match.group(1))


def stage_arrays(source, last):
    """Name -> (first stage, bits per stage) of every register array indexed by stage."""
    arrays = {}
    text = open(source).read().replace("LAST", str(last))
    for high, low, width, name in re.findall(
            r"logic\s+(?:signed\s+)?\[(\d+):(\d+)\]\[(\d+):0\]\s+(\w+)\s*;", text):
        if int(high) > int(low):
            arrays[name] = (int(low), int(width) + 1)
    for high, low, name in re.findall(r"logic\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", text):
        if name in ("symbol_start", "write_state", "in_range"):
            arrays[name] = (int(low), 1)
    for name, low, high in re.findall(r"logic\s+(?:signed\s+\[\d+:0\]\s+)?(\w+)\s+\[(\w+):(\w+)\]\s*;", text):
        if low.isdigit():
            arrays[name] = ("unpacked", 0)
    return arrays


def stage_of(component, arrays):
    match = re.match(r"u_engine\.(\w+)\\?\[(\d+)\\?\](\\?\[\d+)?", component)
    if not match:
        return None
    name, index = match.group(1), int(match.group(2))
    # an unpacked stage array, as before release 1.2, names the stage first
    if match.group(3):
        return index
    if name not in arrays:
        return None
    first, width = arrays[name]
    # one bit per stage keeps the declared index, wider ones are flattened from 0
    if first == "unpacked" or width == 1:
        return index
    return first + index // width


def draw(text, units, marks, png):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("engine_stages")
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(value) / units for value in die.groups())
    outline = layout.layer(1, 0)
    top.shapes(outline).insert(kdb.DBox(x0, y0, x1, y1))
    macros = layout.layer(2, 0)
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(RM_IHPSG13_\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text):
        width, height = macro_size(master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(macros).insert(kdb.DBox(int(x) / units, int(y) / units,
                                           int(x) / units + width, int(y) / units + height))
    layers = [layout.layer(10 + index, 0) for index in range(len(COLOURS))]
    for group, x, y in marks:
        top.shapes(layers[group]).insert(kdb.DBox(x, y, x + CELL_BOX, y + CELL_BOX))

    view = klay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("engine_stages").cell_index(), index)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for number, colour, fill in [(1, 0x000000, False), (2, 0xb0b0b0, True)] + \
            [(10 + i, c, True) for i, c in enumerate(COLOURS)]:
        properties = klay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if fill else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = 1
    view.zoom_fit()
    view.save_image(png, 1600, int(1600 * (y1 - y0) / (x1 - x0)))


def macro_size(master):
    sizes = {"2048x64": (784.48, 626.7), "512x32": (685.5, 219.8), "256x32": (702.8, 137.0)}
    return next(size for key, size in sizes.items() if key in master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--rtl", default="rtl/rfc_engine.sv")
    parser.add_argument("--package", default="rtl/rfc_pkg.sv")
    parser.add_argument("--png", required=True, help="the picture")
    args = parser.parse_args()

    arrays = stage_arrays(args.rtl, engine_depth(args.package) - 1)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    places = defaultdict(list)
    marks = []
    for name, x, y in re.findall(r"-\s+(u_engine\.\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        plain = name.replace("\\", "")
        if ".u_mult.product" in plain:
            group = 7
            key = "multipliers"
        else:
            stage = stage_of(name, arrays)
            if stage is None:
                continue
            group = next(index for index, (low, high) in enumerate(BANDS) if low <= stage <= high)
            key = stage
        places[key].append((int(x) / units, int(y) / units))
        marks.append((group, int(x) / units, int(y) / units))
    if not marks:
        sys.exit("error: no engine stage register found")
    draw(text, units, marks, args.png)

    print(f"{'stage':>12s} {'registers':>9s} {'x min':>7s} {'x max':>7s} {'y min':>7s} {'y max':>7s}")
    for key in sorted(places, key=lambda k: (isinstance(k, str), k)):
        xs = [x for x, _ in places[key]]
        ys = [y for _, y in places[key]]
        print(f"{key!s:>12s} {len(xs):9d} {min(xs):7.0f} {max(xs):7.0f} {min(ys):7.0f} {max(ys):7.0f}")


if __name__ == "__main__":
    main()
