#!/usr/bin/env python3
"""The fill's summary for the chip: layers and their density before and after the fill, the keep-outs,
the layers that the abstract closes, and the timing that the fill costs each grade and port group.

Fails on any input that is missing or cannot be read, and where a filled layer is not closed over the
whole outline in the abstract.
"""

import argparse
import json
import pathlib
import re
import sys

FILLED = {"Activ": "1/22", "Metal1": "8/22", "Metal2": "10/22", "Metal3": "30/22", "Metal4": "50/22", "Metal5": "67/22"}
CHECKED = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Failure(Exception):
    pass


def read_json(path):
    try:
        return json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")


def settings(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"\s*set\s+(\w+)\s+\{?([^}#]*)\}?\s*$", line)
        if found:
            values[found.group(1)] = found.group(2).split()
    return values


def abstract_layers(path):
    text = pathlib.Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise Failure(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.M | re.S)
    if not obstruction:
        raise Failure(f"{path}: no OBS")
    layers = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
            layers.setdefault(layer, [])
            continue
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if found and layer:
            layers[layer].append(tuple(float(value) for value in found.groups()))
    closed = {name for name, rects in layers.items()
              if any(x0 <= 0.001 and y0 <= 0.001 and x1 >= width - 0.001 and y1 >= height - 0.001 for x0, y0, x1, y1 in rects)}
    return layers, closed


def port_slacks(path):
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and not line.startswith("#") and words[0] != "group":
            rows[(words[0], words[1])] = (words[3], words[4])
    if not rows:
        raise Failure(f"{path}: no port group")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--unfilled", required=True, help="density figures of the GDS without fill")
    parser.add_argument("--filled", required=True, help="density figures of the filled GDS")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--grade", nargs=6, action="append", required=True,
                        metavar=("NAME", "TIMING", "SLOW_BASE", "SLOW_FILL", "FAST_BASE", "FAST_FILL"),
                        help="a grade, its fill-timing report and its port slacks without and with fill")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    try:
        values = settings(args.settings)
        before = read_json(args.unfilled)
        after = read_json(args.filled)
        lines.append("Metal and active fill of the block, drawn in its top cell on each layer's filler datatype.")
        lines.append("")
        lines.append("Density in percent, over the die and in the kit's 800 um windows (every 400 um):")
        lines.append("")
        lines.append(f"{'layer':10} {'fill':6} {'die before':>10} {'die after':>10} {'windows after':>17}")
        for layer in CHECKED:
            if layer not in before or layer not in after:
                raise Failure(f"no density figures for {layer}")
            windows = [window[2] for window in after[layer]["windows"]]
            lines.append(f"{layer:10} {FILLED.get(layer, '-'):6} {100 * before[layer]['global']:10.2f} "
                         f"{100 * after[layer]['global']:10.2f} {100 * min(windows):8.2f} to {100 * max(windows):5.2f}")
        lines.append("")
        lines.append("Keep-outs, in um:")
        lines.append("")
        for name, text in (("edge_margin", "from the die's edge"), ("pin_keepout", "from the block's pins"),
                           ("memory_margin", "from the SRAMs' outlines, Activ and Metal1 to Metal4 (Metal5 fill stands over them)"),
                           ("cell_margin", "from every cell, Activ"),
                           ("fill_clock_space", "from clock wires on their layer"),
                           ("fill_clock_cover", "beyond clock wires on the layers above and below"),
                           ("fill_critical_space", "from the wires of paths with little slack on their layer"),
                           ("fill_critical_cover", "beyond the wires of paths with little slack on the layers above and below")):
            if name not in values:
                raise Failure(f"{args.settings}: no {name}")
            lines.append(f"  {values[name][0]:>5}  {text}")
        for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
            lines.append(f"  {values[layer + '_space'][0]:>5}  from other wires on {layer}")
        lines.append("")

        layers, closed = abstract_layers(args.lef)
        missing = [layer for layer in FILLED if layer != "Activ" and layer not in closed]
        if missing:
            raise Failure(f"{args.lef} leaves {', '.join(missing)} open, which the block fills")
        lines.append(f"The abstract closes {', '.join(sorted(closed))} over the whole outline; "
                     f"{', '.join(sorted(set(layers) - closed))} carry only the straps, without fill.")
        lines.append("")

        lines.append("The hand-off's parasitics, Liberty, power and phase reports come from sign-off's extraction of")
        lines.append("the database and do not carry the fill's load. The fill's cost, estimated on every net and timed")
        lines.append("in the sign-off constraints, worst slack by port group in ns (func):")
        lines.append("")
        for name, timing, slow_base, slow_fill, fast_base, fast_fill in args.grade:
            report = pathlib.Path(timing).read_text()
            if "fill timing: pass" not in report:
                raise Failure(f"{timing} does not pass")
            lines.append(f"{name}:")
            lines.append(f"  {'group':8} {'side':5} {'setup':>8} {'with fill':>10} {'hold':>8} {'with fill':>10}")
            slow = (port_slacks(slow_base), port_slacks(slow_fill))
            fast = (port_slacks(fast_base), port_slacks(fast_fill))
            for key in slow[0]:
                if key not in slow[1] or key not in fast[0] or key not in fast[1]:
                    raise Failure(f"port group {key[0]} {key[1]} is not in every report of {name}")
                setup = (slow[0][key][0], slow[1][key][0])
                hold = (fast[0][key][1], fast[1][key][1])
                lines.append(f"  {key[0]:8} {key[1]:5} {setup[0]:>8} {setup[1]:>10} {hold[0]:>8} {hold[1]:>10}")
            report_lines = report.splitlines()
            for line in report_lines:
                if line.startswith("Capacitance added by the fill"):
                    lines.append("  " + line)
            # the phase window with the fill, as the estimate printed it
            starts = [number for number, line in enumerate(report_lines) if line.startswith("Phase of clk_cfg against clk_core")]
            if len(starts) != 1:
                raise Failure(f"{timing} has {len(starts)} phase tables")
            table = [report_lines[starts[0]]]
            for line in report_lines[starts[0] + 1:]:
                if not line.strip() and len(table) > 2:
                    break
                if line.strip():
                    table.append(line)
            if len(table) != 5 or not table[1].startswith("corner"):
                raise Failure(f"{timing}: cannot read its phase table")
            lines.extend("  " + line for line in table)
            lines.append("")
    except (Failure, OSError, KeyError, IndexError, ValueError) as error:
        print(f"fill summary: FAIL {error}")
        return 1
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"fill summary: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
