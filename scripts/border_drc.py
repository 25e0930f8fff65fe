# Reads the kit's DRC reports of the windows cut along the domain borders and fails on any marker that
# lies more than the margin inside its window. Markers within the margin of a window's edge come from
# the cut itself (shapes cut short, ties cut off) and are counted apart; the windows overlap by twice
# the margin, so every place of the border band is judged in one window.
#
# klayout -b -r scripts/border_drc.py -rd windows_file=WINDOWS.txt -rd runs_dir=DIR -rd margin=20 -rd report_file=OUT.txt
#     [-rd reports=GLOB] [-rd label=TEXT]
#
# DIR/NAME/ holds each window's run with one report that GLOB matches (*_full.lyrdb unless told), and
# DIR/NAME.log its log.
import glob
import os
import sys
from collections import Counter

import pya

margin_um = float(margin)
report_glob = globals().get("reports", "*_full.lyrdb")
title = "border drc" + (f" ({label})" if globals().get("label") else "")
problems = []
lines = []


def say(text):
    lines.append(text)
    print(text)


windows = []
with open(windows_file) as handle:
    for line in handle:
        line = line.split("#", 1)[0].strip()
        if line:
            name, *box = line.split()
            windows.append((name, [float(value) for value in box]))
if not windows:
    problems.append(f"{windows_file} lists no window")

inside_total = Counter()
cut_total = Counter()
say(f"{'window':<16} {'x0':>9} {'y0':>9} {'x1':>9} {'y1':>9} {'at the cut':>10} {'inside':>7}")
for name, (x0, y0, x1, y1) in windows:
    log = os.path.join(runs_dir, f"{name}.log")
    reports = glob.glob(os.path.join(runs_dir, name, report_glob))
    finished = os.path.exists(log) and "Total DRC Run time" in open(log, errors="replace").read()
    if not finished:
        problems.append(f"{name}: the deck's run did not finish (no 'Total DRC Run time' in {log})")
        continue
    if len(reports) != 1:
        problems.append(f"{name}: {len(reports)} reports {report_glob} in {os.path.join(runs_dir, name)}, expected 1")
        continue
    database = pya.ReportDatabase("")
    database.load(reports[0])
    inner = pya.DBox(x0 + margin_um, y0 + margin_um, x1 - margin_um, y1 - margin_um)
    inside = Counter()
    cut = Counter()
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id()).name()
        if cell != name:
            problems.append(f"{name}: a {rule} marker stands in cell {cell}, not in the flat window")
            continue
        boxes = []
        for value in item.each_value():
            if value.is_box():
                boxes.append(value.box())
            elif value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
            elif value.is_path():
                boxes.append(value.path().bbox())
            elif not value.is_string() and not value.is_text():
                problems.append(f"{name}: a {rule} marker has a value that is not read: {value}")
        if not boxes:
            problems.append(f"{name}: a {rule} marker has no shape")
            continue
        if any(box.overlaps(inner) or inner.contains(box.center()) for box in boxes):
            inside[rule] += 1
            if inside[rule] == 1:
                where = boxes[0]
                say(f"  {name}: {rule} at ({where.left:.3f}, {where.bottom:.3f}; {where.right:.3f}, {where.top:.3f})")
        else:
            cut[rule] += 1
    inside_total.update(inside)
    cut_total.update(cut)
    say(f"{name:<16} {x0:9.2f} {y0:9.2f} {x1:9.2f} {y1:9.2f} {sum(cut.values()):10d} {sum(inside.values()):7d}")

say(f"{title}: {len(windows)} windows, margin {margin_um:g} um, {sum(cut_total.values())} markers at the cuts, "
    f"{sum(inside_total.values())} inside")
for rule, count in sorted(inside_total.items()):
    say(f"  inside: {rule} {count}")
for problem in problems:
    say(f"{title}: cannot judge: {problem}")
with open(report_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
if problems or inside_total:
    say(f"{title}: FAIL")
    sys.exit(1)
say(f"{title}: pass")
