#!/usr/bin/env python3
"""Outline, macro places and pin bands of gowanda_rfc from the synthesized cell area."""

import argparse
import json
import math
import os
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 42 * SITE_WIDTH
MARGIN_Y = 5 * ROW_HEIGHT
ASPECT = 1.5
UTILIZATION = 0.53
KEEPOUT = 350.0

BANK = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
FIFO_IN = "RM_IHPSG13_2P_512x32_c2_bm_bist"
FIFO_OUT = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# gaps, in um
BANK_GAP = 0.0
MACRO_GAP = 4.8
KEEPOUT_GAP = 50.4
INPUT_CHANNEL = 100.8
MIN_OUTPUT_CHANNEL = 40.0
MIN_NORTH_STRIP = 60.0
PIN_CLEARANCE = 10.0


def lef_size(master):
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef", master + ".lef")
    with open(path) as lef:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    return float(match.group(1)), float(match.group(2))


def read_area(path):
    values = {}
    with open(path) as report:
        for line in report:
            if "=" in line:
                key, value = line.split("=", 1)
                values[key.strip()] = value.strip()
    return float(values["stdcell_area_um2"])


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def solve_height(free_area, macro_area):
    # (1.5 h - 2 mx) (h - 2 my) - macros - keep-out inside the core = free area
    keepout_core = (KEEPOUT - MARGIN_X) * (KEEPOUT - MARGIN_Y)
    need = free_area + macro_area + keepout_core
    a = ASPECT
    b = -(2 * MARGIN_X + 2 * MARGIN_Y * ASPECT)
    c = 4 * MARGIN_X * MARGIN_Y - need
    return (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)


