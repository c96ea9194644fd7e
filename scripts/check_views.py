#!/usr/bin/env python3
"""Hold the hand-off views to the routed layout and to each other."""

import argparse
import re
import sys


def def_pins(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (die and units and section):
        sys.exit(f"error: {path} lacks DIEAREA, UNITS or PINS")
    pins = {}
    for entry in section.group(2).split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry, re.M)
        if name:
            use = re.search(r"\+ USE (\w+)", entry)
            pins[name.group(1)] = use.group(1) if use else "SIGNAL"
    if len(pins) != int(section.group(1)):
        sys.exit(f"error: {path} declares {section.group(1)} pins and lists {len(pins)}")
    scale = int(units.group(1))
    size = ((int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale)
    return size, pins


def lef_pins(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}", text, re.M | re.S)
    if not macro:
        sys.exit(f"error: {path} has no macro {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        sys.exit(f"error: {path} gives no size")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pins[name] = len(re.findall(r"^\s*RECT ", pin_body, re.M))
    if "OBS" not in body:
        sys.exit(f"error: {path} has no obstructions")
    return (float(size.group(1)), float(size.group(2))), pins


def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"error: {path} has no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2), re.M):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        sys.exit(f"error: {path} declares no ports of {top}")
    return ports


def liberty_view(path, top):
    text = open(path).read()
    cell = text.find(f'cell ("{top}")')
    if cell < 0:
        cell = text.find(f'cell("{top}")')
    if cell < 0:
        sys.exit(f"error: {path} has no cell {top}")
    pins = {}
    arcs = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text[cell:])]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text) - cell
        body = text[cell + start:cell + end]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        if not direction:
            sys.exit(f"error: {path} pin {name} has no direction")
        pins[name] = direction.group(1)
        for timing in re.split(r"\n\s*timing\(\)\s*\{", body)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            rise = re.search(r'cell_rise\([^)]*\)\s*\{.*?values\(\s*"([-\d.eE+]+)', timing, re.S)
            if related and kind and kind.group(1) in ("rising_edge", "falling_edge") and rise:
                arcs[(name, related.group(1), kind.group(1))] = float(rise.group(1))
    return pins, arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typ", required=True)
    parser.add_argument("--fast", required=True)
    args = parser.parse_args()
    errors = []

    # outline and pins against the routed DEF
    die, layout_pins = def_pins(args.def_file)
    size, abstract_pins = lef_pins(args.lef, args.top)
    if any(abs(a - b) > 1e-3 for a, b in zip(die, size)):
        errors.append(f"abstract size {size} differs from the die {die}")
    if set(abstract_pins) != set(layout_pins):
        errors.append(f"abstract and layout pins differ: {sorted(set(abstract_pins) ^ set(layout_pins))[:8]}")
    errors += [f"abstract pin {name} has no shape" for name, rects in abstract_pins.items() if not rects]
    signal_pins = {name for name, use in layout_pins.items() if use not in ("POWER", "GROUND")}
    ports = netlist_ports(args.netlist, args.top)
    if set(ports) != signal_pins:
        errors.append(f"netlist ports and layout pins differ: {sorted(set(ports) ^ signal_pins)[:8]}")

    # timing views: same pins and arcs, and each arc slower at the slower corner
    views = {corner: liberty_view(getattr(args, corner), args.top) for corner in ("slow", "typ", "fast")}
    for corner, (pins, arcs) in views.items():
        if set(pins) != set(ports):
            errors.append(f"{corner} view pins differ from the netlist: {sorted(set(pins) ^ set(ports))[:8]}")
        wrong = [name for name, direction in pins.items() if ports.get(name) not in (None, direction)]
        errors += [f"{corner} view gives {name} another direction" for name in wrong]
        if not arcs:
            errors.append(f"{corner} view has no clock-to-output arc")
    slow_arcs, typ_arcs, fast_arcs = (views[c][1] for c in ("slow", "typ", "fast"))
    if not (set(slow_arcs) == set(typ_arcs) == set(fast_arcs)):
        errors.append("the corners' views have different clock-to-output arcs")
    disordered = [arc for arc in slow_arcs
                  if arc in typ_arcs and arc in fast_arcs and not slow_arcs[arc] > typ_arcs[arc] > fast_arcs[arc]]
    for arc in disordered[:8]:
        errors.append(f"clock-to-output {arc[1]} to {arc[0]}: slow {slow_arcs[arc]}, "
                      f"typical {typ_arcs[arc]}, fast {fast_arcs[arc]} ns, not in corner order")

    outputs = sum(1 for direction in ports.values() if direction == "output")
    print(f"die {die[0]} x {die[1]} um, {len(layout_pins)} layout pins, {len(ports)} ports ({outputs} outputs)")
    print(f"clock-to-output arcs per corner: {len(slow_arcs)}, "
          f"slow {min(slow_arcs.values(), default=0):.3f} to {max(slow_arcs.values(), default=0):.3f} ns, "
          f"fast {min(fast_arcs.values(), default=0):.3f} to {max(fast_arcs.values(), default=0):.3f} ns "
          "(smallest slew and load)")
    for error in errors:
        print(f"error: {error}")
    print("views: FAIL" if errors else "views: PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
