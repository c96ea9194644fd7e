import argparse
import json
import os
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--outline", required=True)
parser.add_argument("--macros", nargs="+", required=True)
# clock nets keep this far from fill on their own layer, and the second distance on the layers
# above and below, which are 0.55 um away already, so that fill adds little to the clock branches
parser.add_argument("--keepout", type=float, default=1.0)
parser.add_argument("--adjacent-keepout", type=float, default=0.5)
# SRAM inputs keep only the drawn spacing: the flow repairs their hold with 0.1 ns more margin,
# which covers the coupling of fill at that spacing
parser.add_argument("--sram-keepout", type=float, default=0.0)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--out", required=True)
args = parser.parse_args()

start = time.time()

# Fill patterns are (width, height, pitch x, pitch y) in um, tried in that order, each in what
# the ones before it left. Squares take the open areas, and bars along the layer's routing
# direction the channels between its wires.
def metal_patterns(square, pitch, vertical):
    bars = [(2.0, 5.0, 2.45, 5.45), (1.0, 5.0, 1.45, 5.45)]
    across = [(height, width, pitch_y, pitch_x) for width, height, pitch_x, pitch_y in bars]
    if not vertical:
        bars, across = across, bars
    return [(square, square, pitch, pitch)] + bars + across + [(2.0, 2.0, 2.45, 2.45), (1.0, 1.0, 1.45, 1.45)]


# layer: GDS number, space to drawn shapes, space between fills, patterns
FILL_LAYERS = {
    "Metal1": (8, 0.43, 0.43, metal_patterns(5.0, 5.43, False)),
    "Metal2": (10, 0.43, 0.43, metal_patterns(5.0, 5.43, True)),
    "Metal3": (30, 0.43, 0.43, metal_patterns(5.0, 5.43, False)),
    "Metal4": (50, 0.43, 0.43, metal_patterns(5.0, 5.43, True)),
    "Metal5": (67, 0.43, 0.43, metal_patterns(3.0, 4.2, False)),
    "TopMetal1": (126, 3.05, 3.05, [(5.0, 10.0, 8.05, 13.05)]),
}
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FILLER = 22
NOFILL = 23
NO_METAL_FILL = 160

# The macros own Metal1 to Metal4 over their whole footprint, so nothing inside them is read
# on those layers.
MACRO_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
MACRO_MARGIN = 0.45

# Activ and GatPoly fill stay this far from every standard cell and macro outline, which covers
# the kit's 1.1 um from Activ, GatPoly, Cont, pSD and NWell inside them.
CELL_MARGIN = 1.2
ACTIV = 1
GATPOLY = 5
ACTIV_PATTERNS = [(4.9, 4.9, 5.35, 5.35), (1.6, 1.6, 2.05, 2.05)]
ACTIV_SPACE = 0.45
GATPOLY_PATTERNS = [(2.0, 1.0, 2.8, 1.8)]
GATPOLY_SPACE = 0.8
GATPOLY_TO_ACTIV_FILL = 1.1
FRONT_SPACES = [(ACTIV, 0.42), (GATPOLY, 1.1), (6, 1.1), (14, 1.1), (31, 1.1)]

# every fill shape lies on the kit's 5 nm grid
GRID = 0.005


def log(text):
    print(f"{time.time() - start:7.1f}s  {text}", flush=True)


# layout
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu
um = lambda value: int(round(value / dbu))
store = db.DeepShapeStore()
store.threads = args.threads
log(f"read {args.gds}: top {top.name}")

with open(args.outline) as handle:
    outline = json.load(handle)
die = db.Region(db.Box(*[um(value) for value in outline["die"]]))
pll = db.Region(db.Box(*[um(value) for value in outline["keepout"]]))

# cell outlines: standard cells and macros, the routing vias left out
macro_cells = set()
macro_region = db.Region()
cell_region = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    if name in args.macros:
        macro_cells.add(instance.cell_index)
        macro_region.insert(instance.bbox())
    else:
        cell_region.insert(instance.bbox())
if macro_region.is_empty() or cell_region.is_empty():
    sys.exit("no macro or standard cell instances in the top cell")
macro_region.merge()
cell_region.merge()
log(f"{macro_region.count()} macros, standard cells in {cell_region.count()} merged outlines")


def layer_region(number, datatypes=(0, 2, NOFILL), skip_macros=False, top_only=False):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip_macros:
            shapes.unselect_cells(list(macro_cells))
        if top_only:
            shapes.max_depth = 0
        region += db.Region(shapes, store)
    return region


# keep-out nets: their routed shapes from the DEF on each metal layer
names = {}
kinds = {}
with open(args.nets) as handle:
    for line in handle:
        kind, name = line.split()
        # an SRAM clock pin's net is both, and keeps the clock's distance
        if names.get(name) != "clock":
            names[name] = kind
        kinds[kind] = kinds.get(kind, 0) + 1
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)),
                                              options.lefdef_config.map_file)
