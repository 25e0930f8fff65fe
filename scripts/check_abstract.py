import argparse
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="the layout, for the outline and the straps")
parser.add_argument("--taps", required=True, help="supply taps of the power grid stage")
parser.add_argument("--netlist", required=True, help="netlist with the supply ports")
args = parser.parse_args()

SUPPLIES = {"VDD_PD": "POWER", "VDD_AO": "POWER", "VSS": "GROUND"}
CLOSED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
STRAP_LAYERS = ["TopMetal1", "TopMetal2"]
TAP_LAYER = "TopMetal2"
GRAIN = 0.0005

faults = []


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        sys.exit(f"abstract: {error}")


def overlap(a, b):
    return a[0] < b[2] - GRAIN and b[0] < a[2] - GRAIN and a[1] < b[3] - GRAIN and b[1] < a[3] - GRAIN


def subtract(rect, cutter):
    if not overlap(rect, cutter):
        return [rect]
    x0, y0, x1, y1 = rect
    u0, v0, u1, v1 = cutter
    pieces = []
    if x0 < u0:
        pieces.append((x0, y0, u0, y1))
    if u1 < x1:
        pieces.append((u1, y0, x1, y1))
    if y0 < v0:
        pieces.append((max(x0, u0), y0, min(x1, u1), v0))
    if v1 < y1:
        pieces.append((max(x0, u0), v1, min(x1, u1), y1))
    return [piece for piece in pieces if piece[2] - piece[0] > GRAIN and piece[3] - piece[1] > GRAIN]


def uncovered(rect, covers):
    pieces = [rect]
    for cover in covers:
        pieces = [piece for rest in pieces for piece in subtract(rest, cover)]
        if not pieces:
            break
    return pieces


# layer directions
directions = dict(re.findall(r"^\s*LAYER\s+(\S+)\s*\n(?:(?!\s*END).*\n)*?\s*DIRECTION\s+(\w+)", read(args.tech_lef), re.M))

# outline and straps of the layout
layout = read(args.def_file)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", layout, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout, re.M)
special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", layout, re.M | re.S)
if not (units and die and special):
    sys.exit(f"abstract: no units, outline or special nets in {args.def_file}")
scale = float(units.group(1))
die = tuple(int(value) / scale for value in die.groups())
straps = defaultdict(list)
for layer, width, x0, y0, x1, y1 in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)(?! \S*VIA)", special.group(1)):
    if layer not in STRAP_LAYERS:
        continue
    half = int(width) / scale / 2
    x0, y0 = int(x0) / scale, int(y0) / scale
    x1 = x0 if x1 == "*" else int(x1) / scale
    y1 = y0 if y1 == "*" else int(y1) / scale
    if x0 == x1:
        straps[layer].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
    elif y0 == y1:
        straps[layer].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
for layer in STRAP_LAYERS:
    if not straps[layer]:
        faults.append(f"the layout has no straps on {layer}")

# taps, as the power grid stage wrote them
taps = {}
for net, points in re.findall(r"^sources\.(\w+) = \[(.*)\]$", read(args.taps), re.M):
    taps[net] = sorted((float(x), float(y)) for layer, x, y in re.findall(r'\["(\w+)", ([-\d.]+), ([-\d.]+)\]', points))
if set(taps) != set(SUPPLIES):
    sys.exit(f"abstract: {args.taps} names taps of {sorted(taps)}, not of {sorted(SUPPLIES)}")

# ports of the netlist, bits one by one
netlist = read(args.netlist)
module = re.search(r"^module ppmd \((.*?)\);(.*?)^endmodule", netlist, re.M | re.S)
if not module:
    sys.exit(f"abstract: no module ppmd in {args.netlist}")
ports = set()
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", module.group(2), re.M):
    if msb:
        low, high = sorted((int(msb), int(lsb)))
        ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    else:
        ports.add(name)

# the abstract
lef = read(args.lef)
macro = re.search(r"^MACRO (\S+)\s*\n(.*?)^END \1", lef, re.M | re.S)
if not macro:
    sys.exit(f"abstract: no macro in {args.lef}")
body = macro.group(2)
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
if macro.group(1) != "ppmd":
    faults.append(f"the macro is {macro.group(1)}, not ppmd")
if not size or abs(float(size.group(1)) - (die[2] - die[0])) > GRAIN or abs(float(size.group(2)) - (die[3] - die[1])) > GRAIN:
    faults.append(f"the macro's size is not the outline's {die[2] - die[0]} by {die[3] - die[1]}")
outline = (0.0, 0.0, die[2] - die[0], die[3] - die[1])


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None or len(words) < 6:
                faults.append(f"cannot read '{line.strip()}'")
                continue
            found.append((layer, tuple(float(value) for value in words[1:5])))
    return found


def edges(rect):
    touched = []
    if abs(rect[0] - outline[0]) < GRAIN:
        touched.append("west")
    if abs(rect[2] - outline[2]) < GRAIN:
        touched.append("east")
    if abs(rect[1] - outline[1]) < GRAIN:
        touched.append("south")
    if abs(rect[3] - outline[3]) < GRAIN:
        touched.append("north")
    return touched


