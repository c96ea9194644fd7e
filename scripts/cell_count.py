#!/usr/bin/env python3
"""Table of the synthesized size of each MULT_COUNT, from the synthesis reports."""
import sys
from pathlib import Path


def read_pairs(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        if "=" in line:
            key, value = line.split("=", 1)
            values[key.strip()] = value.strip()
    return values


def read_units(path):
    units = {}
    for line in Path(path).read_text().splitlines():
        name, cells, flops = line.split()
        units[name] = (int(cells), int(flops))
    return units


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: cell_count.py COUNT=FOLDER ...")
    rows = []
    for argument in sys.argv[1:]:
        count, folder = argument.split("=", 1)
        area = read_pairs(Path(folder) / "area.txt")
        units = read_units(Path(folder) / "units.txt")
        for key in ("cells", "cells_without_buffers_ties", "flops", "stdcell_area_um2"):
            if key not in area:
                sys.exit(f"error: {folder}/area.txt has no {key}")
        if "u_engine" not in units:
            sys.exit(f"error: {folder}/units.txt has no u_engine")
        # a flat netlist names only the registers by their unit
        rows.append((int(count), int(area["cells"]), int(area["cells_without_buffers_ties"]),
                     int(area["flops"]), float(area["stdcell_area_um2"]), units["u_engine"][1]))
    print(f"{'MULT_COUNT':>10} {'cells':>8} {'no_buf':>8} {'flops':>7} {'area_um2':>10} "
          f"{'engine_flops':>12} {'vs_31000':>9}")
    for count, cells, logic, flops, area, engine_flops in rows:
        print(f"{count:>10} {cells:>8} {logic:>8} {flops:>7} {area:>10.0f} {engine_flops:>12} "
              f"{100.0 * (cells - 31000) / 31000:>+8.1f}%")
    nearest = min(rows, key=lambda row: abs(row[1] - 31000))
    print(f"nearest to 31,000 cells: MULT_COUNT {nearest[0]}")


if __name__ == "__main__":
    main()
