import re
import sys
import pya

# Activ as the kit's density rule counts it: drawn, mask and filler datatypes
ACTIV = [(1, 0), (1, 20), (1, 22)]
SHOWN = ["sg13g2_decap_8", "sg13g2_decap_4", "sg13g2_fill_8", "sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1"]

sizes = {}
for path in lefs.split():
    name = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))

layout = pya.Layout()
for path in cells.split():
    layout.read(path)
dbu = layout.dbu


def activ_area(name):
    cell = layout.cell(name)
    width, height = sizes[name]
    outline = pya.Region(pya.Box(0, 0, int(round(width / dbu)), int(round(height / dbu))))
    region = pya.Region()
    for layer, datatype in ACTIV:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(pya.Region(cell.begin_shapes_rec(index)))
    return (region.merged() & outline).area() * dbu * dbu


counts = {}
with open(def_file) as source:
    for line in source:
        if line.startswith("COMPONENTS"):
            break
    for line in source:
        if line.startswith("END COMPONENTS"):
            break
        found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
        if found:
            counts[found.group(1)] = counts.get(found.group(1), 0) + 1
if not counts:
    print("activ by master: no components in %s" % def_file)
    sys.exit(1)

share = {}
for name in counts:
    if layout.cell(name) is None or name not in sizes:
        print("activ by master: no layout or size for %s" % name)
        sys.exit(1)
    width, height = sizes[name]
    share[name] = (activ_area(name), width * height)

print("%-34s %8s %10s %8s %14s" % ("master", "count", "area um2", "Activ", "Activ um2"))
for name in SHOWN + sorted(name for name in counts if name.startswith("RM_")):
    activ, area = share[name] if name in share else (activ_area(name), sizes[name][0] * sizes[name][1])
    count = counts.get(name, 0)
    print("%-34s %8d %10.2f %7.2f%% %14.0f" % (name, count, area, 100 * activ / area, count * activ))
logic = [name for name in counts if name not in SHOWN and not name.startswith("RM_")]
activ = sum(counts[name] * share[name][0] for name in logic)
area = sum(counts[name] * share[name][1] for name in logic)
print("%-34s %8d %10.0f %7.2f%% %14.0f" % ("logic (the other placed cells)", sum(counts[name] for name in logic),
                                             area, 100 * activ / area, activ))
