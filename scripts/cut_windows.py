# Cuts windows out of a GDS, each into a file of its own with the window as its top cell, so that the
# kit's DRC decks can run on a part of a large layout. Cells that cross a window's edge are clipped.
#
# klayout -b -r scripts/cut_windows.py -rd gds_file=LAYOUT.gds -rd windows_file=WINDOWS.txt -rd out_dir=DIR [-rd open_channels=1]
#
# WINDOWS.txt holds one window a line: NAME X0 Y0 X1 Y1 (um, in the top cell's coordinates); '#' starts
# a comment. Each window is written flat to DIR/NAME.gds with the top cell NAME, so that every marker of
# a deck stands in the window's own coordinates, which are the layout's.
import os
import sys

import pya


def fail(message):
    print(f"cut_windows: {message}")
    sys.exit(1)


windows = []
with open(windows_file) as handle:
    for number, line in enumerate(handle, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{windows_file}:{number}: expected NAME X0 Y0 X1 Y1, got '{line}'")
        name = fields[0]
        try:
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
        except ValueError:
            fail(f"{windows_file}:{number}: not a number in '{line}'")
        if x1 <= x0 or y1 <= y0:
            fail(f"{windows_file}:{number}: empty window '{line}'")
        windows.append((name, x0, y0, x1, y1))
if not windows:
    fail(f"{windows_file} lists no window")

layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_file} has {len(tops)} top cells")
top = tops[0]
die = top.bbox()

# With open_channels, Activ is cut away under GatPoly, so that no transistor joins its source and drain
# in a deck's connectivity. The kit's deck otherwise takes each cell's Activ as conducting, which joins
# every supply to VSS and makes wells of different supplies one net.
open_channels = globals().get("open_channels", "0") == "1"
ACTIV = (1, 0)
GATPOLY = (5, 0)
os.makedirs(out_dir, exist_ok=True)

for name, x0, y0, x1, y1 in windows:
    box = pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
    if not box.overlaps(die):
        fail(f"window {name} lies outside the layout {die.to_dtype(layout.dbu)}")
    clipped = layout.clip(top.cell_index(), box)
    layout.rename_cell(clipped, name)
    # the cells under the window stay for the windows after it
    layout.flatten(clipped, -1, False)
    if open_channels:
        activ = layout.layer(*ACTIV)
        shapes = layout.cell(clipped).shapes(activ)
        opened = pya.Region(shapes) - pya.Region(layout.cell(clipped).shapes(layout.layer(*GATPOLY)))
        shapes.clear()
        shapes.insert(opened)
    options = pya.SaveLayoutOptions()
    options.select_cell(clipped)
    path = os.path.join(out_dir, f"{name}.gds")
    layout.write(path, options)
    shapes = sum(1 for _ in layout.cell(clipped).begin_shapes_rec(layout.layer(31, 0)))
    print(f"window {name}: {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} um, NWell shapes {shapes}, {path}")
