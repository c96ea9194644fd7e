#!/usr/bin/env python3
"""Write the design description of a clk_core speed grade: design.json with the first clock's
period and target set, which sets the period that sign-off gives the testbench."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True, help="clk_core period in ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("design", nargs="?", default="design.json")
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    core = design["clocks"][0]
    if core["port"] != "clk_core":
        raise SystemExit(f"error: the first clock of {args.design} is {core['port']}, not clk_core")
    core["period_ns"] = args.period
    core["target_ns"] = args.period
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
