import argparse
import json
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--outline", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
um = lambda value: int(round(value / layout.dbu))
filler = lambda number: layout.layer(number, 22)

# Activ fill in the PLL keep-out and TopMetal2 fill in the middle of the die
outline = json.load(open(args.outline))
keepout = db.Box(*[um(value) for value in outline["keepout"]])
top.shapes(filler(1)).insert(db.Box(keepout.center(), keepout.center()).enlarged(um(2), um(2)))
die = db.Box(*[um(value) for value in outline["die"]])
top.shapes(filler(134)).insert(db.Box(die.center(), die.center()).enlarged(um(2.5), um(5)))

# Metal3 fill over an SRAM, GatPoly fill over a standard cell
for instance in top.each_inst():
    if instance.cell.name == args.macro:
        top.shapes(filler(30)).insert(db.Box(instance.bbox().center(), instance.bbox().center()).enlarged(um(1), um(1)))
        break
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_"):
        top.shapes(filler(5)).insert(db.Box(instance.bbox().center(), instance.bbox().center()).enlarged(um(0.5), um(0.5)))
        break

# Metal2 fill 0.5 um beside a wire of a clock net
names = {line.split()[1] for line in open(args.nets) if line.strip() and line.split()[0] == "clock"}
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)),
                                              options.lefdef_config.map_file)
options.lefdef_config.net_property_name = "net"
routed = db.Layout()
routed.read(args.def_file, options)
wire = next(shape.bbox() for index in routed.layer_indexes() if routed.get_info(index).layer == 10
            for shape in routed.top_cell().shapes(index).each() if shape.property("net") in names)
beside = um(0.5) + wire.right
top.shapes(filler(10)).insert(db.Box(beside, wire.center().y - um(0.5), beside + um(1), wire.center().y + um(0.5)))

# fill in a cell of its own below the top
child = layout.create_cell("FILL_BELOW_TOP")
child.shapes(filler(8)).insert(db.Box(0, 0, um(1), um(1)))
top.insert(db.CellInstArray(child.cell_index(), db.Trans(die.center() + db.Vector(um(20), um(20)))))

layout.write(args.out)
print(f"wrote {args.out}")
