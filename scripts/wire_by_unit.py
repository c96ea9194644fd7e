#!/usr/bin/env python3
"""Routed signal wire length of a DEF by the units that a net joins, and the longest nets between
two engine registers."""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unit(instance):
    """The unit of a named register or macro, None for a gate or buffer that synthesis or the
    layout named."""
    if instance == "PIN":
        return "ports"
    name = instance.replace("\\", "")
    top = re.split(r"[./]", name, maxsplit=1)[0]
    return top if top.startswith("u_") and "." in name else None


def net_class(name, connections):
    if re.search(r"clk|clock", name) and not name.startswith("u_"):
        return "clock tree"
    units = sorted({unit(instance) for instance, _ in connections} - {None})
    if any("u_sram" in instance for instance, _ in connections):
        return "SRAM pins"
    if not units:
        return "gates and buffers only"
    return units[0] if len(units) == 1 else "between units"


def segment_length(points):
    length = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        length += abs(x1 - x0) + abs(y1 - y0)
    return length


def routed_length(text):
    """Length of the routed wiring of one net statement, in database units."""
    total = 0
    for part in re.split(r"\bNEW\b|\+\s*ROUTED\b", text)[1:]:
        points = []
        for match in POINT.finditer(part):
            x, y = match.groups()
            if points:
                last_x, last_y = points[-1]
                x = last_x if x == "*" else int(x)
                y = last_y if y == "*" else int(y)
            else:
                if "*" in (x, y):
                    break
                x, y = int(x), int(y)
            points.append((x, y))
        total += segment_length(points)
    return total


def read_nets(path):
    text = open(path).read()
    units_per_micron = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    if not section:
        sys.exit(f"error: {path} has no NETS section")
    nets = []
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head, _, routing = statement.partition("+ ROUTED")
        name = head.split()[1]
        connections = CONNECTION.findall(head)
        length = routed_length("+ ROUTED" + routing) / units_per_micron if routing else 0.0
        nets.append((name, connections, length))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="routed DEF files, one column each")
    parser.add_argument("--longest", type=int, default=5, help="longest nets of engine registers to list")
    args = parser.parse_args()

    columns = []
    for path in args.defs:
        by_class = defaultdict(float)
        engine_nets = []
        for name, connections, length in read_nets(path):
            key = net_class(name, connections)
            by_class[key] += length
            if key == "u_engine":
                engine_nets.append((length, name, connections))
        columns.append((path, by_class, sorted(engine_nets, reverse=True)[:args.longest]))

    classes = sorted({key for _, by_class, _ in columns for key in by_class},
                     key=lambda key: -columns[0][1].get(key, 0.0))
    print(f"{'nets':28s}" + "".join(f"{index:>14d}" for index in range(1, len(columns) + 1)))
    for key in classes:
        print(f"{key:28s}" + "".join(f"{by_class.get(key, 0.0):14.0f}" for _, by_class, _ in columns))
    print(f"{'total':28s}" + "".join(f"{sum(by_class.values()):14.0f}" for _, by_class, _ in columns))
    for index, (path, _, longest) in enumerate(columns, 1):
        print(f"{index}: {path}")
        for length, name, connections in longest:
            print(f"   {length:8.0f} um  {name}  " + " ".join(f"{i}/{p}" for i, p in connections))


if __name__ == "__main__":
    main()
