#!/usr/bin/env python3
# deliberate test fault: a Metal1 rectangle of 0.5 x 2 um drawn in the middle of the die, a change of a
# layer that a metal-only change keeps, for the kept-mask check to catch
import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit("usage: kept_mask_changed.py GDS")
gds = sys.argv[1]

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
layer = layout.find_layer(8, 0)
if layer is None:
    sys.exit("kept_mask_changed: no Metal1 in %s" % gds)
box = top.bbox()
um = lambda value: int(round(value / layout.dbu))
x, y = box.center().x, box.center().y
top.shapes(layer).insert(db.Box(x, y, x + um(0.5), y + um(2.0)))
layout.write(gds)
print("kept_mask_changed: Metal1 box at %.3f %.3f" % (x * layout.dbu, y * layout.dbu))
