#!/usr/bin/env python3
# deliberate test fault: a Metal1 rectangle of 0.5 x 2 um drawn where the die has no Metal1, a change
# of a layer that a metal-only change keeps, for the kept-mask check to catch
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
um = lambda value: int(round(value / layout.dbu))

# the first free place along the lower edge of the die, where the core has not begun
for step in range(200):
    x, y = um(1.0 + 5.0 * step), um(1.0)
    box = db.Box(x, y, x + um(0.5), y + um(2.0))
    if top.begin_shapes_rec_touching(layer, box.enlarged(um(1.0), um(1.0))).at_end():
        break
else:
    sys.exit("kept_mask_changed: no free place for the box in %s" % gds)
top.shapes(layer).insert(box)
layout.write(gds)
print("kept_mask_changed: Metal1 box at %.3f %.3f" % (x * layout.dbu, y * layout.dbu))