pins = dict(re.findall(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", body, re.M | re.S))
missing = sorted(ports - set(pins))
extra = sorted(set(pins) - ports)
if missing:
    faults.append(f"{len(missing)} ports of the netlist have no pin, such as {' '.join(missing[:5])}")
if extra:
    faults.append(f"{len(extra)} pins are no ports of the netlist, such as {' '.join(extra[:5])}")

by_place = Counter()
supply_shapes = {}
for name, text in pins.items():
    use = re.search(r"^\s*USE (\w+) ;", text, re.M)
    use = use.group(1) if use else "SIGNAL"
    ports_of_pin = shapes(text)
    if not ports_of_pin:
        faults.append(f"pin {name} has no shape")
        continue
    if name in SUPPLIES:
        if use != SUPPLIES[name]:
            faults.append(f"{name} is USE {use}, not {SUPPLIES[name]}")
        wrong = [layer for layer, rect in ports_of_pin if layer != TAP_LAYER]
        if wrong:
            faults.append(f"{name} has shapes on {' '.join(sorted(set(wrong)))}, not only on {TAP_LAYER}")
        centres = sorted(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2) for layer, rect in ports_of_pin)
        if len(centres) != len(taps[name]) or any(abs(a - c) > 0.005 or abs(b - d) > 0.005 for (a, b), (c, d) in zip(centres, taps[name])):
            faults.append(f"{name} has {len(centres)} ports that are not at its {len(taps[name])} taps")
        supply_shapes[name] = ports_of_pin
        continue
    if not re.search(r"^\s*DIRECTION (INPUT|OUTPUT|INOUT) ;", text, re.M):
        faults.append(f"pin {name} has no direction")
    for layer, rect in ports_of_pin:
        touched = edges(rect)
        if not touched:
            faults.append(f"pin {name} on {layer} lies on no edge")
            continue
        edge = touched[0]
        wanted = "VERTICAL" if edge in ("south", "north") else "HORIZONTAL"
        if directions.get(layer) != wanted:
            faults.append(f"pin {name} on the {edge} edge is on {layer}, which is not {wanted.lower()}")
        by_place[(layer, edge)] += 1
missing_supplies = sorted(set(SUPPLIES) - set(supply_shapes))
if missing_supplies:
    faults.append(f"no supply pin {' '.join(missing_supplies)}")

# obstructions: the lower layers closed over the outline, the straps covered less the taps
obstruction = re.search(r"^  OBS\s*\n(.*?)^  END\s*$", body, re.M | re.S)
blocked = defaultdict(list)
if obstruction:
    for layer, rect in shapes(obstruction.group(1)):
        blocked[layer].append(rect)
for layer in CLOSED_LAYERS:
    if not blocked[layer]:
        faults.append(f"no obstruction on {layer}")
    elif uncovered(outline, blocked[layer]):
        faults.append(f"the obstructions on {layer} leave part of the outline open")
tap_rects = [rect for shapes_of_net in supply_shapes.values() for layer, rect in shapes_of_net]
for layer in STRAP_LAYERS:
    if not blocked[layer]:
        faults.append(f"no obstruction on {layer}")
        continue
    open_straps = 0
    for strap in straps[layer]:
        rest = [strap]
        if layer == TAP_LAYER:
            for tap in tap_rects:
                rest = [piece for part in rest for piece in subtract(part, tap)]
        if any(uncovered(piece, blocked[layer]) for piece in rest):
            open_straps += 1
    if open_straps:
        faults.append(f"{open_straps} of {len(straps[layer])} straps on {layer} are not covered by obstructions")
    if layer == TAP_LAYER:
        covered_taps = [tap for tap in tap_rects if any(overlap(tap, rect) for rect in blocked[layer])]
        if covered_taps:
            faults.append(f"{len(covered_taps)} supply pins lie under obstructions on {layer}")

print(f"abstract: {args.lef}, macro {macro.group(1)}, {outline[2]:.2f} by {outline[3]:.2f} um")
print(f"{'layer':10} {'edge':6} {'pins':>5}")
for (layer, edge), count in sorted(by_place.items()):
    print(f"{layer:10} {edge:6} {count:5}")
for name, found in sorted(supply_shapes.items()):
    centres = ", ".join(f"({(r[0] + r[2]) / 2:.2f}, {(r[1] + r[3]) / 2:.2f})" for layer, r in sorted(found, key=lambda item: item[1]))
    width = found[0][1][2] - found[0][1][0]
    height = found[0][1][3] - found[0][1][1]
    print(f"supply {name}: {len(found)} ports on {TAP_LAYER}, {width:.2f} by {height:.2f} um, at {centres}")
for layer in sorted(blocked, key=lambda name: (CLOSED_LAYERS + STRAP_LAYERS + [name]).index(name)):
    print(f"obstruction {layer}: {len(blocked[layer])} rectangles")
print(f"abstract: {len(pins) - len(supply_shapes)} signal pins, {len(supply_shapes)} supply pins, {len(faults)} faults")
for fault in faults:
    print(f"abstract: {fault}")
sys.exit(1 if faults else 0)
