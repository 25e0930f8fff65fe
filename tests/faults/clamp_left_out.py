#!/usr/bin/env python3
# deliberate test fault: the clamp of cnt_ready is left out, so the output buffer reads the
# switched register straight from the datapath domain
import sys

from netlist import Netlist, fail

CLAMP = r"u_iso_cnt_ready\.g_bit\[0\]\.u_cell"

if len(sys.argv) != 3:
    fail("usage: clamp_left_out.py NETLIST DEF")
netlist = Netlist(sys.argv[1])

# members of the layout's group PD, the switched domain
members = set()
try:
    with open(sys.argv[2]) as handle:
        for line in handle:
            if line.startswith("GROUPS "):
                break
        text = ""
        for line in handle:
            if line.startswith("END GROUPS"):
                break
            text += line
except OSError as error:
    fail("cannot read %s: %s" % (sys.argv[2], error))
for statement in text.split(";"):
    words = statement.split()
    if words[:2] == ["-", "PD"]:
        for word in words[2:]:
            if word.startswith("+"):
                break
            members.add(word.replace("\\", ""))
if not members:
    fail("%s has no group PD" % sys.argv[2])


def switched(net):
    drivers = [instance for instance, pin in netlist.connections(net) if pin in ("Q", "X", "Y")]
    return any(driver.name.startswith("u_datapath.") or driver.name in members for driver in drivers)


clamp = netlist.find(CLAMP)
data = [pin for pin in ("A", "B") if switched(clamp.net(pin))]
if len(data) != 1:
    fail("%s has %d inputs from the switched domain, not one" % (clamp.name, len(data)))
output = clamp.net("X")
loads = netlist.connections(output, exclude=clamp)
if not loads:
    fail("nothing reads %s, the output of %s" % (output, clamp.name))

for instance, pin in loads:
    netlist.connect(instance, pin, clamp.pins[data[0]])
netlist.remove(clamp)
netlist.write()
print("clamp_left_out: %s removed, %s now read from %s" %
      (clamp.name, ", ".join("%s/%s" % (instance.name, pin) for instance, pin in loads), clamp.net(data[0])))
