# The layers that a metal-only change keeps, compared as masks: the merged drawing and pin shapes of
# each layer in the changed GDS against the start GDS. Run by klayout -b -r with -rd start_gds,
# -rd gds_file, -rd layers ("NAME:LAYER/DATATYPE,..." as the kit's map gives them) and -rd report_file.
import sys
import pya


def mask(layout, layer, datatypes):
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += pya.Region(layout.top_cell().begin_shapes_rec(index))
    region.merge()
    return region


start = pya.Layout()
start.read(start_gds)
changed = pya.Layout()
changed.read(gds_file)
if start.dbu != changed.dbu:
    print("masks: the two layouts have different database units")
    sys.exit(1)

lines = []
failed = False
for entry in layers.split(","):
    name, numbers = entry.split(":")
    layer, datatypes = numbers.split("/")
    datatypes = [int(d) for d in datatypes.split("+")]
    before = mask(start, int(layer), datatypes)
    after = mask(changed, int(layer), datatypes)
    if before.is_empty():
        lines.append("%s: no shapes in %s" % (name, start_gds))
        failed = True
        continue
    difference = before ^ after
    area = difference.area() * start.dbu * start.dbu
    lines.append("%s: %d shapes differ, %.4f um2 (%d shapes before, %d after)"
                 % (name, difference.count(), area, before.count(), after.count()))
    for polygon in list(difference.each())[:5]:
        box = polygon.bbox()
        lines.append("  at %.3f %.3f - %.3f %.3f" % (box.left * start.dbu, box.bottom * start.dbu,
                                                    box.right * start.dbu, box.top * start.dbu))
    if not difference.is_empty():
        failed = True

with open(report_file, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
print("masks: %s" % ("FAIL, a kept layer changed" if failed else "pass, every kept layer is unchanged"))
sys.exit(1 if failed else 0)
