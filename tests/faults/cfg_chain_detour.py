#!/usr/bin/env python3
# deliberate test fault: one net of clk_cfg's delay chain is extracted with 0.2 pF more, as a detour of
# about 1 mm would give it, so that clk_cfg arrives late against clk_core, for the phase-window check
# to catch on the lag side
import sys

NET = "clk_cfg_delay_5_net"
ADDED_PF = 0.2

if len(sys.argv) != 3:
    sys.exit("usage: cfg_chain_detour.py INPUT_SPEF OUTPUT_SPEF")
input_spef, output_spef = sys.argv[1:]

with open(input_spef) as source:
    lines = source.readlines()

# the file's capacitance unit and the net's name index
unit = None
index = NET
for line in lines:
    words = line.split()
    if words[:1] == ["*C_UNIT"] and len(words) == 3 and words[2].upper() in ("PF", "FF"):
        unit = float(words[1]) * (1.0 if words[2].upper() == "PF" else 1e-3)
    elif len(words) == 2 and words[1] == NET and words[0].startswith("*"):
        index = words[0]
        break
    elif words[:1] == ["*D_NET"]:
        break
if unit is None:
    sys.exit("cfg_chain_detour: no *C_UNIT before the nets in %s" % input_spef)

starts = [number for number, line in enumerate(lines) if line.split()[:2] == ["*D_NET", index]]
if len(starts) != 1:
    sys.exit("cfg_chain_detour: %s has %d parasitic networks for %s" % (input_spef, len(starts), NET))
start = starts[0]
end = next(number for number in range(start, len(lines)) if lines[number].startswith("*END"))

# the added load goes onto the net's grounded capacitances in proportion to them
grounded, section = [], None
for number in range(start + 1, end):
    words = lines[number].split()
    if words and words[0] in ("*CONN", "*CAP", "*RES"):
        section = words[0]
    elif section == "*CAP" and len(words) == 3:
        grounded.append(number)
total = sum(float(lines[number].split()[2]) for number in grounded)
if total <= 0:
    sys.exit("cfg_chain_detour: %s has no grounded capacitance to add to" % NET)
extra = ADDED_PF / unit
for number in grounded:
    words = lines[number].split()
    lines[number] = "%s %s %.6g\n" % (words[0], words[1], float(words[2]) * (1 + extra / total))
header = lines[start].split()
lines[start] = "*D_NET %s %.6g\n" % (index, float(header[2]) + extra)

with open(output_spef, "w") as target:
    target.writelines(lines)
print("cfg_chain_detour: %s (%s) takes %.3f pF more, %.4f pF in all" % (NET, index, ADDED_PF, (total + extra) * unit))
