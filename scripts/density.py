import argparse
import json
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

DRC_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
TECH_RULES = "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top")
parser.add_argument("--tile", type=float, default=50.0)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--report")
args = parser.parse_args()

# the kit's density rules, its technology values over the deck's defaults, as the density deck
# reads them
pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
rules = {}
for path in (os.path.join(pdk, DRC_DIR, "sg13g2_tech_default.json"), os.path.join(pdk, TECH_RULES)):
    if os.path.exists(path):
        with open(path) as handle:
            rules.update(json.load(handle)["drc_rules"])
if not rules:
    sys.exit(f"no density rules under {pdk}")

# layer: shapes that count, shapes taken away, global range, local range and window
metal_local = (rules["MFil_h"], rules["MFil_k"], rules["MFil_h_w"])
LAYERS = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], [], (rules["AFil_g"], rules["AFil_g1"]),
     (rules["AFil_g2"], rules["AFil_g3"], rules["AFil_g_w"])),
    ("GatPoly", [(5, 0), (5, 22)], [], (rules["GFil_g"], None), None),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], (rules["M1_j"], rules["M1_k"]), metal_local),
]
for name, number in (("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    LAYERS.append((name, [(number, 0), (number, 22)], [(number, 24)], (rules["Mn_j"], rules["Mn_k"]),
                   metal_local))
