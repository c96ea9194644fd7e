#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFERS = re.compile(r"sg13g2_(buf|dlygate4sd\d|dlyb|clkbuf)_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.instances = []
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), match.group(2).strip()
            if cell == "module":
                continue
            pins = dict(PIN.findall(match.group(3)))
            self.instances.append((cell, name, pins, match.span()))
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (cell, name, pins)
        if not self.instances:
            fail(f"no cell instances in {path}")

    def source(self, net):
        # follow buffers and delay cells back to the first other driver or to a port
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            cell, name, pins = self.drivers[net]
            if not BUFFERS.match(cell):
                return net, (cell, name, pins)
            net = pins["A"]
        return net, None

    def named(self, name):
        for instance in self.instances:
            if instance[1] == name:
                return instance
        fail(f"no instance {name} in the netlist")

    def replace(self, instance, text):
        start, end = instance[3]
        self.text = self.text[:start] + text + self.text[end:]

    def gated_clocks(self):
        gates = {}
        for cell, name, pins, span in self.instances:
            if cell != CLOCK_GATE:
                continue
            root, driver = self.source(pins["CLK"])
            if driver is None:
                gates.setdefault(root, []).append((name, pins["GCLK"]))
        for port in ("clk_core", "clk_fft"):
            if len(gates.get(port, [])) != 1:
                fail(f"expected one {CLOCK_GATE} driven from {port}, found {len(gates.get(port, []))}")
        return {port: gates[port][0] for port in ("clk_core", "clk_fft")}

    def gate_clocks(self):
        # the port behind every clock gate, through buffers and the gates in front of it
        clocks = {}
        for cell, name, pins, span in self.instances:
            if cell != CLOCK_GATE:
                continue
            net, driver = self.source(pins["CLK"])
            while driver is not None and driver[0] == CLOCK_GATE:
                net, driver = self.source(driver[2]["CLK"])
            clocks[name.lstrip("\\")] = None if driver is not None else net
        return clocks


def spaced(name):
    # an escaped name ends at white space
    return name + " " if name.startswith("\\") else name


def connection_text(cell, name, pins):
    joined = ",\n    ".join(f".{pin}({spaced(net)})" for pin, net in pins.items())
    return f" {cell} {spaced(name)} ({joined});"


def reference(net):
    if net.startswith("\\") or not re.fullmatch(r"[A-Za-z_]\w*", net):
        fail(f"net {net} has no plain name, so the bench cannot reach it through a define")
    return f"dut.{net}"


def design_json(path="design.json"):
    return json.loads(Path(path).read_text())


