import argparse
import re
import sys

# Filler in a placed DEF that decoupling cells could take while every stretch keeps its reserved sites
# at both ends, with the decaps packed widest first and in the mix that covers the most sites

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", required=True)
parser.add_argument("--reserve", type=int, default=4)
parser.add_argument("--activ", nargs="*", default=[], help="MASTER=UM2 of Activ in each filler and decap")
args = parser.parse_args()

sizes = {}
name = None
with open(args.lef) as source:
    for line in source:
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))
activ = {item.split("=")[0]: float(item.split("=")[1]) for item in args.activ}

rows = []
cells = []
blockages = []
units = None
section = None
with open(args.def_file) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "ROW":
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] in ("COMPONENTS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS":
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if found:
                cells.append((found.group(2), int(found.group(3)), int(found.group(4))))
        elif section == "BLOCKAGES" and "PLACEMENT RECT" in line:
            blockages.append([int(value) for value in re.findall(r"-?\d+", line)[:4]])
if not rows or not cells or units is None:
    print("decap room: no rows or components in %s" % args.def_file)
    sys.exit(1)
missing = sorted({master for master, _, _ in cells if master not in sizes and not master.startswith("RM_")})
if missing:
    print("decap room: no size for %s" % " ".join(missing))
    sys.exit(1)
site = rows[0][3]
height = int(round(sizes["sg13g2_fill_1"][1] * units))
row_ys = sorted({y for _, y, _, _ in rows})

taken = {y: [] for y in row_ys}
for master, x, y in cells:
    if master.startswith("RM_"):
        continue
    width = int(round(sizes[master][0] * units))
    taken.setdefault(y, []).append((x, x + width, master))
for x0, y0, x1, y1 in blockages:
    for y in row_ys:
        if y < y1 and y + height > y0:
            taken[y].append((x0, x1, "blockage"))


decaps = ("sg13g2_decap_8", "sg13g2_decap_4")
fillers = ("sg13g2_fill_8", "sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1")
widths = {name: int(round(sizes[name][0] * units)) // site for name in decaps + fillers}


def mix(sites, masters, best_fit):
    # counts of each master in a run of sites: the most sites covered, or the widest first
    counts = {name: 0 for name in masters}
    if best_fit:
        reach = [(0, dict(counts))]
        for length in range(1, sites + 1):
            chosen = reach[length - 1]
            for name in masters:
                if widths[name] <= length and reach[length - widths[name]][0] + widths[name] > chosen[0]:
                    covered, previous = reach[length - widths[name]]
                    chosen = (covered + widths[name], dict(previous, **{name: previous[name] + 1}))
            reach.append(chosen)
        return reach[sites][1]
    left = sites
    for name in masters:
        counts[name] = left // widths[name]
        left -= counts[name] * widths[name]
    return counts


stretches = 0
totals = {"filler": 0, "reserved": 0, "beyond": 0, "decap": 0, "greedy": 0, "best": 0}
activ_today = 0.0
for y in row_ys:
    spans = sorted(taken[y])
    index = 0
    while index < len(spans):
        if spans[index][2] not in decaps + fillers:
            index += 1
            continue
        first = index
        while index + 1 < len(spans) and spans[index + 1][2] in decaps + fillers and spans[index + 1][0] == spans[index][1]:
            index += 1
        members = [master for _, _, master in spans[first:index + 1]]
        length = (spans[index][1] - spans[first][0]) // site
        index += 1
        stretches += 1
        free = max(length - 2 * args.reserve, 0)
        decap_sites = sum(widths[name] for name in members if name in decaps)
        filler_sites = length - decap_sites
        totals["filler"] += filler_sites
        totals["reserved"] += length - free
        totals["beyond"] += max(free - decap_sites, 0)
        totals["decap"] += decap_sites
        totals["greedy"] += sum(widths[name] * count for name, count in mix(free, decaps, False).items())
        totals["best"] += sum(widths[name] * count for name, count in mix(free, decaps, True).items())
        activ_today += sum(activ.get(name, 0.0) for name in members)

print("decap room: %d stretches of decaps and filler, %d filler sites, %d of them kept at the stretches' ends"
      % (stretches, totals["filler"], totals["reserved"]))
print("decap room: %d filler sites beyond the reserve; decaps take %d sites, %d packed widest first, %d in the best mix"
      % (totals["beyond"], totals["decap"], totals["greedy"], totals["best"]))
if activ:
    print("decap room: Activ of the stretches %.0f um2" % activ_today)
