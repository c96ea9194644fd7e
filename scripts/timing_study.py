#!/usr/bin/env python3
"""Sort the setup endpoints of scripts/timing_study.tcl into path groups and print one table row
per group: worst slack, endpoints below zero and the parts of the worst path."""

import argparse
import csv
import re
import sys

GROUPS = [
    ("bank read", "bank SRAM output into its capture register"),
    ("bank inputs", "address, data and enables into a bank SRAM"),
    ("FIFO SRAM reads", "FIFO SRAM output into the head buffer or output stage"),
    ("FIFO SRAM inputs", "address, data and enables into a FIFO SRAM"),
    ("clock gate enables", "enable into a clock gate cell"),
    ("crossing bounds", "set_max_delay between the clocks and from asynchronous inputs"),
    ("ports", "from an input port or to an output port"),
    ("engine multipliers", "operand registers into a multiplier's product register"),
    ("engine operand selects", "engine registers into a multiplier's operand registers"),
    ("engine stage to stage", "engine register to engine register, multipliers aside"),
    ("sequencer to engine", "issue and configuration registers into the engine"),
    ("engine to sequencer and FIFOs", "commit and stage registers into the sequencer and FIFOs"),
    ("other", "every other register to register path"),
]

ASYNC_PORTS = {"rst_por_n", "rst_core_n", "rst_fft_n", "rst_apb_n", "core_stop_req", "fft_stop_req"}


def unit(name):
    return re.split(r"[./]", name, maxsplit=1)[0]


def is_port(name):
    return "/" not in name


def group_of(row):
    start, end = row["start"], row["end"]
    if "u_sram" in start and unit(start).startswith("u_bank"):
        return "bank read"
    if "u_sram" in end and unit(end).startswith("u_bank"):
        return "bank inputs"
    if "u_sram" in start and unit(start).startswith("u_fifo"):
        return "FIFO SRAM reads"
    if "u_sram" in end and unit(end).startswith("u_fifo"):
        return "FIFO SRAM inputs"
    if end.endswith("/GATE"):
        return "clock gate enables"
    if row["launch"] != row["capture"] or start in ASYNC_PORTS or end in ("core_stop_ack", "fft_stop_ack"):
        return "crossing bounds"
    if is_port(start) or is_port(end):
        return "ports"
    if unit(start) == "u_engine" and unit(end) == "u_engine":
        if ".u_mult.product" in end:
            return "engine multipliers"
        if ".u_mult.operand" in end:
            return "engine operand selects"
        return "engine stage to stage"
    if unit(start) == "u_sequencer" and unit(end) == "u_engine":
        return "sequencer to engine"
    if unit(start) == "u_engine":
        return "engine to sequencer and FIFOs"
    return "other"


def read_endpoints(path, may_be_empty=False):
    with open(path, newline="") as handle:
        if not handle.readline().startswith("slack\t"):
            sys.exit(f"error: {path} has no header line")
        handle.seek(0)
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows and not may_be_empty:
        sys.exit(f"error: {path} holds no endpoint")
    for row in rows:
        for key in ("slack", "cell", "wire", "arrival"):
            row[key] = float(row[key])
        row["group"] = group_of(row)
    return rows


def worst_by_group(rows):
    worst = {}
    failing = {}
    for row in rows:
        name = row["group"]
        if name not in worst or row["slack"] < worst[name]["slack"]:
            worst[name] = row
        if row["slack"] < 0:
            failing[name] = failing.get(name, 0) + 1
    return worst, failing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--at", required=True, help="endpoints.tsv at the period judged")
    parser.add_argument("--base", help="endpoints.tsv of a second run, whose worst slack is shown beside")
    parser.add_argument("--limit", type=float, default=2.5, help="slack below which the runs listed endpoints")
    args = parser.parse_args()

    rows = read_endpoints(args.at)
    worst, failing = worst_by_group(rows)
    # the base period may leave every endpoint above the listing limit
    base_worst = worst_by_group(read_endpoints(args.base, may_be_empty=True))[0] if args.base else {}

    header = f"{'group':30s} {'base':>8s} {'worst':>8s} {'fails':>6s} {'cell':>7s} {'wire':>7s}  worst path"
    print(header)
    for name, _ in GROUPS:
        if name not in worst and name not in base_worst:
            continue
        base = f"{base_worst[name]['slack']:8.3f}" if name in base_worst else f"{'>' + str(args.limit):>8s}"
        if name in worst:
            row = worst[name]
            print(f"{name:30s} {base} {row['slack']:8.3f} {failing.get(name, 0):6d} {row['cell']:7.3f} "
                  f"{row['wire']:7.3f}  {row['start']} -> {row['end']}")
        else:
            print(f"{name:30s} {base} {'>' + str(args.limit):>8s} {0:6d}")
    print(f"endpoints below 0: {sum(failing.values())} of {len(rows)} listed below {args.limit} ns")


if __name__ == "__main__":
    main()
