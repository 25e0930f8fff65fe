#!/usr/bin/env python3
# deliberate test fault: the fill's keep-out around the wires of the critical paths is dropped, and fill
# is drawn at the kit's least fill space beside those wires and over and under them, as a fill run
# would whose nets file lacked its critical class, for the fill-timing check to catch. The wires are
# every rectangle of class "critical" in the fill's nets file: the nets of the paths with the least
# setup and hold slack, as the fill keeps them off. The memories stay free of it, as in the fill.
import re
import sys

import klayout.db as db

LEVELS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL_DATATYPE = 22

if len(sys.argv) != 5:
    sys.exit("usage: fill_keepout_dropped.py NETS_FILE FILL_SETTINGS INPUT_GDS OUTPUT_GDS")
nets_file, settings_file, input_gds, output_gds = sys.argv[1:]


def fail(message):
    sys.exit("fill_keepout_dropped: " + message)


settings = {}
with open(settings_file) as source:
    for line in source:
        found = re.match(r"\s*set\s+(\w+)\s+\{?([^}#]*)\}?\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2).split()
try:
    space = float(settings["fill_least_space"][0])
    width = float(settings["fill_least_width"][0])
    keepout = float(settings["fill_critical_space"][0])
    memory_cells = set(settings["memory_cells"])
    memory_layers = set(settings["memory_keepout_layers"])
    memory_margin = float(settings["memory_margin"][0])
except KeyError as error:
    fail("%s sets no %s" % (settings_file, error))

layout = db.Layout()
layout.read(input_gds)
top = layout.top_cell()
dbu = layout.dbu
um = lambda value: int(round(value / dbu))

# the memories, which the fill keeps out of on the layers that their views leave unseen
memories = db.Region()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name in memory_cells:
        memories.insert(instance.bbox())
if memories.is_empty():
    fail("%s places none of the memories %s" % (input_gds, " ".join(sorted(memory_cells))))
memories = memories.sized(um(memory_margin))

# the critical wires of the nets file, a rectangle a line in um: class, layer and corners
lines = {level: db.Region() for level in LEVELS}
count = 0
for number, line in enumerate(open(nets_file), 1):
    words = line.split()
    if len(words) != 6 or words[0] not in ("clock", "critical") or words[1] not in LEVELS:
        fail("%s line %d is not a wire of the fill's nets file: %s" % (nets_file, number, line.strip()))
    if words[0] == "critical":
        x0, y0, x1, y1 = (um(float(value)) for value in words[2:])
        lines[words[1]].insert(db.Box(x0, y0, x1, y1))
        count += 1
if count == 0:
    fail("%s holds no critical wire" % nets_file)
reach = db.Region()
for region in lines.values():
    reach += region
window = reach.bbox().enlarged(um(10.0), um(10.0))

# each level's drawn shapes, and the critical wires' own among them
drawn, footprint = {}, {}
for level, number in LEVELS.items():
    drawn[level] = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != FILL_DATATYPE:
            drawn[level].insert(top.begin_shapes_rec_touching(index, window))
    drawn[level].merge()
    footprint[level] = drawn[level].interacting(lines[level])

# fill at the least space beside the wires up to the kept-out ring, and over and under them
names = list(LEVELS)
added = {}
for position, level in enumerate(names):
    fill = footprint[level].sized(um(space + keepout))
    for other in names[max(position - 1, 0):position + 2]:
        if other != level:
            fill += footprint[other].sized(um(width / 2))
    fill -= drawn[level].sized(um(space))
    if level in memory_layers:
        fill -= memories
    fill = fill.sized(-um(width / 2)).sized(um(width / 2)) & fill
    if not fill.is_empty():
        top.shapes(layout.layer(LEVELS[level], FILL_DATATYPE)).insert(fill.merged())
        added[level] = fill.area() * dbu * dbu
if not added:
    fail("no free ground beside or over the critical wires of %s" % nets_file)
layout.write(output_gds)
print("fill_keepout_dropped: %d critical wires of %s take %s" %
      (count, nets_file, ", ".join("%.1f um2 on %s" % (area, level) for level, area in added.items())))
