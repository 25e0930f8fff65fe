import argparse
import hashlib
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("signoff", help="folder of a sign-off run")
parser.add_argument("files", nargs="+", help="layout files that the run must have read as they are now")
parser.add_argument("--checks", nargs="+", required=True, help="checks whose results the views take")
args = parser.parse_args()

try:
    with open(f"{args.signoff}/report.json") as source:
        summary = json.load(source)
except (OSError, ValueError) as error:
    sys.exit(f"sign-off run: {error}")

faults = []
inputs = summary.get("inputs", {})
for path in args.files:
    try:
        with open(path, "rb") as source:
            digest = hashlib.sha256(source.read()).hexdigest()
    except OSError as error:
        sys.exit(f"sign-off run: {error}")
    if inputs.get(path) != digest:
        faults.append(f"{path} is not the file that the run read")
for name in args.checks:
    status = summary.get("checks", {}).get(name, {}).get("status")
    if status != "pass":
        faults.append(f"the check {name} is {status or 'missing'}")

print(f"sign-off run: {args.signoff}, verdict {summary.get('verdict', 'none')}, {len(faults)} faults")
for fault in faults:
    print(f"sign-off run: {fault}")
sys.exit(1 if faults else 0)
