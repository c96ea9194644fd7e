#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

VALUE = r"[0-9a-fA-FxXzZ]"
BIT = r"[01xXzZ]"
TRACE_LINES = [
    ("clk_fft", re.compile(rf"TRACE (fft \d+ tone_out {BIT} {VALUE}{{16}})$")),
    ("clk_apb", re.compile(rf"TRACE (apb \d+ write {VALUE}{{3}} ready {BIT} pslverr {BIT})$")),
    ("clk_apb", re.compile(rf"TRACE (apb \d+ read {VALUE}{{3}} ready {BIT} pslverr {BIT} prdata {VALUE}{{8}})$")),
    ("clk_apb", re.compile(rf"TRACE (apb \d+ irq {BIT})$")),
    ("end", re.compile(r"TRACE (end fft \d+ apb \d+)$")),
]
STREAMS = ("clk_fft", "clk_apb", "end")


class Unjudged(Exception):
    pass


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
    if result.returncode != 0:
        raise Unjudged(f"git show {commit}:{path}: {result.stderr.decode().strip()}")
    return result.stdout


def extract(args):
    # the commit's own RTL file list and files, with the bench of the working tree
    listed = json.loads(git_show(args.commit, "design.json"))["files"]
    out = Path(args.out)
    files = []
    for source in listed:
        target = out / source
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_bytes(git_show(args.commit, source))
        files.append(str(target))
    if args.patch:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(out), "-i", str(Path(args.patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise Unjudged(f"{args.patch} does not apply to {args.commit}: {result.stdout}{result.stderr}".strip())
    design = json.loads(Path(args.design).read_text())
    design["files"] = files
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"{out}: {len(files)} RTL files of {args.commit}" + (f" with {args.patch}" if args.patch else ""))


def run_name(plusargs):
    values = [token.split("=", 1)[-1].lstrip("+") for token in plusargs.split()]
    return re.sub(r"[^\w.-]+", "_", "-".join(values))


def runs(args):
    entries = json.loads(Path(args.design).read_text())["bench"]["plusargs"]
    names = [run_name(plusargs) for plusargs in entries]
    if not entries or len(set(names)) != len(names):
        raise Unjudged(f"{args.design}: no bench runs, or two with one name ({' '.join(names)})")
    for name, plusargs in zip(names, entries):
        print(f"{name}|{plusargs}")


def read_log(path):
    if not Path(path).is_file():
        raise Unjudged(f"missing log {path}")
    streams = {stream: [] for stream in STREAMS}
    verdicts = []
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        line = line.rstrip()
        if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            verdicts.append(line)
        if not line.startswith("TRACE"):
            continue
        for stream, pattern in TRACE_LINES:
            match = pattern.match(line)
            if match:
                streams[stream].append(match.group(1))
                break
        else:
            raise Unjudged(f"{path}:{number}: unparsed trace line: {line}")
    if not streams["clk_fft"] and not streams["clk_apb"]:
        raise Unjudged(f"{path}: no trace lines")
    if len(streams["end"]) != 1:
        raise Unjudged(f"{path}: {len(streams['end'])} end lines, so the run did not finish")
    if not verdicts:
        raise Unjudged(f"{path}: no BENCH PASS or BENCH FAIL")
    failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
    verdict = failures[0] if failures else verdicts[0]
    return streams, verdict


def compare(args):
    reference, reference_verdict = read_log(args.reference)
    candidate, candidate_verdict = read_log(args.candidate)
    compared = 0
    differences = []
    for stream in STREAMS:
        ours, theirs = reference[stream], candidate[stream]
        for index in range(max(len(ours), len(theirs))):
            compared += 1
            left = ours[index] if index < len(ours) else "(none)"
            right = theirs[index] if index < len(theirs) else "(none)"
            if left != right:
                differences.append(f"{stream} trace line {index + 1} differs: reference {left}, candidate {right}")
                break
    if reference_verdict.split(":")[0] != candidate_verdict.split(":")[0]:
        differences.append(f"verdict differs: reference {reference_verdict}, candidate {candidate_verdict}")
    for line in differences:
        print(f"{args.name}: {line}")
    if differences:
        print(f"{args.name}: DIFFERENT after {compared} trace lines compared")
        return 1
    print(f"{args.name}: SAME, {compared} trace lines compared, {reference_verdict.split(':')[0]}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    extracted = commands.add_parser("extract", help="RTL of a commit, in a design description for the bench")
    extracted.add_argument("--commit", required=True)
    extracted.add_argument("--out", required=True)
    extracted.add_argument("--design", default="design.json", help="description whose bench is kept")
    extracted.add_argument("--patch", help="change applied to the commit's RTL (patch -p1)")
    extracted.set_defaults(run=extract)

    listed = commands.add_parser("runs", help="name and plusargs of every bench run, one a line")
    listed.add_argument("--design", default="design.json")
    listed.set_defaults(run=runs)

    compared = commands.add_parser("compare", help="trace lines and verdict of two logs of one run")
    compared.add_argument("reference")
    compared.add_argument("candidate")
    compared.add_argument("--name", default="run")
    compared.set_defaults(run=compare)

    args = parser.parse_args()
    try:
        sys.exit(args.run(args) or 0)
    except Unjudged as error:
        name = f"{args.name}: " if args.command == "compare" else ""
        print(f"{name}error: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
