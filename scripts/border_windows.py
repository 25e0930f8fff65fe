"""Windows along the borders between the switched domain and the always-on ones, from a DEF's regions.

Wells of different supplies meet only where the PD fence faces an always-on fence. Each such border,
with --reach um of layout on every side, is cut into windows of at most --length um along it that
overlap by twice --margin, so that every point of the band lies at least --margin inside one window.

    python3 scripts/border_windows.py FINAL.def [--reach 30] [--length 240] [--margin 20] > windows.txt

Prints one window a line: NAME X0 Y0 X1 Y1 (um).
"""
import argparse
import math
import re
import sys

SWITCHED = "PD"
# fences closer than this face each other across a border
NEAR = 10.0


def fail(message):
    print(f"border_windows: {message}", file=sys.stderr)
    sys.exit(1)


def read_regions(path):
    units = None
    regions = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "REGIONS":
                inside = True
            elif inside and words[:2] == ["END", "REGIONS"]:
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(.*);", line)
                if not match:
                    fail(f"{path}: region line not understood: {line.strip()}")
                name = match.group(1)
                if name in regions:
                    fail(f"{path}: region {name} has more than one box; only single boxes are read")
                regions[name] = [int(value) for value in match.group(2, 3, 4, 5)]
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    if not regions:
        fail(f"{path}: no REGIONS section")
    return {name: [value / units for value in box] for name, box in regions.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--reach", type=float, default=30.0)
    parser.add_argument("--length", type=float, default=240.0)
    parser.add_argument("--margin", type=float, default=20.0)
    args = parser.parse_args()
    if args.reach < args.margin or args.length <= 2 * args.margin:
        fail("the reach must be at least the margin, and the length over twice the margin")

    regions = read_regions(args.def_file)
    if SWITCHED not in regions:
        fail(f"{args.def_file}: no region {SWITCHED}")
    px0, py0, px1, py1 = regions[SWITCHED]
    borders = 0
    for name, (ax0, ay0, ax1, ay1) in sorted(regions.items()):
        if name == SWITCHED:
            continue
        x_gap = max(ax0, px0) - min(ax1, px1)
        y_gap = max(ay0, py0) - min(ay1, py1)
        if x_gap >= 0 and y_gap >= 0:
            continue
        if max(x_gap, y_gap) > NEAR:
            continue
        # the gap between the fences: across the border the space between them, along it their overlap
        if x_gap >= 0:
            box = (min(ax1, px1), max(ay0, py0), max(ax0, px0), min(ay1, py1))
            along = 1
        else:
            box = (max(ax0, px0), min(ay1, py1), min(ax1, px1), max(ay0, py0))
            along = 0
        bx0, by0, bx1, by1 = box[0] - args.reach, box[1] - args.reach, box[2] + args.reach, box[3] + args.reach
        start, end = (bx0, bx1) if along == 0 else (by0, by1)
        step = args.length - 2 * args.margin
        count = max(1, math.ceil((end - start - 2 * args.margin) / step))
        size = (end - start - 2 * args.margin) / count + 2 * args.margin
        for index in range(count):
            low = start + index * (size - 2 * args.margin)
            high = low + size
            window = (low, by0, high, by1) if along == 0 else (bx0, low, bx1, high)
            # on whole um, so that the cut leaves every edge on the kit's grid
            window = (math.floor(window[0]), math.floor(window[1]), math.ceil(window[2]), math.ceil(window[3]))
            print(f"{SWITCHED}_{name}_{index} {window[0]} {window[1]} {window[2]} {window[3]}")
        print(f"# {SWITCHED} against {name}: gap {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} um, {count} windows",
              file=sys.stderr)
        borders += 1
    if borders == 0:
        fail(f"{args.def_file}: no always-on region faces {SWITCHED}")


main()
