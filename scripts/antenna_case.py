#!/usr/bin/env python3
"""A kit inverter whose input carries a large Metal1 plate with no diode, for the antenna check."""

import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()

cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = db.Layout()
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_case")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans()))

# input pin A runs on Metal1 from (0.31, 1.52) to (0.625, 1.85); 400 um2 of plate against 0.24 um2 of gate
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.DBox(-40.0, 1.52, 0.625, 1.85))
top.shapes(metal1).insert(db.DBox(-50.0, -20.0, -40.0, 20.0))

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
layout.write(args.out, db.SaveLayoutOptions())
print(f"wrote {args.out}")
