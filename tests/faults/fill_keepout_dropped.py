#!/usr/bin/env python3
# deliberate test fault: the fill's keep-out around the nets of the worst setup paths is dropped, and
# fill is drawn at the kit's least fill space beside their wires and over and under them, as a fill
# run would whose nets file lacked those paths, for the fill-timing check to catch as a negative slack
# with the fill. The nets are those driven by a standard cell on every path of the report within
# PATH_REACH of the worst. The worst path alone is not enough: at 125 MHz it runs from an SRAM through
# one such net, whose fill took 0.038 of its 0.067 ns.
import re
import sys

import klayout.db as db

LEVELS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
FILL_DATATYPE = 22
MARGIN = 10.0
PATH_REACH = 0.1

if len(sys.argv) != 6:
    sys.exit("usage: fill_keepout_dropped.py SETUP_REPORT DEF FILL_SETTINGS INPUT_GDS OUTPUT_GDS")
report_file, def_file, settings_file, input_gds, output_gds = sys.argv[1:]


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
except KeyError as error:
    fail("%s sets no %s" % (settings_file, error))

# the worst path of the report and its longest net with a standard cell driving it
paths, path = [], None
for line in open(report_file):
    if line.startswith("Startpoint:"):
        path = {"stages": [], "pins": 0}
    elif path is not None and re.search(r"slack \((MET|VIOLATED)\)", line):
        path["slack"] = float(line.split()[0])
        paths.append(path)
        path = None
    elif path is not None and "data arrival time" in line:
        path["pins"] = 2
    elif path is not None and path["pins"] < 2:
        words = line.split()
        if len(words) > 4 and words[3] in ("^", "v") and all(re.fullmatch(r"-?\d+\.\d+", word) for word in words[:3]):
            path["pins"] += 1
        elif path["pins"] == 1 and len(words) > 7 and words[0].isdigit() and words[5] in ("^", "v") \
                and words[7].startswith("(sg13g2_"):
            path["stages"].append((float(words[1]), words[6]))
if not paths:
    fail("no path in %s" % report_file)
worst = min(paths, key=lambda path: path["slack"])
stages = {}
for near in paths:
    if near["slack"] <= worst["slack"] + PATH_REACH:
        for load, driver in near["stages"]:
            stages[driver] = load
if not stages:
    fail("the worst paths of %s have no stage driven by a standard cell" % report_file)
# their wires in the DEF
text = open(def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
statements = {}
for candidate in nets.split(";"):
    for name, terminal in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", candidate.split("+ ROUTED")[0]):
        statements[(name.replace("\\", ""), terminal)] = candidate
segments = {level: [] for level in LEVELS}
chosen = []
for driver in stages:
    instance, pin = driver.rsplit("/", 1)
    statement = statements.get((instance, pin))
    if statement is None:
        fail("no net of %s joins %s" % (def_file, driver))
    chosen.append(statement.split()[1])
    for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        words = part.split()
        if not words or words[0] not in LEVELS:
            continue
        points, last = [], [None, None]
        for group in re.findall(r"\(([^)]*)\)", re.sub(r"RECT\s*\([^)]*\)", "", part)):
            values = group.split()
            last = [last[axis] if values[axis] == "*" else int(values[axis]) for axis in (0, 1)]
            points.append(tuple(last))
        if len(points) > 1:
            segments[words[0]] += zip(points, points[1:])
        elif points:
            segments[words[0]].append((points[0], points[0]))
load = sum(stages.values())
driver = "%d nets" % len(chosen)
net = " ".join(chosen[:4] + (["..."] if len(chosen) > 4 else []))

layout = db.Layout()
layout.read(input_gds)
top = layout.top_cell()
dbu = layout.dbu
scale = 1.0 / units / dbu
um = lambda value: int(round(value / dbu))
lines = {level: db.Region([db.Box(round(min(a[0], b[0]) * scale) - 1, round(min(a[1], b[1]) * scale) - 1,
                                  round(max(a[0], b[0]) * scale) + 1, round(max(a[1], b[1]) * scale) + 1)
                           for a, b in found]) for level, found in segments.items()}
reach = db.Region()
for region in lines.values():
    reach += region
if reach.is_empty():
    fail("nets %s have no routing on %s in %s" % (net, ", ".join(LEVELS), def_file))
window = reach.bbox().enlarged(um(MARGIN), um(MARGIN))

# each level's drawn shapes near the net, and the net's own among them
drawn, footprint = {}, {}
for level, number in LEVELS.items():
    drawn[level] = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != FILL_DATATYPE:
            drawn[level].insert(top.begin_shapes_rec_touching(index, window))
    drawn[level].merge()
    footprint[level] = drawn[level].interacting(lines[level])

# fill at the least space beside the net up to the kept-out ring, and over and under it
names = list(LEVELS)
added = {}
for position, level in enumerate(names):
    fill = footprint[level].sized(um(space + keepout))
    for other in names[max(position - 1, 0):position + 2]:
        if other != level:
            fill += footprint[other].sized(um(width / 2))
    fill -= drawn[level].sized(um(space))
    fill = fill.sized(-um(width / 2)).sized(um(width / 2)) & fill
    if not fill.is_empty():
        top.shapes(layout.layer(LEVELS[level], FILL_DATATYPE)).insert(fill.merged())
        added[level] = fill.area() * dbu * dbu
if not added:
    fail("no free ground beside or over nets %s" % net)
layout.write(output_gds)
print("fill_keepout_dropped: nets %s (%s, %.1f fF on the paths from %.3f ns of slack) take %s" %
      (net, driver, load, worst["slack"], ", ".join("%.1f um2 on %s" % (area, level) for level, area in added.items())))