options.lefdef_config.net_property_name = "net"
routed = db.Layout()
routed.read(args.def_file, options)
routed_top = routed.top_cell()
scale = db.ICplxTrans(routed.dbu / dbu)
net_shapes = {kind: {name: db.Region() for name in STACK} for kind in kinds}
found = set()
for index in routed.layer_indexes():
    number = routed.get_info(index).layer
    layer_name = next((name for name in STACK if FILL_LAYERS[name][0] == number), None)
    if layer_name is None:
        continue
    for shape in routed_top.shapes(index).each():
        net = shape.property("net")
        if net in names:
            found.add(net)
            net_shapes[names[net]][layer_name].insert(shape.polygon.transformed(scale))
if len(set(names) - found) > len(names) // 10:
    sys.exit(f"{len(set(names) - found)} of {len(names)} keep-out nets have no wires in {args.def_file}")
margins = {kind: (args.sram_keepout, args.sram_keepout) if kind == "sram" else (args.keepout, args.adjacent_keepout)
           for kind in kinds}
counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
log(f"keep-out nets: {counts}, {len(found)} routed; margins on their own layer and the adjacent ones {margins}")


def fill(region, number, patterns, space, name):
    grid = db.Layout()
    grid.dbu = GRID
    cell = grid.create_cell(name)
    target = grid.layer(number, FILLER)
    on_grid = lambda value: int(round(value / GRID))

    # Each fill box carries half the fill space around it, and these footprints never overlap.
    # Fills in two parts of the region, or from two patterns, then keep the space even where
    # the parts touch at a corner.
    half = on_grid(space) // 2
    remaining = region.transformed(db.ICplxTrans(dbu / GRID)).sized(half)
    for width, height, pitch_x, pitch_y in patterns:
        pattern = grid.create_cell(f"{name}_{width}x{height}")
        box = db.Box(0, 0, on_grid(width), on_grid(height))
        pattern.shapes(target).insert(box)
        left = db.Region()
        cell.fill_region(remaining, pattern.cell_index(), box.enlarged(half, half),
                         db.Vector(on_grid(pitch_x), 0), db.Vector(0, on_grid(pitch_y)), None, left,
                         db.Vector(0, 0), None)
        remaining = left

    placed = db.Region(cell.begin_shapes_rec(target)).transformed(db.ICplxTrans(GRID / dbu))
    outside = placed - region
    kept = placed if outside.is_empty() else placed.not_interacting(outside)
    if kept.count() != placed.count():
        log(f"{name}: {placed.count() - kept.count()} fill shapes outside the allowed region dropped")
    top.shapes(layout.layer(number, FILLER)).insert(kept)
    return kept


summary = []


def record(name, number, placed):
    area = placed.area() * dbu * dbu
    summary.append((name, number, placed.count(), area))
    log(f"{name}: {placed.count()} fill shapes, {area:.0f} um2")


# metal and TopMetal1
for position, layer_name in enumerate(STACK):
    number, to_drawn, space, patterns = FILL_LAYERS[layer_name]
    in_macros = layer_name in MACRO_LAYERS
    blocked = layer_region(number, skip_macros=in_macros).sized(um(to_drawn))
    blocked += layer_region(NO_METAL_FILL, (0,))
    if in_macros:
        blocked += macro_region.sized(um(MACRO_MARGIN))
    for neighbour in STACK[max(position - 1, 0):position + 2]:
        for kind, (own, adjacent) in margins.items():
            margin = own if neighbour == layer_name else adjacent
            if margin > 0:
                blocked += net_shapes[kind][neighbour].sized(um(margin))
    allowed = (die.sized(-um(to_drawn)) - pll.sized(um(to_drawn)) - blocked).flatten().merged()
    log(f"{layer_name}: {allowed.area() * dbu * dbu:.0f} um2 open to fill")
    record(layer_name, number, fill(allowed, number, patterns, space, layer_name))

# Activ, then GatPoly where Activ fill did not fit
blocked = (cell_region + macro_region).sized(um(CELL_MARGIN)) + pll.sized(um(CELL_MARGIN))
for number, space in FRONT_SPACES:
    blocked += layer_region(number, top_only=True).sized(um(space))
for kind, (own, adjacent) in margins.items():
    if own > 0:
        blocked += net_shapes[kind]["Metal1"].sized(um(own))
allowed = (die.sized(-um(CELL_MARGIN)) - blocked).flatten().merged()
placed = fill(allowed, ACTIV, ACTIV_PATTERNS, ACTIV_SPACE, "Activ")
record("Activ", ACTIV, placed)

allowed = (allowed - placed.sized(um(GATPOLY_TO_ACTIV_FILL))).merged()
record("GatPoly", GATPOLY, fill(allowed, GATPOLY, GATPOLY_PATTERNS, GATPOLY_SPACE, "GatPoly"))

# no time stamps, so the same inputs always give the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
log(f"wrote {args.out}")
for name, number, count, area in summary:
    print(f"fill {name:<10} {number:>3}/{FILLER}  {count:>8} shapes  {area:>11.0f} um2")
