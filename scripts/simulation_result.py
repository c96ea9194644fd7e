#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from simulation_inputs import Netlist


class Judge:
    def __init__(self, args):
        self.args = args
        self.text = Path(args.log).read_text(errors="replace") if Path(args.log).is_file() else ""
        self.problems = []
        if not self.text:
            self.problems.append(f"no log at {args.log}")
        if args.status == 124:
            self.problems.append(f"time-out after {args.seconds} s")
        elif args.status != 0:
            self.problems.append(f"simulator exit status {args.status}")

    def find(self, pattern, what):
        match = re.search(pattern, self.text, re.M)
        if match is None:
            self.problems.append(f"no {what} in the log")
        return match

    def at_least(self, value, limit, what):
        if value < limit:
            self.problems.append(f"{what} {value}, below {limit}")

    def failures(self, marker):
        lines = [line for line in self.text.splitlines() if line.startswith(marker)]
        for line in lines[:10]:
            print(line)
        return lines

    def finish(self, label):
        print(f"{label}: {self.args.seconds} s of wall time, log {self.args.log}")
        for problem in self.problems:
            print(f"FAIL: {problem}")
        if self.problems:
            sys.exit(1)
        print("PASS")


def stress(args):
    judge = Judge(args)
    failures = judge.failures("BENCH FAIL")
    gate_failures = [line for line in failures if "gated clk_" in line]
    if failures:
        judge.problems.append(f"{len(failures)} bench failures, {len(gate_failures)} of them on a gated clock")
    judge.find(r"^BENCH PASS$", "BENCH PASS line")

    run = judge.find(r"^stress: (\d+) ns of (\d+) planned .*, (\d+) core, (\d+) fft, (\d+) apb resets", "stress line")
    words = judge.find(r"^test stress: (\d+) words sent, (\d+) through the engine, (\d+) bypassed, "
                       r"(\d+) dropped by fft resets, (\d+) updates", "word counts")
    pulses = judge.find(r"^gated clock pulses: clk_core (\d+), clk_fft (\d+)", "pulse count of the bench's monitor")
    stops = judge.find(r"^record stops: clk_core (\d+) stopped (\d+) restarted, clk_fft (\d+) stopped (\d+) restarted",
                       "stop count")
    resets = judge.find(r"^record resets: rst_por_n (\d+), rst_core_n (\d+), rst_fft_n (\d+), rst_apb_n (\d+)",
                        "reset count")
    phases = {}
    for clock in ("clk_core", "clk_fft"):
        phases[clock] = judge.find(rf"^record gated {clock}: (\d+) pulses, shortest phase ([\d.]+) of the period",
                                   f"shortest {clock} phase")

    print(f"stress on {args.design}, seed {args.seed}")
    if run:
        elapsed, planned = int(run.group(1)), int(run.group(2))
        if elapsed > planned:
            judge.problems.append(f"events took {elapsed} ns, over the {planned} ns of 50,000 core cycles")
        print(f"  events within {elapsed} ns of {planned} ns (50,000 core cycles)")
    if words:
        matched = "every delivered word matched the model" if len(failures) == len(gate_failures) else \
            f"{len(failures) - len(gate_failures)} bench failures besides the gated clocks"
        print(f"  words: {words.group(1)} sent, {words.group(2)} through the engine, {words.group(3)} bypassed, "
              f"{words.group(4)} dropped in fft resets, {matched}")
    if stops:
        counts = [int(value) for value in stops.groups()]
        for value, what in zip(counts, ("clk_core stops", "clk_core restarts", "clk_fft stops", "clk_fft restarts")):
            judge.at_least(value, 16, what)
        print(f"  stops: clk_core {counts[0]} and {counts[1]} restarts, clk_fft {counts[2]} and {counts[3]} restarts")
    if resets:
        counts = [int(value) for value in resets.groups()]
        for value, what in zip(counts[1:], ("rst_core_n pulses", "rst_fft_n pulses", "rst_apb_n pulses")):
            judge.at_least(value, 4, what)
        print(f"  resets: rst_por_n {counts[0]}, rst_core_n {counts[1]}, rst_fft_n {counts[2]}, rst_apb_n {counts[3]}")
    for clock, match in phases.items():
        if match:
            count, shortest = int(match.group(1)), float(match.group(2))
            judge.at_least(count, 1, f"gated {clock} pulses")
            if shortest < 0.45:
                judge.problems.append(f"gated {clock} phase of {shortest:.4f} of its period, under 0.45")
            print(f"  gated {clock}: {count} pulses, shortest phase {100 * shortest:.2f}% of the period")
    if pulses:
        print(f"  bench monitor: {pulses.group(1)} and {pulses.group(2)} pulses, "
              f"{len(gate_failures)} under 45% or unknown")
    clock_gates(judge, args)
    judge.finish(f"stress-{args.design}")


