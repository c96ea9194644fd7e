import argparse
import json
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--outline", required=True)
parser.add_argument("--macros", nargs="+", required=True)
# clock nets: distance on the wire's own layer and on the layers next to it
parser.add_argument("--keepout", type=float, default=1.0)
parser.add_argument("--adjacent-keepout", type=float, default=0.5)
args = parser.parse_args()

FILLER = 22
# fill layers bottom up, and the ones that a net's wires on each metal layer keep fill off
FILL = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
        "TopMetal1": 126, "TopMetal2": 134}
NEIGHBOURS = {
    "Metal1": ["Activ", "GatPoly", "Metal1", "Metal2"],
    "Metal2": ["Metal1", "Metal2", "Metal3"],
    "Metal3": ["Metal2", "Metal3", "Metal4"],
    "Metal4": ["Metal3", "Metal4", "Metal5"],
    "Metal5": ["Metal4", "Metal5", "TopMetal1"],
}
FRONT = ["Activ", "GatPoly"]
MACRO_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4"]

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu
um = lambda value: int(round(value / dbu))

with open(args.outline) as handle:
    outline = json.load(handle)
pll = db.Region(db.Box(*[um(value) for value in outline["keepout"]]))

macros = db.Region()
cells = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    (macros if name in args.macros else cells).insert(instance.bbox())
if macros.is_empty() or cells.is_empty():
    sys.exit(f"error: no macro or standard cell instances in {args.gds}")

fill = {}
below_top = 0
for name, number in FILL.items():
    index = layout.find_layer(number, FILLER)
    fill[name] = db.Region() if index is None else db.Region(top.shapes(index))
    if index is not None:
        below_top += db.Region(top.begin_shapes_rec(index)).count() - fill[name].count()
if all(region.is_empty() for region in fill.values()):
    sys.exit(f"error: {args.gds} holds no fill")

# keep-out nets' wires from the DEF
names = {line.split()[1] for line in open(args.nets) if line.strip() and line.split()[0] == "clock"}
if not names:
    sys.exit(f"error: no clock net in {args.nets}")
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)),
                                              options.lefdef_config.map_file)
options.lefdef_config.net_property_name = "net"
routed = db.Layout()
routed.read(args.def_file, options)
scale = db.ICplxTrans(routed.dbu / dbu)
wires = {name: db.Region() for name in NEIGHBOURS}
for index in routed.layer_indexes():
    info = routed.get_info(index)
    layer_name = next((name for name in NEIGHBOURS if FILL[name] == info.layer), None)
    if layer_name is None or info.datatype != 0:
        continue
    for shape in routed.top_cell().shapes(index).each():
        if shape.property("net") in names:
            wires[layer_name].insert(shape.polygon.transformed(scale))
if all(region.is_empty() for region in wires.values()):
    sys.exit(f"error: no wires of the keep-out nets in {args.def_file}")

findings = [("fill below the top cell", below_top),
            ("fill on TopMetal2", fill["TopMetal2"].count()),
            ("fill in the PLL keep-out", sum(region.interacting(pll).count() for region in fill.values()))]
findings += [(f"{name} fill over a cell outline", fill[name].interacting(cells).count()) for name in FRONT]
findings += [(f"{name} fill over a macro", fill[name].interacting(macros).count()) for name in MACRO_LAYERS]

# the keep-out is kept if no fill comes within it, less one grid step
for net_layer, neighbours in NEIGHBOURS.items():
    for name in neighbours:
        distance = args.keepout if name == net_layer else args.adjacent_keepout
        zone = wires[net_layer].sized(um(distance) - um(0.005))
        findings.append((f"{name} fill within {distance} um of a clock net on {net_layer}",
                         fill[name].interacting(zone).count()))

print(f"fill of {args.gds}: " + ", ".join(f"{name} {region.count()}" for name, region in fill.items()))
failed = 0
for text, count in findings:
    print(f"{'FAIL' if count else 'pass'}  {text}: {count}")
    failed += bool(count)
print(f"{failed} of {len(findings)} fill rules broken")
sys.exit(1 if failed else 0)