LAYERS.append(("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], (rules["TM1_c"], rules["TM1_d"]), None))

# TopMetal2 is the chip's: shown, never judged
CHIP_LAYERS = [("TopMetal2", [(134, 0), (134, 22)], [(134, 24)])]

start = time.time()
layout = None
top = None


def load():
    global layout, top
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit(f"no cell {args.top} in {args.gds}")


load()
dbu = layout.dbu

# chip area as the density deck takes it: prBoundary, else the layout's extent
boundary = layout.find_layer(189, 0)
if boundary is not None and not db.Region(top.begin_shapes_rec(boundary)).is_empty():
    chip = db.Region(top.begin_shapes_rec(boundary)).merged().bbox()
else:
    chip = top.bbox()
chip_area = chip.width() * chip.height() * dbu * dbu


def window_starts(low, high, size):
    starts = []
    position = low
    while position + size <= high:
        starts.append(position)
        position += size // 2
    if not starts or starts[-1] + size < high:
        starts.append(max(high - size, low))
    return starts


# each tile's clipped area, summed into the cells of the window grid
class Collector(db.TileOutputReceiver):
    def __init__(self, xs, ys):
        self.xs = xs
        self.ys = ys
        self.area = [[0.0] * (len(ys) - 1) for _ in range(len(xs) - 1)]

    def put(self, ix, iy, tile, obj, dbu, clip):
        for i in range(len(self.xs) - 1):
            if self.xs[i + 1] <= tile.left or self.xs[i] >= tile.right:
                continue
            for j in range(len(self.ys) - 1):
                if self.ys[j + 1] <= tile.bottom or self.ys[j] >= tile.top:
                    continue
                cell = db.Box(self.xs[i], self.ys[j], self.xs[i + 1], self.ys[j + 1])
                self.area[i][j] += obj.area(cell & tile)


def layer_areas(shapes, removed, window):
    size = int(round(window / dbu)) if window else chip.width()
    size_x = min(size, chip.width())
    size_y = min(size, chip.height())
    starts_x = window_starts(chip.left, chip.right, size_x)
    starts_y = window_starts(chip.bottom, chip.top, size_y)
    xs = sorted(set(starts_x + [x + size_x for x in starts_x]))
    ys = sorted(set(starts_y + [y + size_y for y in starts_y]))

    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.frame = db.DBox(chip.left * dbu, chip.bottom * dbu, chip.right * dbu, chip.top * dbu)
    processor.tile_size(args.tile, args.tile)
    processor.tile_origin(chip.left * dbu, chip.bottom * dbu)
    inputs = []
    for at, (number, datatype) in enumerate(shapes):
        index = layout.find_layer(number, datatype)
        if index is not None:
            processor.input(f"in{at}", top.begin_shapes_rec(index))
            inputs.append(f"in{at}")
    cuts = []
    for at, (number, datatype) in enumerate(removed):
        index = layout.find_layer(number, datatype)
        if index is not None:
            processor.input(f"cut{at}", top.begin_shapes_rec(index))
            cuts.append(f"cut{at}")
    collector = Collector(xs, ys)
    if inputs:
        processor.output("area", collector)
        expression = "(" + " + ".join(inputs) + ")"
        for cut in cuts:
            expression = f"({expression} - {cut})"
        processor.queue(f"_output(area, _tile & {expression})")
        processor.execute("density")

    windows = []
    for x in starts_x:
        for y in starts_y:
            area = 0.0
            for i in range(len(xs) - 1):
                if xs[i] < x or xs[i + 1] > x + size_x:
                    continue
                for j in range(len(ys) - 1):
                    if ys[j] < y or ys[j + 1] > y + size_y:
                        continue
                    area += collector.area[i][j]
            windows.append((area / (size_x * size_y), x * dbu, y * dbu))
    total = sum(sum(column) for column in collector.area) * dbu * dbu
    return total, windows


def evaluate(job):
    _, shapes, removed, window = job
    return layer_areas(shapes, removed, window)


# one process a layer, each with its own copy of the layout
jobs = [(name, shapes, removed, local[2] if local else None) for name, shapes, removed, _, local in LAYERS]
jobs += [(name, shapes, removed, None) for name, shapes, removed in CHIP_LAYERS]
with ProcessPoolExecutor(max_workers=args.jobs, initializer=load) as pool:
    results = dict(zip([job[0] for job in jobs], pool.map(evaluate, jobs)))

lines = [f"density of {args.gds} ({top.name}), chip area {chip_area:.0f} um2",
         f"{'layer':<10} {'global':>7} {'range':>13} {'worst low':>10} {'at':>12} {'worst high':>10} {'window':>7}  verdict"]
failures = []
for name, shapes, removed, (global_min, global_max), local in LAYERS:
    window = local[2] if local else None
    area, windows = results[name]
    density = area / chip_area
    verdict = []
    if density < global_min:
        verdict.append(f"global under {global_min:.0%}")
    if global_max is not None and density > global_max:
        verdict.append(f"global over {global_max:.0%}")
    low = min(windows)
    high = max(windows)
    if local:
        local_min, local_max, _ = local
        under = [w for w in windows if w[0] < local_min]
        over = [w for w in windows if w[0] > local_max]
        if under:
            verdict.append(f"{len(under)} windows under {local_min:.0%}")
        if over:
            verdict.append(f"{len(over)} windows over {local_max:.0%}, worst at ({high[1]:.0f}, {high[2]:.0f})")
    span = f"{global_min:.0%}-{global_max:.0%}" if global_max is not None else f">= {global_min:.0%}"
    text = "FAIL " + "; ".join(verdict) if verdict else "pass"
    place = f"({low[1]:.0f}, {low[2]:.0f})" if local else "-"
    lines.append(f"{name:<10} {density:>7.2%} {span:>13} "
                 f"{(f'{low[0]:.1%}' if local else '-'):>10} {place:>12} {(f'{high[0]:.1%}' if local else '-'):>10} "
                 f"{(f'{window:.0f}' if local else '-'):>7}  {text}")
    if verdict:
        failures.append(name)
for name, shapes, removed in CHIP_LAYERS:
    area, _ = results[name]
    lines.append(f"{name:<10} {area / chip_area:>7.1%} {'chip':>13} {'-':>10} {'-':>12} {'-':>10} {'-':>7}  not judged")
lines.append(f"{len(failures)} layers fail" + (f": {' '.join(failures)}" if failures else "")
             + f" ({time.time() - start:.0f} s)")

text = "\n".join(lines)
print(text)
if args.report:
    with open(args.report, "w") as handle:
        handle.write(text + "\n")
sys.exit(1 if failures else 0)
