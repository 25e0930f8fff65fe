import argparse
import sys
import tomllib

parser = argparse.ArgumentParser(description="IR analysis's supply sources against the taps of the layout")
parser.add_argument("config", help="sign-off configuration that holds [power] sources")
parser.add_argument("taps", help="the power grid stage's supply_sources.toml")
parser.add_argument("--tolerance", type=float, default=0.005, help="um")
args = parser.parse_args()

try:
    with open(args.config, "rb") as source:
        configured = tomllib.load(source).get("power", {}).get("sources")
    with open(args.taps, "rb") as source:
        made = tomllib.load(source).get("sources")
except (OSError, tomllib.TOMLDecodeError) as error:
    print(f"supply sources: cannot read: {error}")
    sys.exit(1)
if not configured or not made:
    print(f"supply sources: no sources in {args.config if not configured else args.taps}")
    sys.exit(1)

faults = []
for net in sorted(set(configured) | set(made)):
    want = sorted(made.get(net, []))
    have = sorted(configured.get(net, []))
    if len(want) != len(have):
        faults.append(f"{net}: {len(have)} sources configured, the layout has {len(want)} taps")
        continue
    for (layer_a, x_a, y_a), (layer_b, x_b, y_b) in zip(have, want):
        if layer_a != layer_b or abs(x_a - x_b) > args.tolerance or abs(y_a - y_b) > args.tolerance:
            faults.append(f"{net}: source {layer_a} {x_a} {y_a} where the layout's tap is {layer_b} {x_b} {y_b}")
for fault in faults:
    print("supply sources: " + fault)
count = sum(len(points) for points in made.values())
print(f"supply sources: {count} taps, {len(faults)} differences")
sys.exit(1 if faults else 0)
