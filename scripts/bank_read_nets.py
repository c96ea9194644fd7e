#!/usr/bin/env python3
"""Check in a netlist that every output bit of each bank SRAM drives its capture register alone,
with no buffer or other load between."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
BANK = re.compile(r"^u_bank(\d+)\.u_sram\.u_sram$")
CAPTURE = re.compile(r"^u_bank(\d+)\.read_data\[(\d+)\]")
FLOP = re.compile(r"^sg13g2_s?df\w+$")
WIDTH = 64


def fail(message, status=1):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    loads = {}
    banks = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip().lstrip("\\")
        if cell == "module":
            continue
        pins = PIN.findall(match.group(3))
        if BANK.match(name):
            banks[name] = dict(pins)
            continue
        for pin, net in pins:
            loads.setdefault(net, []).append((cell, name, pin))

    if len(banks) != 4:
        fail(f"{len(banks)} bank SRAMs in {args.netlist}, not 4", 2)

    faults = 0
    for name in sorted(banks):
        bank = BANK.match(name).group(1)
        bus = banks[name].get("A_DOUT", "")
        nets = [net.strip() for net in bus.strip("{}").split(",")]
        if not bus.startswith("{") or len(nets) != WIDTH:
            fail(f"{name}: A_DOUT is not a bus of {WIDTH} nets", 2)
        for position, net in enumerate(nets):
            bit = WIDTH - 1 - position
            found = loads.get(net, [])
            expected = len(found) == 1 and found[0][2] == "D" and FLOP.match(found[0][0])
            if expected:
                capture = CAPTURE.match(found[0][1])
                expected = capture and capture.group(1) == bank and int(capture.group(2)) == bit
            if not expected:
                shown = ", ".join(f"{cell} {inst}/{pin}" for cell, inst, pin in found) or "nothing"
                print(f"{name}/A_DOUT[{bit}] ({net}) drives {shown}")
                faults += 1

    print(f"bank read nets: {len(banks) * WIDTH} SRAM outputs, {faults} not straight into their capture register")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
