import re
import sys

import pya

WIDTH_PX = 1500
ORIENTATIONS = {"N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
                "FN": pya.Trans.M90, "FW": pya.Trans.M45, "FS": pya.Trans.M0, "FE": pya.Trans.M135}


def fail(message):
    print("floorplan picture: %s" % message)
    sys.exit(1)


# cell and site sizes and classes from the LEFs, sizes in um
sizes = {}
classes = {}
site_height = None
for lef in lefs.split():
    name = None
    for line in open(lef):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
            name = words[1]
        elif len(words) >= 2 and words[0] == "CLASS" and name:
            classes[name] = " ".join(words[1:])
        elif len(words) >= 4 and words[0] == "SIZE" and name:
            sizes[name] = (float(words[1]), float(words[3]))
            if name == "CoreSite":
                site_height = float(words[3])
if site_height is None:
    fail("no CoreSite in the LEFs")


# die, rows, fences, components and pins from the DEF; the nets that follow are not needed
def statements(lines):
    text = ""
    for line in lines:
        if not text and line.startswith("END "):
            yield line.split()
            continue
        text += line
        if text.rstrip().endswith(";"):
            yield text.split()
            text = ""


units = None
die = None
rows = []
regions = {}
components = []
pins = []
section = None
with open(def_file) as source:
    for words in statements(source):
        if not words:
            continue
        head = words[0]
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            if components and pins and regions:
                break
            continue
        if head in ("REGIONS", "COMPONENTS", "PINS"):
            section = head
            continue
        if section == "REGIONS" and head == "-":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            regions[words[1]] = [pya.Box(*numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
        elif section == "COMPONENTS" and head == "-":
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                components.append((words[1], words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
        elif section == "PINS" and head == "-":
            net = words[words.index("NET") + 1]
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            corner = words.index("(", words.index("LAYER"))
            box = pya.Box(*[int(words[corner + index]) for index in (1, 2, 5, 6)])
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            place = pya.Trans(ORIENTATIONS[words[at + 5]], int(words[at + 2]), int(words[at + 3]))
            pins.append((words[1], net, use, place * box))
        elif section is None and head == "UNITS":
            units = int(words[3])
        elif section is None and head == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = pya.Box(*numbers[:4])
        elif section is None and head == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append(pya.Box(x, y, x + count * step, y))

if units is None or die is None or not rows or not regions or not components or not pins:
    fail("%s lacks units, die, rows, regions, components or pins" % def_file)

um = lambda value: int(round(value * units))
core = pya.Box()
for row in rows:
    core += pya.Box(row.left, row.bottom, row.right, row.bottom + um(site_height))

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
styles = []


def layer(fill, frame=None, width=1, line_style=0, fill_shown=True):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame if frame is not None else fill, width, line_style, fill_shown))
    return index


def shapes(index):
    return top.shapes(index)


# text as polygons for the bold labels; its font is capitals only
generator = pya.TextGenerator.default_generator()


def bold_text(string, height):
    region = generator.text(string, layout.dbu, 1.0)
    region = generator.text(string, layout.dbu, height / (region.bbox().height() * layout.dbu))
    return region.moved(-region.bbox().left, -region.bbox().bottom)


def place_text(index, region, x, y, align="center"):
    box = region.bbox()
    dx = {"left": 0, "center": -box.width() // 2, "right": -box.width()}[align]
    shapes(index).insert(region.moved(x + dx, y - box.height() // 2))


def plain_text(index, string, height, x, y, halign=pya.HAlign.HAlignLeft, valign=pya.VAlign.VAlignCenter, rotate=False):
    text = pya.Text(string, pya.Trans(pya.Trans.R90 if rotate else pya.Trans.R0, x, y))
    text.size = um(height)
    text.font = 2
    text.halign = halign
    text.valign = valign
    shapes(index).insert(text)


# drawing order, first at the bottom
PD_COLOR = 0x2f6db5
AO_COLOR = 0xd27b1e
pd_fill = layer(0xe8eff8)
ao_fill = layer(0xfbefe0)
cells = layer(0xd2d2d2)
pd_fence = layer(0, PD_COLOR, 2, fill_shown=False)
ao_fence = layer(0, AO_COLOR, 2, fill_shown=False)
core_line = layer(0, 0x707070, 1, line_style=2, fill_shown=False)
die_line = layer(0, 0x202020, 2, fill_shown=False)
macros = layer(0xa9bcd6, 0x23354d, 2)
spares = layer(0x1f8a3b, 0x0f5a24, 1)
revision = layer(0xc2188b, 0x7a0f58, 1)
macro_text = layer(0x14243a)
pd_text = layer(PD_COLOR)
ao_text = layer(AO_COLOR)
# a text's frame colour marks its origin, so the label layer's frame is the background
labels = layer(0, 0xffffff)


def footprint(master, x, y, orient):
    if master not in sizes:
        fail("no LEF size for %s" % master)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + um(width), y + um(height))


# standard cells, without fill and decoupling cells; spare and revision cells in colours of their own
cell_boxes = []
for name, master, x, y, orient in components:
    if classes.get(master, "").startswith("CORE") and classes[master] != "CORE SPACER":
        cell_boxes.append(footprint(master, x, y, orient))
        if name.startswith("spare_"):
            shapes(spares).insert(cell_boxes[-1].enlarged(um(2), um(2)))
        elif name.startswith("u_regs.g_revision"):
            shapes(revision).insert(cell_boxes[-1].enlarged(um(2), um(2)))
        else:
            shapes(cells).insert(cell_boxes[-1])

# fences, PD on VDD_PD and the others on VDD_AO
for name, boxes in regions.items():
    for box in boxes:
        shapes(pd_fill if name == "PD" else ao_fill).insert(box)
        shapes(pd_fence if name == "PD" else ao_fence).insert(box)

shapes(core_line).insert(core)
shapes(die_line).insert(die)

# SRAMs by the short name of their wrapper
sram_boxes = []
for name, master, x, y, orient in components:
    if classes.get(master) != "BLOCK":
        continue
    box = footprint(master, x, y, orient)
    height = box.height() / units
    sram_boxes.append(box)
    shapes(macros).insert(box)
    short = name.split(".")[-2] if name.endswith(".u_macro") else name
    size = re.search(r"_(\d+x\d+)_", master)
    size = size.group(1) if size else master
    label_height = min(55.0, 0.55 * height)
    center = box.center()
    if height > 100:
        place_text(macro_text, bold_text(short, label_height), center.x, center.y + um(0.35 * label_height))
        plain_text(labels, size, 0.45 * label_height, center.x, center.y - um(0.55 * label_height),
                   pya.HAlign.HAlignCenter)
    else:
        place_text(macro_text, bold_text(short, label_height), center.x - um(10), center.y, "right")
        plain_text(labels, size, 0.6 * label_height, center.x + um(10), center.y)
if not sram_boxes:
    fail("no SRAMs in %s" % def_file)

# Fence names go where their label covers the fewest cells and no SRAM, because the
# logic band and the channels move with the netlist. Cells are counted on a 10 um grid.
BIN = um(10)
columns = die.width() // BIN + 1
grid_rows = die.height() // BIN + 1
counts = [[0] * (columns + 1) for _ in range(grid_rows + 1)]
for box in cell_boxes:
    counts[(box.center().y - die.bottom) // BIN + 1][(box.center().x - die.left) // BIN + 1] += 1
for row in range(1, grid_rows + 1):
    for column in range(1, columns + 1):
        counts[row][column] += counts[row - 1][column] + counts[row][column - 1] - counts[row - 1][column - 1]


def cells_in(left, bottom, right, top):
    return counts[top][right] - counts[bottom][right] - counts[top][left] + counts[bottom][left]


def free_spot(boxes, label):
    best = None
    width = -(-label.bbox().width() // BIN)
    height = -(-label.bbox().height() // BIN)
    for box in boxes:
        inner = box.enlarged(-um(15), -um(15))
        for left in range(-(-(inner.left - die.left) // BIN), (inner.right - die.left) // BIN - width + 1):
            for bottom in range(-(-(inner.bottom - die.bottom) // BIN), (inner.top - die.bottom) // BIN - height + 1):
                spot = pya.Box(die.left + left * BIN, die.bottom + bottom * BIN,
                               die.left + (left + width) * BIN, die.bottom + (bottom + height) * BIN)
                if any(spot.overlaps(other.enlarged(um(15), um(15))) for other in avoided):
                    continue
                covered = cells_in(left, bottom, left + width, bottom + height)
                if best is None or covered < best[0]:
                    best = (covered, spot.left, spot.bottom)
    return best


# the narrow columns have no room and go by their colour
avoided = sram_boxes + [box for _, _, use, box in pins if use in ("POWER", "GROUND")]
for name, boxes in regions.items():
    label = bold_text("VDD_PD" if name == "PD" else "VDD_AO", 40.0)
    spot = free_spot(boxes, label)
    if spot is not None:
        shapes(pd_text if name == "PD" else ao_text).insert(label.moved(spot[1], spot[2]))

# pins by family, as ticks outside the die
FAMILIES = [
    ("tag_in", "tag_in_*", 0x7b1fa2),
    ("tag_out", "tag_out_*", 0x7b1fa2),
    ("cnt", "cnt_*", 0x2e7d32),
    ("llr", "llr_*", 0xc62828),
    ("post", "post_*", 0x00838f),
    ("axi", "axi_*", 0x3949ab),
    ("scan", "scan_*", 0x8d6e63),
    ("", "control", 0x000000),
]
BUSES = ("tag_in", "tag_out", "cnt", "llr", "post")
family_layers = {prefix: layer(color) for prefix, _, color in FAMILIES}
supply_layers = {"VDD_PD": layer(PD_COLOR, 0x000000), "VDD_AO": layer(AO_COLOR, 0x000000),
                 "VSS": layer(0x606060, 0x000000)}


def family(name):
    for prefix, _, _ in FAMILIES:
        if name.startswith(prefix):
            return prefix
    return ""


def edge(box):
    distances = {"west": box.left - die.left, "east": die.right - box.right,
                 "south": box.bottom - die.bottom, "north": die.top - box.top}
    return min(distances, key=distances.get)


TICK = um(14)
runs = {}
singles = []
for name, net, use, box in pins:
    if use in ("POWER", "GROUND"):
        shapes(supply_layers.get(net, supply_layers["VSS"])).insert(box)
        continue
    side = edge(box)
    prefix = family(name)
    center = box.center()
    half = um(0.6) if prefix in BUSES else um(1.5)
    if side == "west":
        tick = pya.Box(die.left - TICK, center.y - half, die.left, center.y + half)
    elif side == "east":
        tick = pya.Box(die.right, center.y - half, die.right + TICK, center.y + half)
    elif side == "south":
        tick = pya.Box(center.x - half, die.bottom - TICK, center.x + half, die.bottom)
    else:
        tick = pya.Box(center.x - half, die.top, center.x + half, die.top + TICK)
    shapes(family_layers[prefix]).insert(tick)
    if prefix in BUSES and side in ("west", "east"):
        low, high, count = runs.get((side, prefix), (center.y, center.y, 0))
        runs[(side, prefix)] = (min(low, center.y), max(high, center.y), count + 1)
    elif prefix == "" and side == "south":
        singles.append((center.x, name))

# bus names beside the west and east edges
for (side, prefix), (low, high, count) in runs.items():
    name = dict((key, text) for key, text, _ in FAMILIES)[prefix]
    middle = (low + high) // 2
    if side == "west":
        x, align = die.left - TICK - um(8), pya.HAlign.HAlignRight
    else:
        x, align = die.right + TICK + um(8), pya.HAlign.HAlignLeft
    plain_text(labels, name, 26, x, middle + um(20), align)
    plain_text(labels, "%d pins" % count, 20, x, middle - um(20), align)

# control pins of the south edge by name, upright, moved apart where they crowd
LABEL = 22
last = None
for x, name in sorted(singles):
    if last is not None and x - last < um(1.6 * LABEL):
        x = last + um(1.6 * LABEL)
    plain_text(labels, name, LABEL, x + um(LABEL / 2), die.bottom - TICK - um(6), pya.HAlign.HAlignRight,
               pya.VAlign.VAlignBottom, rotate=True)
    last = x

# legend
LEGEND = 24
CHARACTER = 0.8 * LEGEND
legend_rows = [
    [([[pd_fill, pd_fence]], "VDD_PD fence (switchable)"), ([[ao_fill, ao_fence]], "VDD_AO fences (always-on)"),
     ([[cells]], "standard cells"), ([[macros]], "SRAM")],
    [([[spares]], "spare cells"), ([[revision]], "revision cells")],
    [([[family_layers["axi"]]], "axi_* (AXI4-Lite)"), ([[family_layers["scan"]]], "scan_*"),
     ([[family_layers[""]]], "control"), ([[index] for index in supply_layers.values()], "supply taps on TopMetal2")],
]
legend_y = die.bottom - um(265)
for row in legend_rows:
    x = die.left
    for swatches, text in row:
        for swatch in swatches:
            for index in swatch:
                shapes(index).insert(pya.Box(x, legend_y - um(10), x + um(30), legend_y + um(10)))
            x += um(40)
        plain_text(labels, text, LEGEND, x, legend_y)
        x += um(CHARACTER * len(text) + 70)
    legend_y -= um(45)
plain_text(labels, "die %.2f x %.2f um, core %.2f x %.2f um (dashed)" %
           (die.width() / units, die.height() / units, core.width() / units, core.height() / units),
           LEGEND, die.left, legend_y)

# render
view = pya.LayoutView()
view.show_layout(layout, False)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("apply-text-trans", "true"), ("text-color", "#101010")):
    view.set_config(key, value)
view.clear_layers()
for index, fill, frame, width, line_style, fill_shown in styles:
    info = layout.get_info(index)
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.width = width
    node.line_style = line_style
    node.dither_pattern = 0 if fill_shown else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

frame = pya.DBox(die.left / units - 230, legend_y / units - 30, die.right / units + 240, die.top / units + 30)
height_px = int(round(WIDTH_PX * frame.height() / frame.width()))
view.save_image_with_options(picture, WIDTH_PX, height_px, 0, 2, 0, frame, False)
print("floorplan picture: %s, %d x %d px, %d SRAMs, %d pins, %d fences" %
      (picture, WIDTH_PX, height_px, len(sram_boxes), len(pins), len(regions)))
