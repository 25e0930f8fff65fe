#!/usr/bin/env python3
# deliberate test fault: every sg13g2_antennanp that the router placed is taken out of the layout, so the
# nets it protected keep their long wires without a diode, for the strict antenna check to catch
import sys

import klayout.db as db

DIODE = "sg13g2_antennanp"

if len(sys.argv) != 3:
    sys.exit("usage: antenna_no_diodes.py INPUT_GDS OUTPUT_GDS")
input_gds, output_gds = sys.argv[1:]

layout = db.Layout()
layout.read(input_gds)
top = layout.top_cell()
diode = layout.cell(DIODE)
if diode is None:
    sys.exit("antenna_no_diodes: no %s in %s" % (DIODE, input_gds))

diodes = [instance for instance in top.each_inst() if instance.cell_index == diode.cell_index()]
if not diodes:
    sys.exit("antenna_no_diodes: %s is not placed in %s" % (DIODE, top.name))
for instance in diodes:
    instance.delete()
if diode.parent_cells() == 0:
    layout.delete_cell(diode.cell_index())
layout.write(output_gds)
print("antenna_no_diodes: %d of %s taken out of %s" % (len(diodes), DIODE, top.name))
