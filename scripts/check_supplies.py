import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="netlist with the supply connections")
parser.add_argument("--def", dest="def_file", required=True, help="the layout, for the regions and the placement")
parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM abstracts, for sizes and supply pins")
parser.add_argument("--views", nargs="+", default=[], help="other text views, which must spell the SRAM supply pins as the LEF does")
args = parser.parse_args()

SWITCHED_REGION = "PD"
SWITCHED, ALWAYS_ON, GROUND = "VDD_PD", "VDD_AO", "VSS"


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        sys.exit(f"supplies: {error}")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


# sizes and supply pins of the masters; the netlist leaves out the fill
masters = {}
fill = set()
sram_supply_pins = set()
other_pins = set()
for path in args.lef:
    for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", read(path), re.M | re.S):
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
        pins = re.findall(r"^\s*PIN (\S+)\s*\n(?:(?!\s*END).*\n)*?\s*USE (POWER|GROUND) ;", body, re.M)
        if not size:
            sys.exit(f"supplies: {name} in {path} has no size")
        masters[name] = (float(size.group(1)), float(size.group(2)), dict(pins))
        if re.search(r"^\s*CLASS CORE SPACER ;", body, re.M):
            fill.add(name)
        if re.search(r"^\s*CLASS BLOCK\b", body, re.M):
            sram_supply_pins.update(pin for pin, use in pins)
        else:
            other_pins.update(re.findall(r"^\s*PIN (\S+)", body, re.M))

# The kit's LEF ends the SRAM supply pin names with '!' and its Liberty does not. The other spelling
# is searched for only where no other master has a pin of that name (VDD and VSS of the cells), and
# the netlist's pins are checked one by one below.
misspelt = {}
for pin in sram_supply_pins:
    other = pin[:-1] if pin.endswith("!") else pin + "!"
    if other not in other_pins and other not in sram_supply_pins:
        misspelt[other] = pin
if args.views and not misspelt:
    sys.exit("supplies: the abstracts give no SRAM supply pin to look for in the views")

# regions and placement of the layout
layout = read(args.def_file)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", layout, re.M)
regions_text = re.search(r"^REGIONS \d+ ;\n(.*?)^END REGIONS", layout, re.M | re.S)
components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", layout, re.M | re.S)
if not (units and regions_text and components):
    sys.exit(f"supplies: no units, regions or components in {args.def_file}")
scale = float(units.group(1))
regions = {}
for name, boxes in re.findall(r"^\s*- (\S+) ((?:\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) )+)", regions_text.group(1), re.M):
    regions[name] = [tuple(int(value) / scale for value in box) for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", boxes)]
if SWITCHED_REGION not in regions:
    sys.exit(f"supplies: no region {SWITCHED_REGION} in {args.def_file}")

placed = {}
lines = components.group(2).strip().split(";")
for line in lines:
    if not line.strip():
        continue
    found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line, re.S)
    if not found:
        sys.exit(f"supplies: cannot read the component '{line.strip()[:80]}'")
    name, master, x, y, orientation = found.groups()
    placed[plain(name)] = (master, int(x) / scale, int(y) / scale, orientation)
if len(placed) != int(components.group(1)):
    sys.exit(f"supplies: read {len(placed)} of {components.group(1)} components")


def region_of(master, x, y, orientation):
    width, height, supply_pins = masters[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    centre_x, centre_y = x + width / 2, y + height / 2
    for name, boxes in regions.items():
        for x0, y0, x1, y1 in boxes:
            if x0 <= centre_x < x1 and y0 <= centre_y < y1:
                return name
    return "none"


# instances of the netlist and their supply connections
netlist = read(args.netlist)
module = re.search(r"^module (\w+) \((.*?)\);(.*?)^endmodule", netlist, re.M | re.S)
if not module:
    sys.exit(f"supplies: no module in {args.netlist}")
declared = set(re.findall(r"^\s*inout\s+(\w+);", module.group(3), re.M))
for net in (SWITCHED, ALWAYS_ON, GROUND):
    if net not in declared:
        print(f"supplies: the module has no supply port {net}")
instances = re.findall(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);$", module.group(3), re.M | re.S)

faults = []
counts = Counter()
pins_checked = 0
seen = set()
for master, name, connections in instances:
    name = plain(name)
    seen.add(name)
    if master not in masters:
        faults.append(f"{name}: no abstract of {master}")
        continue
    if name not in placed:
        faults.append(f"{name}: not in the layout")
        continue
    region = region_of(*placed[name])
    power = SWITCHED if region == SWITCHED_REGION else ALWAYS_ON
    kind = "SRAM" if master.startswith("RM_") else "cell"
    counts[(region, kind)] += 1
    connected = {plain(pin): plain(net) for pin, net in re.findall(r"\.(\\\S+ |\w+)\s*\(([^()]*)\)", connections)}
    supply_pins = masters[master][2]
    if not supply_pins:
        faults.append(f"{name}: {master} has no supply pins")
    for pin, use in supply_pins.items():
        wanted = GROUND if use == "GROUND" else power
        pins_checked += 1
        if connected.get(pin) != wanted:
            faults.append(f"{name} ({master}, {region}): {pin} on {connected.get(pin, 'nothing')}, not {wanted}")

left_out = [name for name, (master, *rest) in placed.items() if name not in seen and master not in fill]
if left_out:
    faults.append(f"{len(left_out)} cells of the layout are not in the netlist, such as {' '.join(left_out[:3])}")

# one spelling of the SRAM supply pins in every view
patterns = {name: re.compile(rf"(?<![\w$]){re.escape(name)}(?![\w$!\\])") for name in misspelt}
for path in [args.netlist] + args.views:
    text = netlist if path == args.netlist else read(path)
    for name, pattern in sorted(patterns.items()):
        found = [match.start() for match in pattern.finditer(text)]
        if found:
            faults.append(f"{path} line {text.count(chr(10), 0, found[0]) + 1}: {name}, where the LEF has {misspelt[name]} "
                          f"({len(found)} in the file)")
if misspelt:
    print(f"supplies: {len(args.views) + 1} views searched for {', '.join(sorted(misspelt))}, "
          f"which the LEF spells {', '.join(misspelt[name] for name in sorted(misspelt))}")

print(f"supplies: {args.netlist}, {len(instances)} instances, {pins_checked} supply pins")
print(f"{'region':9} {'kind':5} {'count':>6}  supply")
for (region, kind), count in sorted(counts.items()):
    print(f"{region:9} {kind:5} {count:6}  {SWITCHED if region == SWITCHED_REGION else ALWAYS_ON}, {GROUND}")
print(f"supplies: {len(faults)} faults")
for fault in faults[:20]:
    print(f"supplies: {fault}")
if len(faults) > 20:
    print(f"supplies: and {len(faults) - 20} more")
if not instances or declared < {SWITCHED, ALWAYS_ON, GROUND}:
    sys.exit(1)
sys.exit(1 if faults else 0)
