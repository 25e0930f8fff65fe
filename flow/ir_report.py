import argparse
import csv
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("signoff", help="folder of a sign-off run with the ir check")
parser.add_argument("report", help="text report to write")
parser.add_argument("--def", dest="def_file", required=True, help="the layout, for its database units")
parser.add_argument("--nets", nargs="+", default=["VDD_PD", "VDD_AO", "VSS"])
args = parser.parse_args()


def fail(text):
    sys.exit(f"ir report: {text}")


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(str(error))


def opened(path):
    try:
        return open(path, newline="")
    except OSError as error:
        fail(str(error))


def log_value(log, path, label):
    found = re.search(rf"^{label}\s*: ([-+.\deE]+) (\S+)$", log, re.M)
    if not found:
        fail(f"no '{label}' in {path}")
    return float(found.group(1))


with opened(args.def_file) as layout:
    units = next((re.match(r"UNITS DISTANCE MICRONS (\d+)", line) for line in layout if line.startswith("UNITS")), None)
if not units:
    fail(f"no units in {args.def_file}")
scale = float(units.group(1))

# a run of the ir check alone leaves the power check out of its summary
try:
    summary = json.loads(read(f"{args.signoff}/report.json"))
except ValueError as error:
    fail(f"{args.signoff}/report.json: {error}")
status = summary.get("checks", {}).get("ir", {}).get("status")
if status != "pass":
    fail(f"the run's ir check is {status or 'missing'}")
workload = "its workload"
for item in summary.get("checks", {}).get("power", {}).get("items", []):
    if item.get("name") == "total":
        workload = item.get("text", workload)

lines = [f"Static IR drop of the sign-off run in {args.signoff}, at the power of {workload}.", ""]
for net in args.nets:
    stem = f"{args.signoff}/ir/{net}"
    log = read(f"{stem}.log")
    volts = log_value(log, f"{stem}.log", "Supply voltage")
    watts = log_value(log, f"{stem}.log", "Total power")
    worst = log_value(log, f"{stem}.log", "Worstcase IR drop")
    average = log_value(log, f"{stem}.log", "Average IR drop")
    percent = log_value(log, f"{stem}.log", "Percentage drop")
    ground = volts == 0

    # the terminal furthest from the supply
    extreme = None
    with opened(f"{stem}.voltage.csv") as source:
        rows = csv.DictReader(source)
        if rows.fieldnames != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{stem}.voltage.csv has the columns {rows.fieldnames}")
        for row in rows:
            try:
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{stem}.voltage.csv: cannot read {row}")
            drop = voltage - volts if ground else volts - voltage
            if extreme is None or drop > extreme[0]:
                extreme = (drop, row)
    if extreme is None:
        fail(f"{stem}.voltage.csv is empty")
    drop, row = extreme

    # feed points of the analysis, as its script gave them
    script = read(f"{stem}.tcl")
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", script, re.M)
    if not sources:
        fail(f"no feed points in {stem}.tcl")
    taps = [(layer, *(float(value) / scale for value in re.findall(r"-?\d+", box))) for layer, box in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]', sources.group(1))]
    if not taps:
        fail(f"cannot read the feed points in {stem}.tcl")

    # current into each feed point: the resistors that leave its shape
    def inside(tap, layer, x, y):
        return layer == tap[0] and tap[1] <= x <= tap[3] and tap[2] <= y <= tap[4]

    currents = [0.0] * len(taps)
    with opened(f"{stem}.current.csv") as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header is None or len(header) != 7 or header[-1] != "Current":
            fail(f"{stem}.current.csv has the columns {header}")
        for fields in rows:
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]), float(fields[5]), float(fields[6])
            except (IndexError, ValueError):
                fail(f"{stem}.current.csv: cannot read {fields}")
            for index, tap in enumerate(taps):
                if inside(tap, layer0, x0, y0) != inside(tap, layer1, x1, y1):
                    currents[index] += amperes

    drawn = watts / (volts if not ground else max(log_value(read(f"{args.signoff}/ir/{other}.log"), other, "Supply voltage") for other in args.nets))
    lines.append(f"{net}: {'ground' if ground else f'supply {volts:.2f} V'}, {watts * 1e3:.2f} mW")
    lines.append(f"  worst drop {drop * 1e3:.2f} mV ({percent:.2f} %), average {average * 1e3:.2f} mV")
    lines.append(f"  worst at {row['Instance']}/{row['Terminal']} on {row['Layer']}, x {float(row['X location']):.2f} um, y {float(row['Y location']):.2f} um")
    if abs(drop - worst) > max(0.05 * worst, 1e-4):
        fail(f"{net}: the terminals' worst drop {drop:.5f} V is not the log's {worst:.5f} V")
    lines.append(f"  {'tap':>4} {'layer':10} {'x_um':>9} {'y_um':>9} {'current_mA':>11}")
    for index, (tap, current) in enumerate(zip(taps, currents)):
        lines.append(f"  {index:4} {tap[0]:10} {(tap[1] + tap[3]) / 2:9.2f} {(tap[2] + tap[4]) / 2:9.2f} {current * 1e3:11.3f}")
    lines.append(f"  taps together {sum(currents) * 1e3:.2f} mA, against {drawn * 1e3:.2f} mA from the power at the supply")
    if sum(currents) <= 0:
        fail(f"{net}: no current leaves the taps")
    lines.append("")

with open(args.report, "w") as report:
    report.write("\n".join(lines))
print("\n".join(lines))
