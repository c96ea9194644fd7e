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
BANK_GAP = 9.6
MACRO_GAP = 4.8
KEEPOUT_GAP = 9.6
INPUT_BANK_GAP = 50.4
MIN_INPUT_CHANNEL = 150.0
MIN_OUTPUT_CHANNEL = 40.0
MIN_WEST_MOUTH = 100.0
PIN_CLEARANCE = 10.0
EDGE_CLEARANCE = 1.0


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

    # input pair upright in the north-west, flush north, pin edges facing across a channel
    # that opens north to the north pins and south into the central channel
    in_y = snap_down(y1 - in_w - y0, ROW_HEIGHT) + y0
    in_east_x = snap_down(bank0_x - INPUT_BANK_GAP - in_h, SITE_WIDTH)
    put("fifo_in_lo", FIFO_IN, x0, in_y, "R90", in_h, in_w)
    put("fifo_in_hi", FIFO_IN, in_east_x, in_y, "R270", in_h, in_w)
    input_channel = in_east_x - (x0 + in_h)
    west_mouth = in_y - (y0 + out_w)

    problems = []
    if bank2_x < x0 + 2 * out_h + MIN_OUTPUT_CHANNEL + MACRO_GAP:
        problems.append("output FIFO pair does not fit west of the south row")
    if input_channel < MIN_INPUT_CHANNEL:
        problems.append("input channel is %.1f um" % input_channel)
    if west_mouth < MIN_WEST_MOUTH:
        problems.append("west edge between the FIFO pairs is %.1f um" % west_mouth)
    if bank3_x + bank_w > keepout[0] or north_y < y0 + bank_h:
        problems.append("bank rows overlap each other or the keep-out")

    # central channel, the column between the south row and the keep-out, and the pocket above
    # the keep-out below the channel floor
    channel = [x0, y0 + bank_h, x1, north_y]
    column = [bank3_x + bank_w, y0, keepout[0], keepout[3]]
    pocket = [bank3_x + bank_w, keepout[3], x1, y0 + bank_h]

    regions = {
        "central_channel": channel,
        "input_channel": [x0 + in_h, in_y, in_east_x, y1],
        "input_bank_gap": [in_east_x + in_h, in_y, bank0_x, y1],
        "output_channel": [x0 + out_h, y0, out_hi_x, y0 + out_w],
        "pocket": pocket,
        "column": column,
    }

    # pins: the tone streams and both clocks on the west edge between the FIFO pairs, the rest on
    # the north edge over the input channel
    mouth_low = y0 + out_w + EDGE_CLEARANCE
    mouth_high = in_y - EDGE_CLEARANCE
    clock_core_y = round((mouth_low + mouth_high) / 2, 2)
    pins = {
        "tone_out": {"edge": "left", "from": round(mouth_low, 2), "to": round(clock_core_y - 1.5, 2)},
        "clk_core": {"edge": "left", "at": clock_core_y},
        "clk_fft": {"edge": "left", "at": round(clock_core_y + 3.0, 2)},
        "tone_in": {"edge": "left", "from": round(clock_core_y + 4.5, 2), "to": round(mouth_high, 2)},
        "north": {"edge": "top", "from": round(x0 + in_h + PIN_CLEARANCE, 2),
                  "to": round(in_east_x - PIN_CLEARANCE, 2)},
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
        "column": [round(v, 3) for v in column],
        "pocket": [round(v, 3) for v in pocket],
        "regions": {name: [round(v, 3) for v in box] for name, box in regions.items()},
        "output_channel_um": round(output_channel, 2),
        "input_channel_um": round(input_channel, 2),
        "input_bank_gap_um": round(bank0_x - in_east_x - in_h, 2),
        "west_mouth_um": round(west_mouth, 2),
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
    parser.add_argument("--area", required=True, help="area report of synthesis")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    cell_area = read_area(args.area)
    result = plan(cell_area)

    with open(args.json, "w") as out:
        json.dump(result, out, indent=2)
    with open(args.tcl, "w") as out:
        for key in ("die", "core", "keepout", "channel", "column", "pocket", "regions", "macros", "pins"):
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
