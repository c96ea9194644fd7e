#!/usr/bin/env python3
"""Compare the macro places and the supply grid of two routed DEFs."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("DIEAREA", "COMPONENTS", "SPECIALNETS"):
        if name == "DIEAREA":
            match = re.search(r"^DIEAREA .*?;", text, re.M)
            found[name] = match.group(0) if match else None
            continue
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        found[name] = match.group(1) if match else None
    missing = [name for name, body in found.items() if body is None]
    if missing:
        sys.exit(f"floorplan_release: {path} has no {', '.join(missing)} section")
    return found


def macros(body):
    places = {}
    for entry in body.split(";"):
        match = COMPONENT.match(entry.strip())
        if match and match.group(2).startswith("RM_"):
            name, master, _, x, y, orient = match.groups()
            places[name] = (master, int(x), int(y), orient)
    return places


def grid(body):
    nets = {}
    for entry in body.split(";"):
        entry = " ".join(entry.split())
        match = re.match(r"- (VDD|VSS) ", entry)
        if match:
            # every wire and via of the grid, without the connections listed in the net's header
            wires = [part.strip() for part in re.split(r"\+ (?:ROUTED|FIXED|SHIELD)|NEW", entry) if re.match(r"^(Metal\d|TopMetal\d)\b", part.strip())]
            nets[match.group(1)] = sorted(wires)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("layout")
    args = parser.parse_args()

    before = sections(args.release)
    after = sections(args.layout)
    failed = False

    if before["DIEAREA"] != after["DIEAREA"]:
        print(f"die area differs: {before['DIEAREA']} against {after['DIEAREA']}")
        failed = True

    old_macros = macros(before["COMPONENTS"])
    new_macros = macros(after["COMPONENTS"])
    if not old_macros:
        sys.exit(f"floorplan_release: no macro found in {args.release}")
    for name in sorted(set(old_macros) | set(new_macros)):
        if old_macros.get(name) != new_macros.get(name):
            print(f"macro {name}: {old_macros.get(name)} against {new_macros.get(name)}")
            failed = True
    print(f"macros: {len(old_macros)} in the release, {len(new_macros)} in the layout")

    old_grid = grid(before["SPECIALNETS"])
    new_grid = grid(after["SPECIALNETS"])
    for net in ("VDD", "VSS"):
        old_wires = old_grid.get(net, [])
        new_wires = new_grid.get(net, [])
        if not old_wires:
            sys.exit(f"floorplan_release: no grid wires of {net} in {args.release}")
        if old_wires != new_wires:
            gone = len(set(old_wires) - set(new_wires))
            added = len(set(new_wires) - set(old_wires))
            print(f"grid {net}: {gone} shapes of the release missing, {added} new")
            failed = True
        print(f"grid {net}: {len(old_wires)} grid shapes in the release, "
              f"{len(new_wires)} in the layout")

    if failed:
        print("floorplan differs from the release")
        sys.exit(1)
    print("macro places, die area and supply grid equal to the release")


if __name__ == "__main__":
    main()
