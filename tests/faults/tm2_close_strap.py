#!/usr/bin/env python3
# deliberate test fault: a wide TopMetal2 line drawn 3 um above the lowest wide strap over 100 um,
# against TM2.bR (5 um), for the TopMetal2 spacing check to catch
import sys

import klayout.db as db

GAP = 3.0
WIDTH = 6.0
LENGTH = 100.0
OFFSET = 100.0

if len(sys.argv) != 3:
    sys.exit("usage: tm2_close_strap.py INPUT_GDS OUTPUT_GDS")
input_gds, output_gds = sys.argv[1:]

layout = db.Layout()
layout.read(input_gds)
top = layout.top_cell()
layer = layout.find_layer(134, 0)
if layer is None:
    sys.exit("tm2_close_strap: no TopMetal2 in %s" % input_gds)
um = lambda value: int(round(value / layout.dbu))

# lowest strap wider than 5 um that is long enough to run beside
metal = db.Region(top.begin_shapes_rec(layer)).merged()
straps = [polygon.bbox() for polygon in metal.each()
          if polygon.bbox().height() > um(5.0) and polygon.bbox().width() > um(OFFSET + LENGTH)]
if not straps:
    sys.exit("tm2_close_strap: no wide TopMetal2 strap in %s" % input_gds)
strap = min(straps, key=lambda box: box.bottom)

line = db.Box(strap.left + um(OFFSET), strap.top + um(GAP),
              strap.left + um(OFFSET + LENGTH), strap.top + um(GAP + WIDTH))
top.shapes(layer).insert(line)
layout.write(output_gds)
print("tm2_close_strap: line %.3f %.3f %.3f %.3f, %.3f um above the strap at y %.3f to %.3f" %
      (line.left * layout.dbu, line.bottom * layout.dbu, line.right * layout.dbu, line.top * layout.dbu,
       GAP, strap.bottom * layout.dbu, strap.top * layout.dbu))
