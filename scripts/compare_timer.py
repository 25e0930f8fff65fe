"""Compare the flow's timer with a sign-off run of the same layout: worst setup slack at slow and
worst hold slack at fast of one mode, each within a limit."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("flow_report")
parser.add_argument("signoff_report")
parser.add_argument("--mode", default="func")
parser.add_argument("--limit", type=float, required=True)
args = parser.parse_args()

FIGURES = {
    ("setup", "slow"): "setup_slack_{mode}_slow_1p08V_125C_ns",
    ("hold", "fast"): "hold_slack_{mode}_fast_1p32V_m40C_ns",
}

flow = {}
try:
    with open(args.flow_report) as text:
        for line in text:
            words = line.split()
            if len(words) != 3 or (words[0], words[1]) not in FIGURES:
                sys.exit(f"timer agreement: unread line in {args.flow_report}: {line.rstrip()}")
            flow[(words[0], words[1])] = float(words[2])
    with open(args.signoff_report) as text:
        figures = json.load(text)["figures"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"timer agreement: {error}")

failed = False
for key, name in FIGURES.items():
    figure = name.format(mode=args.mode)
    if key not in flow:
        sys.exit(f"timer agreement: {args.flow_report} has no {key[0]} slack at {key[1]}")
    if figure not in figures:
        sys.exit(f"timer agreement: {args.signoff_report} has no figure {figure}")
    gap = flow[key] - figures[figure]
    verdict = "ok" if abs(gap) <= args.limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"timer agreement: {args.mode} {key[0]} at {key[1]}: flow {flow[key]:+.4f} ns, sign-off {figures[figure]:+.4f} ns, "
          f"apart {gap * 1000:+.1f} ps (limit {args.limit * 1000:.0f} ps) {verdict}")
sys.exit(1 if failed else 0)
