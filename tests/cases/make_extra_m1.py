#!/usr/bin/env python3

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: make_extra_m1.py GDS OUTPUT")

M1 = (19, 0)

layout = db.Layout()
layout.read(sys.argv[1])
if len(layout.top_cells()) != 1:
    sys.exit("%s has %d top cells" % (sys.argv[1], len(layout.top_cells())))
top = layout.top_cell()
layer = layout.layer(*M1)

# A rectangle of 0.5 x 0.072 um in the die margin at the south-west corner, where no cell draws M1
box = db.DBox(0.5, 0.5, 1.0, 0.572).to_itype(layout.dbu)
if not db.Region(top.begin_shapes_rec_touching(layer, box)).is_empty():
    sys.exit("M1 already lies at %s" % box)
top.shapes(layer).insert(box)
layout.write(sys.argv[2])
print("added an M1 rectangle at %s um to %s" % (box.to_dtype(layout.dbu), top.name))
