import json
import sys
import pya

# each layer's drawn, pin-free shapes with its filler datatype, less its slits, as the kit's density
# rules count them
LAYERS = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], None),
    "GatPoly": ([(5, 0), (5, 22)], None),
    "Metal1": ([(8, 0), (8, 22)], (8, 24)),
    "Metal2": ([(10, 0), (10, 22)], (10, 24)),
    "Metal3": ([(30, 0), (30, 22)], (30, 24)),
    "Metal4": ([(50, 0), (50, 22)], (50, 24)),
    "Metal5": ([(67, 0), (67, 22)], (67, 24)),
    "TopMetal1": ([(126, 0), (126, 22)], (126, 24)),
    "TopMetal2": ([(134, 0), (134, 22)], (134, 24)),
}
if globals().get("layers"):
    LAYERS = {name: LAYERS[name] for name in layers.split()}
WINDOW = 800.0
STEP = 400.0

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
width = die.width() * dbu
height = die.height() * dbu


# windows of 800 um every 400 um from the lower left corner, and a last row and column flush with the
# top and right edges where the steps leave a strip
def starts(length):
    count = max(1 + int((length - WINDOW) // STEP), 1)
    values = [index * STEP for index in range(count)]
    if length > WINDOW + (count - 1) * STEP:
        values.append(length - WINDOW)
    return values


windows = [(x, y) for x in starts(width) for y in starts(height)]
cuts_x = sorted({0.0, width} | {x for x, _ in windows} | {min(x + WINDOW, width) for x, _ in windows})
cuts_y = sorted({0.0, height} | {y for _, y in windows} | {min(y + WINDOW, height) for _, y in windows})


def box(x0, y0, x1, y1):
    return pya.Box(die.left + int(round(x0 / dbu)), die.bottom + int(round(y0 / dbu)),
                   die.left + int(round(x1 / dbu)), die.bottom + int(round(y1 / dbu)))


figures = {}
for name, (specs, slit) in LAYERS.items():
    tiles = {}
    for x0, x1 in zip(cuts_x, cuts_x[1:]):
        for y0, y1 in zip(cuts_y, cuts_y[1:]):
            tile = box(x0, y0, x1, y1)
            region = pya.Region()
            for layer, datatype in specs:
                index = layout.find_layer(layer, datatype)
                if index is not None:
                    region.insert(pya.Region(top.begin_shapes_rec_touching(index, tile)) & pya.Region(tile))
            if slit is not None:
                index = layout.find_layer(*slit)
                if index is not None:
                    region -= pya.Region(top.begin_shapes_rec_touching(index, tile))
            region.merge()
            tiles[(x0, y0)] = (region & pya.Region(tile)).area() * dbu * dbu
    total = sum(tiles.values()) / (width * height)
    ratios = []
    for x, y in windows:
        x1 = min(x + WINDOW, width)
        y1 = min(y + WINDOW, height)
        area = sum(value for (tx, ty), value in tiles.items() if x <= tx < x1 and y <= ty < y1)
        ratios.append((x, y, area / ((x1 - x) * (y1 - y))))
    low = min(ratios, key=lambda item: item[2])
    high = max(ratios, key=lambda item: item[2])
    figures[name] = {"global": total, "windows": ratios}
    print("%-10s global %6.2f%%  windows %6.2f%% (at %.0f, %.0f) to %6.2f%% (at %.0f, %.0f)"
          % (name, 100 * total, 100 * low[2], low[0], low[1], 100 * high[2], high[0], high[1]), flush=True)

if len(figures) != len(LAYERS):
    sys.exit(1)
with open(out_file, "w") as target:
    json.dump(figures, target, indent=1)
