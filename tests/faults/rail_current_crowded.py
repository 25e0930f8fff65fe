#!/usr/bin/env python3
# deliberate test fault: the Metal1 rail segments within 50 um of a net's most loaded one carry twelve
# times the run's current, as that stretch of rail would if its vias up to the straps were left out,
# for the current-density check to catch
import sys

FACTOR = 12.0
REACH = 50.0
LAYER = "Metal1"

if len(sys.argv) != 3:
    sys.exit("usage: rail_current_crowded.py INPUT_CURRENT_CSV OUTPUT_CURRENT_CSV")
input_csv, output_csv = sys.argv[1:]

with open(input_csv) as source:
    header = source.readline()
    rows = [line.rstrip("\n").split(",") for line in source]
if not header.startswith("Node0 Layer,"):
    sys.exit("rail_current_crowded: %s does not start with the current header" % input_csv)

# the most loaded rail segment, and the segments of the same rail around it
rails = [index for index, row in enumerate(rows) if row[0] == LAYER and row[3] == LAYER and row[2] == row[5]]
if not rails:
    sys.exit("rail_current_crowded: no horizontal %s segment in %s" % (LAYER, input_csv))
worst = max(rails, key=lambda index: abs(float(rows[index][6])))
y = rows[worst][2]
centre = (float(rows[worst][1]) + float(rows[worst][4])) / 2
stretch = [index for index in rails if rows[index][2] == y
           and abs((float(rows[index][1]) + float(rows[index][4])) / 2 - centre) <= REACH]

for index in stretch:
    rows[index][6] = "%.3e" % (float(rows[index][6]) * FACTOR)
with open(output_csv, "w") as target:
    target.write(header)
    target.writelines(",".join(row) + "\n" for row in rows)
print("rail_current_crowded: %d %s segments at y %s within %.0f um of x %.2f carry %g times their current" %
      (len(stretch), LAYER, y, REACH, centre, FACTOR))
