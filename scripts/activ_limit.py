import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("figures")
parser.add_argument("--least", type=float, required=True)
args = parser.parse_args()

with open(args.figures) as source:
    figures = json.load(source)
if "Activ" not in figures or not figures["Activ"]["windows"]:
    print("activ estimate: no Activ figures in %s" % args.figures)
    sys.exit(1)

die = 100 * figures["Activ"]["global"]
worst = min(figures["Activ"]["windows"], key=lambda window: window[2])
print("activ estimate: die %.2f%% worst window %.2f%% (limit %.1f%%)" % (die, 100 * worst[2], args.least))
if min(die, 100 * worst[2]) < args.least:
    print("activ estimate: under the limit, the worst window at %.0f, %.0f um" % (worst[0], worst[1]))
    sys.exit(1)
