#!/usr/bin/env python3
# deliberate test fault: the timing table of one mode and corner loses the enable checks of every clock
# gate inside the datapath, as a run would that timed those gates as plain cells, for the gating-slack
# check to catch by its count of timed gates
import sys

SCOPE = "u_datapath."

if len(sys.argv) != 3:
    sys.exit("usage: gate_enables_untimed.py INPUT_STA_TSV OUTPUT_STA_TSV")
input_tsv, output_tsv = sys.argv[1:]

kept, dropped, gates = [], 0, set()
with open(input_tsv) as source:
    for line in source:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and len(fields) > 5 and fields[5].startswith(SCOPE) and fields[5].endswith("/GATE"):
            dropped += 1
            gates.add(fields[5])
            continue
        kept.append(line)
if not dropped:
    sys.exit("gate_enables_untimed: no enable check of a gate under %s in %s" % (SCOPE, input_tsv))
with open(output_tsv, "w") as target:
    target.writelines(kept)
print("gate_enables_untimed: %d enable checks of %d gates under %s left out" % (dropped, len(gates), SCOPE))
