"""List the worst paths of a sign-off run's setup report (slow corner) and hold report (fast corner)
that start and end at registers or memories: kind, start cell, end pin and slack, for the flow's
timer to time again. Port paths are left out, since sign-off counts port budgets from a reference
register and the flow from the mean clock arrival."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: signoff_paths.py SETUP_RPT HOLD_RPT")

ON_PORT = re.compile(r"\((input|output) port")
count = 0
for kind, report in (("max", sys.argv[1]), ("min", sys.argv[2])):
    try:
        with open(report) as text:
            lines = text.read().split("\n")
    except OSError as error:
        sys.exit(f"signoff paths: {error}")
    start = end = pin = None
    ported = False
    for number, line in enumerate(lines):
        if line.rstrip().endswith("data arrival time") and number > 0 and pin is None:
            previous = lines[number - 1].split()
            if len(previous) < 2 or previous[-3] not in ("^", "v"):
                sys.exit(f"signoff paths: {report}:{number}: no pin ahead of the arrival time")
            pin = previous[-2]
        if line.startswith("Startpoint: "):
            start = line.split()[1]
            ported = bool(ON_PORT.search(line + lines[number + 1]))
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
            ported |= bool(ON_PORT.search(line + lines[number + 1]))
        elif "slack (" in line:
            if start is None or end is None or pin is None:
                sys.exit(f"signoff paths: {report}:{number + 1}: a slack without its path")
            if pin != end and not pin.startswith(end + "/"):
                sys.exit(f"signoff paths: {report}:{number + 1}: the path ends on {pin}, not on {end}")
            if not ported:
                print(kind, start, pin, line.split()[0])
                count += 1
            start = end = pin = None
if count == 0:
    sys.exit("signoff paths: no path between registers in the reports")
