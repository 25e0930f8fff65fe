import re
import sys
import time
import pya

# settings: one "set NAME VALUE" a line, as the flow's other settings
settings = {}
with open(settings_file) as source:
    for line in source:
        found = re.match(r"\s*set\s+(\w+)\s+\{?([^}#]*)\}?\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2).split()

# the caller may fill fewer layers than the settings name
if globals().get("fill_layers"):
    settings["fill_layers"] = fill_layers.split()


def number(name):
    return float(settings[name][0])


def numbers(name):
    return [float(value) for value in settings[name]]


started = time.time()
layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    print("fill: no cell %s in %s" % (top_name, gds_file))
    sys.exit(1)
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


def layer_index(name):
    layer, datatype = (int(part) for part in settings[name][0].split("/"))
    return layout.layer(layer, datatype)


memories = [layout.cell(name) for name in settings["memory_cells"] if layout.cell(name) is not None]
if len(memories) != len(settings["memory_cells"]):
    print("fill: not every memory of the settings is in the layout")
    sys.exit(1)
memory_ids = {cell.cell_index() for cell in memories}


def outlines(cells):
    region = pya.Region()
    for instance in top.each_inst():
        if instance.cell_index in cells:
            region.insert(instance.bbox())
    return region


# The routing's vias are cells of their own in the GDS. They hold only metal and cuts, so device fill
# may stand beside and under them.
memory_outlines = outlines(memory_ids)
cell_outlines = outlines({instance.cell_index for instance in top.each_inst()
                          if not layout.cell(instance.cell_index).name.startswith("VIA_")})


def drawn(name, skip_memories):
    region = pya.Region()
    for spec in settings[name + "_layers"]:
        layer, datatype = (int(part) for part in spec.split("/"))
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip_memories:
            shapes.unselect_cells(list(memory_ids))
        region.insert(pya.Region(shapes))
    return region


def grid(width, height, space, area):
    # boxes on a fixed grid from the die's corner, so that the fill repeats exactly
    boxes = pya.Region()
    step_x = um(width + space)
    step_y = um(height + space)
    box = area.bbox()
    x0 = die.left + ((box.left - die.left) // step_x) * step_x
    y0 = die.bottom + ((box.bottom - die.bottom) // step_y) * step_y
    y = y0
    while y < box.top:
        x = x0
        while x < box.right:
            boxes.insert(pya.Box(x, y, x + um(width), y + um(height)))
            x += step_x
        y += step_y
    return boxes


def fill_shapes(name, free):
    width, height, space = numbers(name + "_shape")

    # Fill takes all the free ground that a grid of cells leaves between its gaps. Pieces narrower
    # than the kit's least fill width are trimmed off, and a piece that still breaks the least width
    # or space is dropped whole.
    least = um(number("fill_least_width"))
    pieces = (free & grid(width, height, space, free)).sized(-(least // 2 - 1)).sized(least // 2 - 1)
    faulty = pieces.width_check(least).extents(1) + pieces.space_check(um(number("fill_least_space"))).extents(1)
    return pieces.not_interacting(faulty)


# Wires that fill keeps further from, a rectangle a line: class (clock or critical), layer and corners
# in um. Each class keeps its own space on the wire's layer and keeps fill off the wire's footprint,
# widened, on the layers above and below.
order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
kept = {}
nets_file = globals().get("nets_file", "")
if nets_file:
    with open(nets_file) as source:
        for line_number, line in enumerate(source, 1):
            words = line.split()
            if len(words) != 6 or words[0] not in ("clock", "critical") or words[1] not in order:
                print("fill: %s line %d: cannot read '%s'" % (nets_file, line_number, line.strip()))
                sys.exit(1)
            x0, y0, x1, y1 = (um(float(value)) for value in words[2:])
            kept.setdefault((words[0], words[1]), pya.Region()).insert(pya.Box(x0, y0, x1, y1))
    if not kept:
        print("fill: %s names no wire" % nets_file)
        sys.exit(1)


def kept_out(name):
    region = pya.Region()
    if name not in order:
        return region
    index = order.index(name)
    for (kind, layer), wires in kept.items():
        if layer == name:
            region += wires.sized(um(number("fill_%s_space" % kind)))
        elif abs(order.index(layer) - index) == 1:
            region += wires.sized(um(number("fill_%s_cover" % kind)))
    return region


# the block's own pins, in its top cell
pins = pya.Region()
for spec in settings["pin_layers"]:
    index = layout.find_layer(*(int(part) for part in spec.split("/")))
    if index is not None:
        pins.insert(top.shapes(index))
pins = pins.sized(um(number("pin_keepout")))

result = pya.Layout()
result.dbu = dbu
fill_top = result.create_cell(top_name)
summary = []
for name in settings["fill_layers"]:
    layer_started = time.time()
    target = result.layer(*(int(part) for part in settings[name + "_fill"][0].split("/")))
    keep_memories_out = name in settings["memory_keepout_layers"]
    if name in settings["device_layers"]:
        blocked = cell_outlines.sized(um(number("cell_margin")))
    else:
        blocked = drawn(name, keep_memories_out).sized(um(number(name + "_space")))
    if keep_memories_out:
        blocked += memory_outlines.sized(um(number("memory_margin")))
    blocked += kept_out(name)
    blocked += pins
    edge = pya.Region(die) - pya.Region(die).sized(-um(number("edge_margin")))
    blocked += edge
    free = pya.Region(die) - blocked
    free.merge()
    shapes = fill_shapes(name, free)
    fill_top.shapes(target).insert(shapes)
    area = shapes.area() * dbu * dbu
    summary.append("%s %d shapes %.0f um2 %.2f%% of the die, %.1f%% of its free ground, in %.0f s" % (
        name, shapes.count(), area, 100 * area / (die.area() * dbu * dbu), 100 * shapes.area() / max(free.area(), 1),
        time.time() - layer_started))
    print("fill: " + summary[-1], flush=True)

result.write(out_file)

# the filled layout: the final GDS with the fill in its top cell
for index in result.layer_indexes():
    info = result.get_info(index)
    top.shapes(layout.layer(info.layer, info.datatype)).insert(fill_top.shapes(index))
layout.write(filled_file)
print("fill: %s and %s in %.0f s" % (out_file, filled_file, time.time() - started))
