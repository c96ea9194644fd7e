#!/usr/bin/env python3
"""Apply a change to a synthesized netlist in gates: pins moved to other nets, and registers that
hold their value while a counter reads all ones. The result is the golden netlist of a metal-only
change, which the equivalence checks compare with the changed RTL and with the final netlist."""

import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--connect", action="append", default=[], metavar="INSTANCE/PIN=NET")
    parser.add_argument("--hold", action="append", required=True, metavar="BUS[,BUS..]:COUNTER",
                        help="registers of these buses hold while every bit of COUNTER is 1")
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = text.find(f"module {args.top}(")
    end = text.find("\nendmodule", start)
    if start < 0 or end < 0:
        sys.exit(f"error: no module {args.top} in {args.netlist}")
    body = text[start:end]

    cells_text = re.compile(r"  sg13g2_\w+ (\S+)\s+\(\n(?:    \.\w+\([^)]*\),?\n)+  \);\n")
    for connection in args.connect:
        pin, net = connection.split("=")
        instance, pin = pin.rsplit("/", 1)
        blocks = [m.group(0) for m in cells_text.finditer(body) if m.group(1) == escaped(instance).strip()]
        if len(blocks) != 1:
            sys.exit(f"error: {len(blocks)} instances named {instance}")
        old = re.search(r"\." + pin + r"\(([^)]*)\)", blocks[0])
        if not old:
            sys.exit(f"error: {instance} has no pin {pin}")
        body = body.replace(blocks[0], blocks[0].replace(old.group(0), f".{pin}({escaped(net)})"), 1)
        print(f"{instance}/{pin}: {old.group(1).strip()} -> {net}")

    wires = []
    cells = []
    changed = 0
    for index, spec in enumerate(args.hold):
        buses, counter = spec.split(":")
        full = f"eco_hold_{index}_full"
        quads = []
        for quad in range(args.width // 4):
            net = f"eco_hold_{index}_and_{quad}"
            pins = "".join(f"    .{pin}({escaped(f'{counter}[{4 * quad + bit}]')}),\n"
                           for bit, pin in enumerate(("A", "B", "C", "D")))
            cells.append(f"  sg13g2_and4_1 eco_hold_{index}_and_{quad}_cell (\n{pins}    .X({net})\n  );\n")
            wires.append(net)
            quads.append(net)
        pins = "".join(f"    .{pin}({net}),\n" for pin, net in zip(("A", "B", "C", "D"), quads))
        cells.append(f"  sg13g2_and4_1 eco_hold_{index}_full_cell (\n{pins}    .X({full})\n  );\n")
        wires.append(full)

        for bus in buses.split(","):
            for bit in range(args.width):
                q = f"{bus}[{bit}]"
                blocks = [m for m in cells_text.finditer(body) if f".Q({escaped(q)})" in m.group(0)]
                if len(blocks) != 1:
                    sys.exit(f"error: {len(blocks)} registers drive {q}")
                block = blocks[0].group(0)
                d = re.search(r"\.D\(([^)]*)\)", block)
                if not d:
                    sys.exit(f"error: the register of {q} has no D pin")
                held = f"eco_hold_{index}_{bus.replace('.', '_')}_{bit}"
                body = body.replace(block, block.replace(d.group(0), f".D({held})"), 1)
                cells.append(f"  sg13g2_mux2_1 {held}_cell (\n    .A0({d.group(1)}),\n    .A1({escaped(q)}),\n"
                             f"    .S({full}),\n    .X({held})\n  );\n")
                wires.append(held)
                changed += 1

    # new nets are declared ahead of their first use, as strict readers want
    declarations = "".join(f"  wire {wire};\n" for wire in wires)
    first_wire = body.find("\n  wire ")
    if first_wire < 0:
        sys.exit(f"error: module {args.top} declares no wire")
    body = body[:first_wire + 1] + declarations + body[first_wire + 1:] + "".join(cells)
    with open(args.out, "w") as out:
        out.write(text[:start] + body + text[end:])
    print(f"{args.out}: {changed} registers hold at a full count, {len(cells)} cells added")


if __name__ == "__main__":
    main()
