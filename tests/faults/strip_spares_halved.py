#!/usr/bin/env python3
# deliberate test fault: every always-on cluster keeps half its spares of each gate kind, one of most
# kinds as the strip had before release 1.7, the rest taken out and their pins cut from their nets;
# the cluster reach is unchanged, so only the strip's reserve check should catch it
import re
import sys

from spare_def import FLOP, Def, fail

if len(sys.argv) != 2:
    fail("usage: strip_spares_halved.py DEF")
layout = Def(sys.argv[1])

names = set()
for cluster, cells in layout.clusters().items():
    if not cluster.startswith("spare_ao_"):
        continue
    kinds = {}
    for cell in sorted(cells, key=lambda cell: cell.name):
        if "_tie_" in cell.name or FLOP.match(cell.master):
            continue
        kinds.setdefault(cell.master, []).append(cell.name)
    for master, cell_names in kinds.items():
        names.update(cell_names[len(cell_names) // 2:])
if not names:
    fail("no always-on cluster holds two spares of a kind")

PINS = re.compile(r"\(\s*(?:%s)\s+\S+\s*\)\s?" % "|".join(re.escape(name) for name in names))
nets = {net for net, connections in layout.nets.items() if any(inst in names for inst, pin in connections)}


def components(text):
    return None if text.split()[1] in names else text


def connections(text):
    name = text.split()[1]
    return PINS.sub("", text) if name in nets or name in ("VDD_PD", "VDD_AO", "VSS") else text


def groups(text):
    return " ".join(word for word in text.split(" ") if word.strip() not in names)


layout.rewrite("COMPONENTS", components)
layout.rewrite("SPECIALNETS", connections)
layout.rewrite("NETS", connections)
layout.rewrite("GROUPS", groups)
layout.write()
print("strip_spares_halved: %d always-on spares taken out, %d nets cut" % (len(names), len(nets)))