def plan(cell_area):
    bank_w, bank_h = lef_size(BANK)
    in_w, in_h = lef_size(FIFO_IN)
    out_w, out_h = lef_size(FIFO_OUT)
    macro_area = 4 * bank_w * bank_h + 2 * in_w * in_h + 2 * out_w * out_h

    height = solve_height(cell_area / UTILIZATION, macro_area)
    core_w = round((ASPECT * height - 2 * MARGIN_X) / SITE_WIDTH) * SITE_WIDTH
    core_h = round((height - 2 * MARGIN_Y) / ROW_HEIGHT) * ROW_HEIGHT
    die_w = core_w + 2 * MARGIN_X
    die_h = core_h + 2 * MARGIN_Y
    x0, y0 = MARGIN_X, MARGIN_Y
    x1, y1 = x0 + core_w, y0 + core_h

    keepout = [die_w - KEEPOUT, 0.0, die_w, KEEPOUT]
    keepout_core = (x1 - keepout[0]) * (keepout[3] - y0)
    free = core_w * core_h - macro_area - keepout_core
    utilization = cell_area / free

    macros = {}

    def put(role, master, x, y, orient, width, height):
        macros[role] = {"master": master, "x": round(x, 3), "y": round(y, 3), "orient": orient,
                        "width": width, "height": height}

    # bank rows, pins facing the central channel
    north_y = snap_down(y1 - bank_h - y0, ROW_HEIGHT) + y0
    bank1_x = snap_down(x1 - bank_w, SITE_WIDTH)
    bank0_x = snap_down(bank1_x - BANK_GAP - bank_w, SITE_WIDTH)
    put("bank1", BANK, bank1_x, north_y, "R0", bank_w, bank_h)
    put("bank0", BANK, bank0_x, north_y, "R0", bank_w, bank_h)

    south_end = keepout[0] - KEEPOUT_GAP
    bank3_x = snap_down(south_end - bank_w, SITE_WIDTH)
    bank2_x = snap_down(bank3_x - BANK_GAP - bank_w, SITE_WIDTH)
    put("bank3", BANK, bank3_x, y0, "MX", bank_w, bank_h)
    put("bank2", BANK, bank2_x, y0, "MX", bank_w, bank_h)

    # output pair a quarter turn round, pin edges facing across their channel
    out_hi_x = snap_down(bank2_x - MACRO_GAP - out_h, SITE_WIDTH)
    put("fifo_out_lo", FIFO_OUT, x0, y0, "R90", out_h, out_w)
    put("fifo_out_hi", FIFO_OUT, out_hi_x, y0, "R270", out_h, out_w)
    output_channel = out_hi_x - (x0 + out_h)

    # input pair in the north-west corner, pin edges facing across their channel
    in_lo_y = north_y
    in_hi_y = snap_up(in_lo_y + in_h + INPUT_CHANNEL - y0, ROW_HEIGHT) + y0
    put("fifo_in_lo", FIFO_IN, x0, in_lo_y, "MX", in_w, in_h)
    put("fifo_in_hi", FIFO_IN, x0, in_hi_y, "R0", in_w, in_h)
    north_strip = y1 - (in_hi_y + in_h)

    problems = []
    if bank2_x < x0 + 2 * out_h + MIN_OUTPUT_CHANNEL + MACRO_GAP:
        problems.append("output FIFO pair does not fit west of the south row")
    if north_strip < MIN_NORTH_STRIP:
        problems.append("north strip above the input FIFO pair is %.1f um" % north_strip)
    if x0 + in_w + MACRO_GAP > bank0_x:
        problems.append("input FIFO pair overlaps the north row")
    if bank3_x + bank_w > keepout[0] or north_y < y0 + bank_h:
        problems.append("bank rows overlap each other or the keep-out")

    # central channel and the pocket above the keep-out
    channel = [x0, y0 + bank_h, x1, north_y]
    pocket = [bank3_x + bank_w + KEEPOUT_GAP, KEEPOUT, x1, north_y]

    # pin bands on the west and north edges
    mouth_low = y0 + out_w + PIN_CLEARANCE
    mouth_high = in_lo_y - PIN_CLEARANCE
    clock_core_y = round((mouth_low + mouth_high) / 2, 2)
    pins = {
        "clk_core": {"edge": "left", "at": clock_core_y},
        "clk_fft": {"edge": "left", "at": round(mouth_high - 10.0, 2)},
        "tone_out": {"edge": "left", "from": round(mouth_low, 2), "to": round(clock_core_y - PIN_CLEARANCE, 2)},
        "tone_in": {"edge": "left", "from": round(in_lo_y + in_h + 5.0, 2), "to": round(in_hi_y - 5.0, 2)},
        "north": {"edge": "top", "from": round(x0 + PIN_CLEARANCE, 2), "to": round(bank0_x - PIN_CLEARANCE, 2)},
    }

    return {
        "die": [0.0, 0.0, round(die_w, 3), round(die_h, 3)],
        "core": [round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3)],
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "keepout": [round(v, 3) for v in keepout],
        "keepout_in_core_um2": round(keepout_core, 1),
        "free_area_um2": round(free, 1),
        "utilization": round(utilization, 4),
        "target_utilization": UTILIZATION,
        "aspect": round(die_w / die_h, 4),
        "macros": macros,
        "channel": [round(v, 3) for v in channel],
        "pocket": [round(v, 3) for v in pocket],
        "output_channel_um": round(output_channel, 2),
        "input_channel_um": round(in_hi_y - in_lo_y - in_h, 2),
        "north_strip_um": round(north_strip, 2),
        "pins": pins,
        "problems": problems,
    }


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join("%s %s" % (key, tcl_value(item)) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    return str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--area", help="area report of synthesis")
    parser.add_argument("--cell-area", type=float, help="standard-cell area in um2, in place of the report")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    cell_area = args.cell_area if args.cell_area else read_area(args.area)
    result = plan(cell_area)

    with open(args.json, "w") as out:
        json.dump(result, out, indent=2)
    with open(args.tcl, "w") as out:
        for key in ("die", "core", "keepout", "channel", "pocket", "macros", "pins"):
            out.write("set floorplan_%s %s\n" % (key, tcl_value(result[key])))
        out.write("set floorplan_utilization %s\n" % result["utilization"])

    print("die %.2f x %.2f um, core %.2f x %.2f um, utilization %.3f" % (
        result["die"][2], result["die"][3],
        result["core"][2] - result["core"][0], result["core"][3] - result["core"][1],
        result["utilization"]))
    for problem in result["problems"]:
        print("error: " + problem, file=sys.stderr)
    return 1 if result["problems"] else 0


if __name__ == "__main__":
    sys.exit(main())
