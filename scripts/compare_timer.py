"""Compare the flow's slack with a sign-off run's on the run's worst paths between registers: setup at
slow and hold at fast. The worst path of each kind must agree within the limit; the others are
printed beside it. Every line of the flow's report must be read."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="kind, start, end, sign-off slack and flow slack, one path a line")
parser.add_argument("--limit", type=float, required=True)
args = parser.parse_args()

rows = []
try:
    with open(args.report) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 5 or words[0] not in ("max", "min"):
                sys.exit(f"timer agreement: unread line {number} of {args.report}: {line.rstrip()}")
            rows.append((words[0], words[1], words[2], float(words[3]), float(words[4])))
except (OSError, ValueError) as error:
    sys.exit(f"timer agreement: {error}")

failed = False
for kind in ("max", "min"):
    chosen = sorted((row for row in rows if row[0] == kind), key=lambda row: row[3])
    if not chosen:
        sys.exit(f"timer agreement: no {kind} path in {args.report}")
    name = "setup at slow" if kind == "max" else "hold at fast"
    for _, start, end, signoff, flow in chosen[1:]:
        print(f"timer agreement: {name}, {start} to {end}: flow {flow:+.4f} ns, sign-off {signoff:+.4f} ns, "
              f"apart {(flow - signoff) * 1000:+.1f} ps")
    _, start, end, signoff, flow = chosen[0]
    gap = flow - signoff
    verdict = "ok" if abs(gap) <= args.limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"timer agreement: worst {name}, {start} to {end}: flow {flow:+.4f} ns, sign-off {signoff:+.4f} ns, "
          f"apart {gap * 1000:+.1f} ps (limit {args.limit * 1000:.0f} ps) {verdict}")
sys.exit(1 if failed else 0)
