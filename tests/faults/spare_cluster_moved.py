#!/usr/bin/env python3
# deliberate test fault: the datapath spare cluster nearest the always-on strip is moved down into the
# strip's middle, whole rows at a time, and keeps its group PD
import re
import sys

from spare_def import Def, fail

if len(sys.argv) != 2:
    fail("usage: spare_cluster_moved.py DEF")
layout = Def(sys.argv[1])
clusters = {name: cells for name, cells in layout.clusters().items() if name.startswith("spare_pd_")}
if not clusters or "AO_SOUTH" not in layout.regions:
    fail("no datapath spare cluster or no region AO_SOUTH in %s" % layout.path)

rows = sorted({int(line.split()[4]) for line in layout.lines if line.startswith("ROW ")})
row_height = min(upper - lower for lower, upper in zip(rows, rows[1:]))
name, cells = min(clusters.items(), key=lambda item: min(cell.y for cell in item[1]))
low = min(cell.y for cell in cells)
high = max(cell.y for cell in cells) + row_height
strip = layout.regions["AO_SOUTH"]

# an even number of rows keeps each cell on a row of its own orientation
target = (strip[1] + strip[3] - (high - low)) // 2
step = 2 * row_height
shift = -((low - target + step - 1) // step) * step
if not (strip[1] <= low + shift and high + shift <= strip[3]):
    fail("%s does not fit into the strip" % name)
moved = {cell.name for cell in cells}


def move(text):
    words = text.split()
    if words[1] not in moved:
        return text
    cell = layout.components[words[1]]
    return re.sub(r"\(\s*%d\s+%d\s*\)" % (cell.x, cell.y), "( %d %d )" % (cell.x, cell.y + shift), text, count=1)


layout.rewrite("COMPONENTS", move)
layout.write()
print("spare_cluster_moved: %s moved by %.2f um from y %.2f um into the strip, %d cells"
      % (name, layout.um(shift), layout.um(low), len(moved)))
