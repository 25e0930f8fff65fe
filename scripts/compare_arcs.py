import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("model", help="Liberty of the view")
parser.add_argument("other", help="Liberty of the same block written in another mode")
args = parser.parse_args()


def arcs(path):
    found = set()
    pin = related = None
    try:
        with open(path) as source:
            for line in source:
                if match := re.match(r'^    pin\("([^"]+)"\)', line):
                    pin = match.group(1)
                elif re.match(r"^\s*timing\(\)", line):
                    related = None
                elif match := re.match(r'^\s*related_pin : "([^"]+)";', line):
                    related = match.group(1)
                elif (match := re.match(r"^\s*timing_type : (\S+);", line)) and pin:
                    found.add((pin, related or "-", match.group(1)))
    except OSError as error:
        sys.exit(f"arcs: {error}")
    if not found:
        sys.exit(f"arcs: no timing arcs in {path}")
    return found


def group(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


model, other = arcs(args.model), arcs(args.other)
for title, arcs_left in ((f"only in {args.other}", other - model), (f"only in {args.model}", model - other)):
    print(f"{title}: {len(arcs_left)} arcs")
    for (pin, related, kind), count in sorted(Counter((group(p), r, k) for p, r, k in arcs_left).items()):
        print(f"  {pin:18} {related:10} {kind:18} {count:4}")
print(f"arcs: {len(model)} in {args.model}, {len(other)} in {args.other}, {len(model & other)} in both")
