# TopMetal2 lines wider than 5 um keep 5 um from every TopMetal2 line that runs beside them for over
# 50 um (the kit's TM2.bR), measured on the GDS; run by klayout -b -r with -rd gds_file and -rd report_file
import sys
import pya

WIDE = 5.0
SPACE = 5.0
RUN = 50.0
PROBE = 60.0

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
um = lambda value: int(round(value / layout.dbu))

# drawing and pin shapes together, merged into lines
metal = pya.Region()
for datatype in (0, 2):
    index = layout.find_layer(134, datatype)
    if index is not None:
        metal += pya.Region(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    print("tm2: no TopMetal2 in %s" % gds_file)
    sys.exit(1)

# parts of lines wider than 5 um survive shrinking by half that width and growing back;
# their sides are the metal edges that lie on them
wide = metal.sized(-um(WIDE / 2) + 1).sized(um(WIDE / 2) - 1) & metal
wide_sides = metal.edges() & wide.edges()

# every pair of edges within the probe distance that runs side by side for over 50 um, kept where
# one of its edges is the side of a wide line
pairs = []
for pair in metal.space_check(um(PROBE), False, pya.Region.Projection, None, um(RUN) + 1, None).each():
    if not (pya.Edges([pair.first, pair.second]) & wide_sides).is_empty():
        pairs.append(pair)
faults = [pair for pair in pairs if pair.distance() < um(SPACE)]

with open(report_file, "w") as report:
    for pair in sorted(faults, key=lambda pair: pair.distance()):
        box = pair.bbox()
        report.write("%.3f %.3f %.3f %.3f %.3f\n" % (box.left * layout.dbu, box.bottom * layout.dbu,
                                                    box.right * layout.dbu, box.top * layout.dbu,
                                                    pair.distance() * layout.dbu))

if pairs:
    closest = min(pairs, key=lambda pair: pair.distance())
    box = closest.bbox()
    figure = "%.3f um (%.3f %.3f %.3f %.3f)" % (closest.distance() * layout.dbu, box.left * layout.dbu,
                                                box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)
else:
    figure = "none within %.1f um" % PROBE
print("tm2: %d wide line pairs closer than %.1f um over more than %.0f um; closest pair beside a wide line %s" %
      (len(faults), SPACE, RUN, figure))
sys.exit(1 if faults else 0)
