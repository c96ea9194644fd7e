#!/usr/bin/env python3
"""Power of a layout by group, clock domain, unit and instance group.

Reads the gate-level netlist of the layout and the per-instance power table that the sign-off
power check writes (instance, cell, internal, switching, leakage and total power in watts).
"""

import argparse
import collections
import csv
import re
import sys

CLOCK_PORTS = ("clk_core", "clk_fft", "clk_apb")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "GATE_CLK"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "Z"}
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dfr|sdf|dl[lh]|dll)")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tie)")
BUFFERING = re.compile(r"sg13g2_(buf|inv|dlygate|slgcp|lgcp|mux2)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    cells = {}
    for cell, name, body in INSTANCE.findall(module):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
        cells[plain(name)] = (cell, pins)
    if len(cells) < 1000:
        sys.exit(f"power_breakdown: only {len(cells)} instances read from {path}")
    return cells


def read_power(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"power_breakdown: {path} has no total_w column")
    return {row["instance"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("power")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    power = read_power(args.power)
    missing = [name for name in power if name not in cells and not name.startswith(("FILLER", "TAP", "ANTENNA", "PHY"))]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} instances of the power table are not in the netlist, first {missing[0]}")

    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))

    # clock networks from each port, through buffers and gates down to clock pins
    domain = {}
    clock_cells = set()
    for port in CLOCK_PORTS:
        nets = [port]
        while nets:
            net = nets.pop()
            for name, pin in loads[net]:
                cell = cells[name][0]
                if pin in CLOCK_PINS and (SEQUENTIAL.match(cell) or cell.startswith("RM_")):
                    previous = domain.get(name)
                    domain[name] = port if previous in (None, port) else "two clocks"
                elif BUFFERING.match(cell) and name not in clock_cells:
                    clock_cells.add(name)
                    domain[name] = port
                    for out_pin, out_net in cells[name][1].items():
                        if out_pin in OUTPUT_PINS:
                            nets.append(out_net)

    registers = {name for name, (cell, _) in cells.items() if SEQUENTIAL.match(cell)}
    macros = {name for name, (cell, _) in cells.items() if cell.startswith("RM_")}
    unreached = [name for name in registers | macros if name not in domain]
    if unreached:
        sys.exit(f"power_breakdown: {len(unreached)} registers without a clock, first {unreached[0]}")

    def unit_of(name):
        return name.split(".")[0] if "." in name else None

    # combinational cells take the domain and unit of the first register or macro they feed
    owner = {}
    for name in registers | macros:
        owner[name] = (domain[name], unit_of(name) or "spare and other", name)
    pending = [name for name in cells if name not in owner and name not in clock_cells]
    for _ in range(60):
        left = []
        for name in pending:
            found = None
            for out_pin, out_net in cells[name][1].items():
                if out_pin not in OUTPUT_PINS:
                    continue
                for load, _ in loads[out_net]:
                    if load in owner:
                        found = owner[load]
                        break
                if found:
                    break
            if found:
                owner[name] = found
            else:
                left.append(name)
        if len(left) == len(pending):
            break
        pending = left
    for name in pending:
        owner[name] = ("outputs", unit_of(name) or "ports", name)

    groups = collections.Counter()
    domains = collections.Counter()
    units = collections.Counter()
    instance_groups = collections.Counter()
    leakage = 0.0
    total = 0.0
    for name, row in power.items():
        if name not in cells:
            leakage += float(row["leakage_w"])
            total += float(row["total_w"])
            continue
        cell = cells[name][0]
        dynamic = float(row["internal_w"]) + float(row["switching_w"])
        leak = float(row["leakage_w"])
        leakage += leak
        total += float(row["total_w"])
        if PHYSICAL.match(cell):
            group = "physical cells"
        elif name in clock_cells:
            group = "clock tree"
        elif name in macros:
            group = "macros"
        elif name in registers:
            group = "registers"
        else:
            group = "combinational"
        groups[group] += dynamic
        if group == "clock tree":
            clock, unit, target = domain[name], "clock tree", name
        elif group == "physical cells":
            clock, unit, target = "none", "physical cells", name
        else:
            clock, unit, target = owner[name]
        domains[clock] += dynamic + leak
        units[unit] += dynamic + leak

        if group == "clock tree":
            instance_groups[f"clock tree of {clock}"] += dynamic + leak
        elif group == "macros":
            instance_groups[f"SRAM {cell}"] += dynamic + leak
        elif ".u_mult." in target:
            instance_groups["engine multipliers (product registers and their logic)"] += dynamic + leak
        elif group == "registers" and unit == "u_engine":
            instance_groups["engine pipeline registers"] += dynamic + leak
        elif group == "registers":
            instance_groups[f"registers of {unit}"] += dynamic + leak
        elif cell.startswith("sg13g2_mux2") and target in registers and any(
                cells[target][1].get("D") == net for pin, net in cells[name][1].items() if pin in OUTPUT_PINS):
            instance_groups[f"hold multiplexers of {unit}"] += dynamic + leak
        else:
            instance_groups[f"logic of {unit}"] += dynamic + leak
    groups["leakage"] = leakage

    def table(title, counter, first):
        width = max(len(first), *(len(key) for key in counter))
        rule = "=" * width + " " + "=" * 9 + " " + "=" * 7
        print(title)
        print()
        print(rule)
        print(f"{first:<{width}} {'mW':>9} {'share':>7}")
        print(rule)
        for key, value in counter.most_common(args.top if first == "instance group" else None):
            print(f"{key:<{width}} {value * 1e3:9.3f} {100 * value / total:6.1f}%")
        print(rule)
        print()

    print(f"total {total * 1e3:.4f} mW over {len(power)} instances, {len(registers)} registers, "
          f"{len(clock_cells)} clock tree cells")
    print()
    table("Power by group (dynamic, with leakage apart)", groups, "group")
    table("Power by clock domain (dynamic and leakage)", domains, "domain")
    table("Power by unit (dynamic and leakage)", units, "unit")
    table("Largest consumers by instance group", instance_groups, "instance group")


if __name__ == "__main__":
    main()
