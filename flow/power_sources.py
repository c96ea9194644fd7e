import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--layer", default="TopMetal1")
parser.add_argument("--pitch", type=float, required=True, help="pitch of each net's chip straps, um")
parser.add_argument("--offset", type=float, required=True, help="first VDD chip strap, um from the die's bottom")
parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"])
args = parser.parse_args()

text = open(args.def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / scale for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]

# upright strap segments of the block's supply pins, by net
segments = {net: [] for net in args.nets}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    if net not in segments:
        continue
    pattern = rf"{args.layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)"
    for width, x1, y1, x2, y2 in re.findall(pattern, block):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if x1 != x2:
            continue
        low, high = sorted((float(y1) / scale, float(y2) / scale))
        segments[net].append((float(x1) / scale, low, high))

# the chip's horizontal straps alternate VDD and VSS, each net at the given pitch
for index, net in enumerate(args.nets):
    if not segments[net]:
        raise SystemExit(f"no {args.layer} straps of {net} in {args.def_file}")
    first = args.offset + index * args.pitch / 2
    points = []
    y = first
    while y <= die[3]:
        for x, low, high in sorted(segments[net]):
            if low <= y <= high:
                points.append(f'["{args.layer}", {x:.2f}, {y:.2f}]')
        y += args.pitch
    print(f"# {len(points)} crossings of {net}")
    print(f"sources.{net} = [" + ", ".join(points) + "]")
