#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser(description="Row and cell area of a placed layout by region and by unit.")
parser.add_argument("def_file", help="placed or routed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
parser.add_argument("--netlist", help="flat Verilog of the same layout (default: the DEF's name ending in .v)")
parser.add_argument("--channels", help="global route's channel report (default: reports/channel_ends.txt beside the DEF)")
parser.add_argument("--halo", type=float, default=10.0, help="macro halo in um")
parser.add_argument("--slice", type=float, default=200.0, help="width of the strip's slices in um")
parser.add_argument("--strip-length", type=float, help="length of a planned strip of the same height, in um")
parser.add_argument("--max-fanout", type=int, default=64, help="nets with more pins do not vote")
args = parser.parse_args()
netlist = args.netlist or os.path.splitext(args.def_file)[0] + ".v"
channels = args.channels or os.path.join(os.path.dirname(args.def_file), "reports", "channel_ends.txt")

def fail(text):
    sys.exit(f"region use: {text}")

def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

report = read(channels).strip()
if not report:
    fail(f"{channels} is empty")

# sizes of sites and cells
sizes, sites, blocks = {}, {}, set()
for path in args.lef:
    for kind, name, body in re.findall(r"^[ \t]*(MACRO|SITE)[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\2[ \t]*$", read(path), re.M | re.S):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
        if not size:
            fail(f"{path}: {kind} {name} has no SIZE")
        (sites if kind == "SITE" else sizes)[name] = (float(size[1]), float(size[2]))
        if kind == "MACRO" and re.search(r"\bCLASS\s+BLOCK\b", body):
            blocks.add(name)

# rows, fences and components
ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+\s*;")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
scale, rows, fences, cells = None, [], {}, []
section, statement = None, ""
if not os.path.isfile(args.def_file):
    fail(f"no DEF {args.def_file}")
with open(args.def_file) as source:
    for number, line in enumerate(source, 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "ROW":
                row = ROW.match(line.strip())
                if not row or row[1] not in sites or not scale:
                    fail(f"{args.def_file}:{number}: cannot read {line.strip()!r}")
                x, y, step = (int(row[index]) / scale for index in (2, 3, 5))
                rows.append((x, y, x + int(row[4]) * step, y + sites[row[1]][1]))
            elif words[0] in ("REGIONS", "COMPONENTS") and len(words) == 3:
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "REGIONS":
            name = re.match(r"-\s+(\S+)", text)
            points = [int(value) / scale for value in re.findall(r"-?\d+", text.split("+")[0][len(name[0]):])] if name else []
            if not points or len(points) % 4:
                fail(f"{args.def_file}:{number}: cannot read {text!r}")
            fences[name[1]] = [tuple(points[index:index + 4]) for index in range(0, len(points), 4)]
            continue
        component = COMPONENT.match(text)
        if not component or component[2] not in sizes:
            fail(f"{args.def_file}:{number}: cannot read {text!r}")
        width, height = sizes[component[2]]
        if component[5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(component[3]) / scale, int(component[4]) / scale
        cells.append((component[1].replace("\\", ""), component[2], (x, y, x + width, y + height)))
if not rows or not cells:
    fail(f"{args.def_file}: no rows or no placed components")
for fence in ("AO_SOUTH", "AO_WEST", "AO_EAST", "PD"):
    if fence not in fences:
        fail(f"{args.def_file}: no region {fence}")
macros = [(name, box) for name, master, box in cells if master in blocks]
if not macros:
    fail(f"{args.def_file}: no macros")

# groups of cells by name and master
DATAPATH = ["u_estimator", "u_count_store", "u_posterior_buffer", "u_weight_bank", "u_combiner", "u_llr_buffer",
            "u_weight_unit", "u_ingress", "datapath top"]
ALWAYS_ON = ["u_regs", "u_feedthrough", "u_power", "clamps", "synchronizers", "top"]
ADDED = [("clkbuf|clk_", "clock tree"), ("rebuffer", "rebuffer"), ("hold", "hold"), ("fanout", "fanout"),
         ("load", "load"), ("max", "max"), ("input|output", "port buffers"), ("tree", "tree"), ("skew", "skew"),
         ("pd_split", "split"), ("spare", "spares")]
FLOW = [label for _, label in ADDED] + ["ties", "antenna diodes"]
UNNAMED = re.compile(r"_\d+_(_\d+)?$")

def group(name, master):
    if name.startswith("decap") or "decap" in master:
        return "decap"
    if name.startswith("FILLER") or "_fill_" in master:
        return "filler"
    if "tie" in master:
        return "ties"
    if "antenna" in master:
        return "antenna diodes"
    for pattern, label in ADDED:
        if re.match(pattern, name):
            return label
    path = name.split(".")
    if UNNAMED.match(path[-1]) and path[:-1] in ([], ["u_datapath"]):
        return None
    if path[0] == "u_datapath":
        return path[1] if path[1] in DATAPATH else "datapath top"
    if path[0] in ALWAYS_ON:
        return path[0]
    if re.match("u_iso_|u_clamp", path[0]):
        return "clamps"
    return "synchronizers" if path[0].endswith("_rst") else "top"

# unnamed cells take the unit that most named cells on their nets have
pins = defaultdict(list)
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read(netlist), flags=re.S)
for statement in text.split(";"):
    statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
    if not statement or re.match(r"(module|input|output|inout|wire)\b", statement):
        continue
    instance = re.fullmatch(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
    if not instance:
        fail(f"{netlist}: cannot read {statement[:80]!r}")
    connections = re.sub(r"\d+'[bBhHdDoO][0-9a-fA-F_xXzZ]+|\.[\w$]+\s*\(", " ", instance[3])
    for net in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", connections):
        pins[instance[2].lstrip("\\")].append(net.lstrip("\\"))
loads = defaultdict(list)
for name, nets in pins.items():
    for net in nets:
        loads[net].append(name)
unit = {name: group(name, master) for name, master, _ in cells}
pool = {name: (DATAPATH if name.startswith("u_datapath.") else ALWAYS_ON) for name in unit if unit[name] is None}
missing = [name for name in pool if name not in pins]
if missing:
    fail(f"{netlist}: no cell {missing[0]} ({len(missing)} cells of the DEF are missing)")
rounds, attributed = 0, 0
while True:
    found = {}
    for name in pool:
        if unit[name]:
            continue
        votes = Counter()
        for net in pins[name]:
            others = loads[net]
            if len(others) <= args.max_fanout:
                votes.update(unit.get(other) for other in others if unit.get(other) in pool[name])
        if votes:
            found[name] = max(sorted(votes), key=votes.get)
    if not found:
        break
    unit.update(found)
    rounds, attributed = rounds + 1, attributed + len(found)
for name in pool:
    if not unit[name]:
        unit[name] = "unattributed " + ("datapath" if pool[name] is DATAPATH else "always-on")

# regions from the macros' boxes and the fences
halo = args.halo

def bounds(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

def grow(box, by):
    return (box[0] - by, box[1] - by, box[2] + by, box[3] + by)

def of_unit(*names):
    found = [box for name, box in macros if name.split(".")[1:2] and name.split(".")[1] in names]
    if not found:
        fail(f"{args.def_file}: no macros of {' or '.join(names)}")
    return found

pd = bounds(fences["PD"])
north, south = bounds(of_unit("u_count_store", "u_estimator")), bounds(of_unit("u_llr_buffer", "u_posterior_buffer"))
band = (pd[0], south[3] + halo, pd[2], north[1] - halo)
notes = []

def channel(lower, upper, span, label):
    if min(b[1] for b in upper) <= max(b[3] for b in lower):
        notes.append(f"{label}: the macros are not in two rows, so there is no such channel")
        return []
    return [(span[0], max(b[3] for b in lower), span[2], min(b[1] for b in upper))]

store = sorted(of_unit("u_count_store"), key=lambda box: box[1])
store_rows = [box for box in store if box[1] == store[0][1]], [box for box in store if box[1] != store[0][1]]
gaps = []
for left_name, left in macros:
    beside = [(box[0], box) for name, box in macros if name.split(".")[:2] == left_name.split(".")[:2]
              and box[0] >= left[2] and box[1] < left[3] and box[3] > left[1]]
    if beside:
        right = min(beside)[1]
        if not any(left[2] < box[0] < right[0] and box[1] < right[3] and box[3] > right[1] for _, box in macros):
            gaps.append((left[2], max(left[1], right[1]) - halo, right[0], min(left[3], right[3]) + halo))
REGIONS = [
    ("strip", "always-on strip (AO_SOUTH)", fences["AO_SOUTH"]),
    ("ao_west", "always-on west column (AO_WEST)", fences["AO_WEST"]),
    ("ao_east", "always-on east column (AO_EAST)", fences["AO_EAST"]),
    ("gaps", "gaps between macros side by side", gaps),
    ("tables", "log tables, their box with halos", [grow(bounds(of_unit("u_weight_unit")), halo)]),
    ("cs_chan", "count store channel", channel(store_rows[0], store_rows[1] or store_rows[0], bounds(store), "count store channel")),
    ("llr_chan", "LLR and posterior channel",
     channel(of_unit("u_llr_buffer"), of_unit("u_posterior_buffer"), south, "LLR and posterior channel")),
    ("band", "logic band", [band]),
    ("cs_east", "east of the count store, above the band", [(north[2] + halo, band[3], pd[2], pd[3])]),
    ("cs_west", "west of the count store (escape)", [(pd[0], band[3], north[0] - halo, pd[3])]),
    ("llr_west", "west of the LLR buffer", [(pd[0], pd[1], south[0] - halo, band[1])]),
    ("llr_east", "east of the LLR buffer (escape to the ports)", [(south[2] + halo, pd[1], pd[2], band[1])]),
    ("other", "other", [])]
KEYS = [key for key, _, _ in REGIONS]

# row area by region, first region first
row_area = Counter()
for x0, y0, x1, y1 in rows:
    free, middle = [(x0, x1)], (y0 + y1) / 2
    for key, _, boxes in REGIONS:
        for b in boxes:
            if not b[1] <= middle < b[3]:
                continue
            row_area[key] += sum(max(0, min(end, b[2]) - max(start, b[0])) for start, end in free) * (y1 - y0)
            free = [part for start, end in free for part in ((start, min(end, b[0])), (max(start, b[2]), end))
                    if part[1] > part[0]]
    row_area["other"] += sum(end - start for start, end in free) * (y1 - y0)

area, count, placed = defaultdict(Counter), Counter(), []
for name, master, box in cells:
    if master in blocks:
        continue
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    key = next((key for key, _, boxes in REGIONS if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes)), "other")
    size = (box[2] - box[0]) * (box[3] - box[1])
    area[key][unit[name]] += size
    count[key] += 1
    placed.append((unit[name], key, x, size))

def logic(counter):
    return sum(value for label, value in counter.items() if label not in ("decap", "filler"))

def ratio(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"

print(f"{sys.argv[0]} on {args.def_file} (netlist {netlist})\nLEFs: {' '.join(args.lef)}")
print(f"\nUnits of unnamed cells by connectivity: {attributed} attributed in {rounds} rounds, "
      f"{sum(1 for name in pool if unit[name].startswith('unattributed'))} unattributed of {len(pool)}")
for note in notes:
    print(note)
print("\n1. Cell area by region (um2, logic excludes decap and filler)\n")
print(f"{'region':10} {'description':46} {'rows':>10} {'logic':>10} {'use':>6} {'decap':>10} {'filler':>10} {'cells':>7}")
for key, text, _ in REGIONS:
    print(f"{key:10} {text:46} {row_area[key]:10,.0f} {logic(area[key]):10,.0f} {ratio(logic(area[key]), row_area[key]):>6}"
          f" {area[key]['decap']:10,.0f} {area[key]['filler']:10,.0f} {count[key]:7}")
total = sum(area.values(), Counter())
print(f"{'all':10} {'':46} {sum(row_area.values()):10,.0f} {logic(total):10,.0f} "
      f"{ratio(logic(total), sum(row_area.values())):>6} {total['decap']:10,.0f} {total['filler']:10,.0f} {len(placed):7}")
print("\nRegion boxes (um, x0 y0 x1 y1), each region less those above it")
for key, _, boxes in REGIONS[:-1]:
    print(f"{key:10} " + ", ".join(" ".join(f"{value:.2f}" for value in box) for box in boxes))
print(f"\nLogic cell area by unit and region (um2)\n\n{'unit':22}" + "".join(f"{key:>9}" for key in KEYS) + f"{'all':>10}")
order = DATAPATH + ["unattributed datapath"] + ALWAYS_ON + ["unattributed always-on"] + FLOW + ["decap", "filler"]
for label in order:
    if total[label]:
        print(f"{label:22}" + "".join(f"{area[key][label]:9,.0f}" for key in KEYS) + f"{total[label]:10,.0f}")

# core, macros, halos and gaps
core = bounds(rows)

def union(boxes):
    boxes = [(max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3])) for b in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    xs, ys = sorted({v for b in boxes for v in (b[0], b[2])}), sorted({v for b in boxes for v in (b[1], b[3])})
    return sum((xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j]) for i in range(len(xs) - 1) for j in range(len(ys) - 1)
               if any(b[0] <= xs[i] < b[2] and b[1] <= ys[j] < b[3] for b in boxes))

boxes = [box for _, box in macros]
core_area, macro_area = (core[2] - core[0]) * (core[3] - core[1]), union(boxes)
halo_area = union([grow(b, halo) for b in boxes]) - macro_area
gap_area = union([grow(b, halo) for b in boxes] + gaps) - macro_area - halo_area
rowed = sum(row_area.values())
print(f"\n2. Rows taken by macros, halos and gaps (um2)\n")
print(f"{'item':50} {'area':>12} {'of core':>8}")
for text, value in (("core", core_area), (f"macros ({len(macros)})", macro_area), (f"halos ({halo:g} um)", halo_area),
                    (f"gaps between macros side by side ({len(gaps)})", gap_area),
                    ("rows left", rowed), ("elsewhere without rows (domain splits, site grid)",
                                           core_area - macro_area - halo_area - gap_area - rowed)):
    print(f"{text:50} {value:12,.0f} {ratio(value, core_area):>8}")

# the always-on strip and its slices
strip = bounds(fences["AO_SOUTH"])
length = strip[2] - strip[0]
print(f"\n3. Always-on strip, {length:.2f} x {strip[3] - strip[1]:.2f} um (um2)\n")
for label in ALWAYS_ON + ["unattributed always-on"] + FLOW + ["decap", "filler"]:
    if area["strip"][label]:
        print(f"{label:24} {area['strip'][label]:10,.0f}")
print(f"{'row area':24} {row_area['strip']:10,.0f}\n{'logic':24} {logic(area['strip']):10,.0f}"
      f"\n{'utilization':24} {ratio(logic(area['strip']), row_area['strip']):>10}")
if args.strip_length:
    scaled = row_area["strip"] * args.strip_length / length
    print(f"at {args.strip_length:.2f} um long: row area {scaled:,.0f}, utilization {ratio(logic(area['strip']), scaled)}")
print(f"\n{'slice x (um)':18} {'rows':>9} {'logic':>9} {'spares':>8} {'ties':>7} {'decap':>9} {'filler':>8} {'use':>6}")
start = strip[0]
while start < strip[2]:
    end = min(start + args.slice, strip[2])
    rows_in = sum(max(0, min(r[2], end) - max(r[0], start)) * (r[3] - r[1]) for r in rows
                  if strip[1] <= (r[1] + r[3]) / 2 < strip[3])
    sliced = Counter()
    for label, key, x, size in placed:
        if key == "strip" and start <= x < end:
            sliced[label] += size
    print(f"{start:8.1f}-{end:<9.1f} {rows_in:9,.0f} {logic(sliced):9,.0f} {sliced['spares']:8,.0f} {sliced['ties']:7,.0f}"
          f" {sliced['decap']:9,.0f} {sliced['filler']:8,.0f} {ratio(logic(sliced), rows_in):>6}")
    start = end

print(f"\n4. Global route's use of each channel ({channels})\n\n{report}")
