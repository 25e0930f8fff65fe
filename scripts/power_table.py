import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", metavar="GRADE=RUN", help="a grade's name and the folder of its sign-off run with the power check")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# figures of the power check, as the sign-off command names them in report.json
FIGURES = [
    ("power_mw", "total (mW)"),
    ("internal_power_mw", "internal (mW)"),
    ("switching_power_mw", "switching (mW)"),
    ("leakage_power_mw", "leakage (mW)"),
    ("clock_power_mw", "clock network (mW)"),
    ("sequential_power_mw", "registers (mW)"),
    ("combinational_power_mw", "logic (mW)"),
    ("macro_power_mw", "SRAMs (mW)"),
    ("pad_power_mw", "pads (mW)"),
    ("workload_ns", "window (us)"),
    ("workload_energy_nj", "energy in the window (uJ)"),
]


def fail(text):
    sys.exit(f"power table: {text}")


columns = []
for pair in args.runs:
    grade, _, run = pair.partition("=")
    if not grade or not run:
        fail(f"cannot read {pair}, which should be GRADE=RUN")
    try:
        with open(f"{run}/report.json") as source:
            summary = json.load(source)
    except (OSError, ValueError) as error:
        fail(str(error))
    power = summary.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        fail(f"the power check of {run} is {power.get('status') or 'missing'}")
    figures = summary.get("figures", {})
    missing = [name for name, _ in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{run}/report.json has no figure {', '.join(missing)}")
    total = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"), "")
    window = next((note for note in power.get("notes", []) if note.startswith("activity is counted from")), "")
    if not window:
        fail(f"the power check of {run} names no window of the workload run")
    columns.append((grade, run, figures, total, window))

lines = ["Power at each grade's peak, the workload's traffic window, from the figures of its sign-off run.", ""]
for grade, run, figures, total, window in columns:
    lines.append(f"{grade}: {run}, {total or 'no total given'}; {window}")
lines.append("")
lines.append(f"{'':26}" + "".join(f"{grade:>12}" for grade, *_ in columns))
for name, label in FIGURES:
    # the run's length and energy in us and uJ
    scale = 1e-3 if name in ("workload_ns", "workload_energy_nj") else 1.0
    lines.append(f"{label:26}" + "".join(f"{figures[name] * scale:12.3f}" for _, _, figures, *_ in columns))
lines.append("")

with open(args.out, "w") as report:
    report.write("\n".join(lines))
print("\n".join(lines))
