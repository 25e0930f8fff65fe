#!/usr/bin/env python3
# deliberate test fault: one scan flop takes its scan input from the flop two places up its chain,
# so the flop between them drops out and the chain is one shorter than the flow reports
import sys

from netlist import Netlist, fail

if len(sys.argv) != 2:
    fail("usage: scan_skipped_flop.py NETLIST")
netlist = Netlist(sys.argv[1])

flops = [instance for instance in netlist.instances if instance.cell.startswith("sg13g2_sdf")]
driven_by = {flop.net("Q"): flop for flop in flops if "Q" in flop.pins}
for flop in flops:
    skipped = driven_by.get(flop.net("SCD"))
    if skipped is not None and skipped is not flop and not skipped.net("SCD").startswith(("1'b", "0'b")):
        break
else:
    fail("no scan flop takes its scan input straight from another")

netlist.connect(flop, "SCD", skipped.pins["SCD"])
netlist.write()
print("scan_skipped_flop: %s/SCD now reads %s, ahead of %s" % (flop.name, skipped.net("SCD"), skipped.name))