def expected_gates(judge, args):
    # gate counts by clock, and in a netlist the name and clock of each gate
    if args.netlist:
        clocks = Netlist(args.netlist).gate_clocks()
        stray = sorted(name for name, port in clocks.items() if port not in ("clk_core", "clk_fft"))
        if stray:
            judge.problems.append(f"{len(stray)} clock gates are not reached from clk_core or clk_fft through "
                                  f"buffers and gates, {stray[0]} among them")
        counts = {port: list(clocks.values()).count(port) for port in ("clk_core", "clk_fft")}
        return counts, {f"gowanda_rfc_tb.dut.{name}": port or "no clock" for name, port in clocks.items()}
    if args.design != "rtl":
        judge.problems.append("no netlist to count the clock gates of")
        return None, None
    design = judge.find(r"^record design: MULT_COUNT (\d+), ENGINE_DEPTH (\d+)$", "MULT_COUNT of the RTL")
    if design is None:
        return None, None
    # root gate of clk_core, one gate per engine stage, and an operand and a product gate per group
    # of four multipliers
    mult_count, depth = int(design.group(1)), int(design.group(2))
    return {"clk_core": 1 + depth + 2 * (mult_count // 4), "clk_fft": 1}, None


def clock_gates(judge, args):
    gates = re.findall(r"^record gate (\S+) on (clk_core|clk_fft): (\d+) pulses, shortest high ([\d.]+) and low ([\d.]+) "
                       r"of the period, (\d+) unknown$", judge.text, re.M)
    summary = judge.find(r"^record gates: (\d+) monitored, (\d+) on clk_core, (\d+) on clk_fft, (\d+) pulses", "gate summary")
    shortest = judge.find(r"^record gates shortest: ([\d.]+) of the period, (\w+) phase of (\S+) ending at ([\d.]+) ns",
                          "shortest gate phase")
    expected, named = expected_gates(judge, args)

    faults = []
    for name, clock, count, high, low, unknown in gates:
        if int(count) == 0:
            faults.append(f"clock gate {name} on {clock} never pulsed while armed, so it was not exercised")
        for phase, share in (("high", float(high)), ("low", float(low))):
            if share < 0.45:
                faults.append(f"clock gate {name} on {clock} has a {phase} phase of {share:.4f} of its period, under 0.45")
        if int(unknown):
            faults.append(f"clock gate {name} on {clock} was unknown {unknown} times while armed")
    for fault in faults[:10]:
        print(f"  {fault}")
    if faults:
        judge.problems.append(f"{len(faults)} clock gate faults")

    names = [gate[0] for gate in gates]
    if len(set(names)) != len(names):
        judge.problems.append(f"{len(names) - len(set(names))} clock gates monitored twice")
    counts = {clock: [gate[1] for gate in gates].count(clock) for clock in ("clk_core", "clk_fft")}
    if summary and [int(value) for value in summary.groups()[:3]] != [len(gates), counts["clk_core"], counts["clk_fft"]]:
        judge.problems.append("the gate summary does not match the gate lines")
    if expected is not None and counts != expected:
        judge.problems.append(f"{counts['clk_core']} clk_core and {counts['clk_fft']} clk_fft gates monitored, "
                              f"the design has {expected['clk_core']} and {expected['clk_fft']}")
    if named is not None:
        logged = {gate[0]: gate[1] for gate in gates}
        differ = [f"clock gate {name} of the netlist has no monitor" for name in sorted(named.keys() - logged.keys())]
        differ += [f"monitor of {name} matches no clock gate of the netlist" for name in sorted(logged.keys() - named.keys())]
        differ += [f"clock gate {name} was judged on {logged[name]}, but the netlist clocks it from {named[name]}"
                   for name in sorted(named.keys() & logged.keys())
                   if named[name] in ("clk_core", "clk_fft") and named[name] != logged[name]]
        for line in differ[:10]:
            print(f"  {line}")
        if differ:
            judge.problems.append(f"{len(differ)} clock gates differ between the netlist and the monitors")
    total = sum(int(gate[2]) for gate in gates)
    print(f"  clock gates: {len(gates)} monitored ({counts['clk_core']} on clk_core, {counts['clk_fft']} on clk_fft), "
          f"{total} pulses, {len(faults)} faults")
    if shortest:
        print(f"  shortest gate phase {100 * float(shortest.group(1)):.2f}% of the period, {shortest.group(2)} phase of "
              f"{shortest.group(3)} ending at {shortest.group(4)} ns")


def scan(args):
    judge = Judge(args)
    chains = json.loads(Path(args.chains).read_text())
    chains = chains.get("chains", chains)
    judge.failures("SCAN FAIL")
    judge.find(r"^SCAN PASS$", "SCAN PASS line")
    shift = judge.find(r"^shifted (\d+) cycles of ([\d.]+) ns", "shift line")
    print(f"scan shift on {args.design}, seed {args.seed}, chains from {args.chains}")
    if shift:
        print(f"  {shift.group(1)} shift cycles of {shift.group(2)} ns, scan_en 1, resets inactive")
    for index in range(8):
        recorded = int(chains[str(index)]["length"])
        line = judge.find(rf"^chain {index}: .*$", f"result of chain {index}")
        if not line:
            continue
        print(f"  {line.group(0)}")
        measured = re.match(rf"chain {index}: measured (\d+), recorded (\d+)$", line.group(0))
        if measured is None or int(measured.group(1)) != recorded or int(measured.group(2)) != recorded:
            judge.problems.append(f"chain {index} does not shift through exactly {recorded} flops")
    judge.finish(f"scan-shift-{args.design}")


def xcheck(args):
    judge = Judge(args)
    failures = judge.failures("XCHECK FAIL")
    if failures:
        judge.problems.append(f"{len(failures)} failure lines")
    judge.find(r"^XCHECK PASS$", "XCHECK PASS line")
    samples = judge.find(r"^xcheck seed \d+: (\d+) samples from ([\d.]+) to ([\d.]+) ns, (\d+) unknown", "sample line")
    resets = judge.find(r"^xcheck resets: rst_por_n (\d+), rst_core_n (\d+), rst_fft_n (\d+), rst_apb_n (\d+)",
                        "reset line")
    traffic = judge.find(r"^xcheck traffic: .*$", "traffic line")
    print(f"four-state check on {args.design}, seed {args.seed}")
    if samples:
        judge.at_least(int(samples.group(1)), 1, "samples")
        if int(samples.group(4)) != 0:
            judge.problems.append(f"{samples.group(4)} samples with an unknown output")
        print(f"  {samples.group(1)} samples of every output from {samples.group(2)} to {samples.group(3)} ns, "
              f"{samples.group(4)} unknown")
    if resets:
        counts = [int(value) for value in resets.groups()]
        for value, what in zip(counts, ("rst_por_n", "rst_core_n", "rst_fft_n", "rst_apb_n")):
            judge.at_least(value, 2, f"{what} pulses")
        print(f"  resets at minimum length: rst_por_n {counts[0]}, rst_core_n {counts[1]}, rst_fft_n {counts[2]}, "
              f"rst_apb_n {counts[3]}")
    if traffic:
        print(f"  {traffic.group(0)[len('xcheck traffic: '):]}")
    for line in re.findall(r"^xcheck unknown (.*)$", judge.text, re.M):
        print(f"  unknown {line}")
    judge.finish(f"xcheck-{args.design}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("stress", "scan", "xcheck"))
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--seconds", type=int, default=0)
    parser.add_argument("--design", required=True)
    parser.add_argument("--seed", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--netlist", help="netlist whose clock gates the stress run must have monitored")
    args = parser.parse_args()
    {"stress": stress, "scan": scan, "xcheck": xcheck}[args.check](args)


if __name__ == "__main__":
    main()