def write_files(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    defines = [f"`define {name.replace('=', ' ', 1)}" for name in args.define]
    if args.gated_clocks:
        gates = Netlist(args.gated_clocks).gated_clocks()
        for port, macro in (("clk_core", "RFC_GCLK_CORE"), ("clk_fft", "RFC_GCLK_FFT")):
            name, net = gates[port]
            print(f"{port}: root gate {name.strip()}, GCLK net {net}")
            defines.append(f"`define {macro} {reference(net)}")
    (out / "defines.sv").write_text("".join(line + "\n" for line in defines))

    design = design_json(args.design)
    sources = [str(out / "defines.sv")]
    if args.netlist:
        sources.append(args.netlist)
    else:
        sources += design["files"]
    if args.bench:
        sources += design["bench"]["files"]
    sources += args.source
    replacements = dict(item.split("=", 1) for item in args.replace)
    sources = [replacements.pop(source, source) for source in sources]
    if replacements:
        fail(f"nothing to replace for {', '.join(replacements)}")
    for source in sources:
        if not Path(source).is_file():
            fail(f"missing source {source}")
    (out / "files.f").write_text("".join(source + "\n" for source in sources))


def unlatched_gates(args):
    netlist = Netlist(args.netlist)
    gates = netlist.gated_clocks()
    for port in ("clk_core", "clk_fft"):
        instance = netlist.named(gates[port][0])
        pins = instance[2]
        netlist.replace(instance, connection_text("sg13g2_and2_1", instance[1],
                                                  {"A": pins["CLK"], "B": pins["GATE"], "X": pins["GCLK"]}))
        netlist = reparse(netlist, args.out)
    print(f"{args.out}: both root gates replaced by an AND of clock and enable")


def reparse(netlist, path):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(netlist.text)
    return Netlist(path)


def cut_scan(args):
    chains = json.loads(Path(args.chains).read_text())
    flops = chains[args.chain]["flops"]
    name = flops[len(flops) // 2].replace("\\[", "[").replace("\\]", "]")
    netlist = Netlist(args.netlist)
    instance = netlist.named(name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name)
    pins = dict(instance[2])
    if "SCD" not in pins:
        fail(f"{name} has no scan data pin")
    pins["SCD"] = "1'b0"
    netlist.replace(instance, connection_text(instance[0], instance[1], pins))
    reparse(netlist, args.out)
    print(f"{args.out}: scan data of {name} (chain {args.chain}, position {len(flops) // 2}) tied to 0")


def tie_port(args):
    netlist = Netlist(args.netlist)
    pattern = re.compile(r"(\.\w+\(\s*)" + re.escape(args.port) + r"(\s*\))")
    text, count = pattern.subn(lambda match: match.group(1) + args.value + match.group(2), netlist.text)
    if count == 0:
        fail(f"no cell pin is connected to {args.port}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{args.out}: {count} cell pins on {args.port} tied to {args.value}")


def unknown_output(args):
    netlist = Netlist(args.netlist)
    if args.port not in netlist.drivers:
        fail(f"no cell drives {args.port}")
    cell, name, pins = netlist.drivers[args.port]
    if not BUFFERS.match(cell):
        fail(f"{args.port} is driven by {cell} {name}, not by a buffer")
    pins = dict(pins)
    pins["A"] = "1'bx"
    netlist.replace(netlist.named(name), connection_text(cell, name, pins))
    reparse(netlist, args.out)
    print(f"{args.out}: input of {name}, the buffer of {args.port}, unknown")


def merged(base, patch):
    if not isinstance(base, dict) or not isinstance(patch, dict):
        return patch
    result = dict(base)
    for key, value in patch.items():
        result[key] = merged(base.get(key), value)
    return result


def patch_json(args):
    base = json.loads(Path(args.base).read_text())
    patch = json.loads(Path(args.patch).read_text())
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(merged(base, patch), indent=1) + "\n")
    print(f"{args.out}: {args.base} with {args.patch}")


def scan_lengths(args):
    chains = json.loads(Path(args.chains).read_text())
    chains = chains.get("chains", chains)
    if sorted(chains, key=int) != [str(index) for index in range(8)]:
        fail(f"{args.chains} does not list chains 0 to 7")
    for index in range(8):
        chain = chains[str(index)]
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            fail(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        print(f"+length{index}={int(chain['length'])}", end=" ")
    print()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files")
    files.add_argument("--out", required=True)
    files.add_argument("--netlist")
    files.add_argument("--bench", action="store_true")
    files.add_argument("--design", default="design.json", help="design description that names the RTL")
    files.add_argument("--source", action="append", default=[])
    files.add_argument("--replace", action="append", default=[])
    files.add_argument("--define", action="append", default=[])
    files.add_argument("--gated-clocks", metavar="NETLIST")
    files.set_defaults(run=write_files)

    unlatched = commands.add_parser("unlatched-gates")
    unlatched.add_argument("--netlist", required=True)
    unlatched.add_argument("--out", required=True)
    unlatched.set_defaults(run=unlatched_gates)

    cut = commands.add_parser("cut-scan")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--chains", required=True)
    cut.add_argument("--chain", default="3")
    cut.add_argument("--out", required=True)
    cut.set_defaults(run=cut_scan)

    tie = commands.add_parser("tie-port")
    tie.add_argument("--netlist", required=True)
    tie.add_argument("--port", required=True)
    tie.add_argument("--value", required=True)
    tie.add_argument("--out", required=True)
    tie.set_defaults(run=tie_port)

    unknown = commands.add_parser("unknown-output")
    unknown.add_argument("--netlist", required=True)
    unknown.add_argument("--port", required=True)
    unknown.add_argument("--out", required=True)
    unknown.set_defaults(run=unknown_output)

    patch = commands.add_parser("patch-json")
    patch.add_argument("--base", required=True)
    patch.add_argument("--patch", required=True)
    patch.add_argument("--out", required=True)
    patch.set_defaults(run=patch_json)

    lengths = commands.add_parser("scan-lengths")
    lengths.add_argument("--chains", required=True)
    lengths.set_defaults(run=scan_lengths)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
