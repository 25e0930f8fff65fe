#!/usr/bin/env python3
# deliberate test fault: the power request register keeps its reset pin high, so pwr_pd_req is
# unknown from reset until software first writes POWER
import sys

from netlist import Netlist, fail

if len(sys.argv) != 2:
    fail("usage: reset_tied_off.py NETLIST")
netlist = Netlist(sys.argv[1])

register = netlist.find(r"u_regs\.pd_req\$\w+")
if "RESET_B" not in register.pins:
    fail("%s (%s) has no reset pin" % (register.name, register.cell))
netlist.connect(register, "RESET_B", "1'b1")
netlist.write()
print("reset_tied_off: %s/RESET_B tied to 1'b1" % register.name)
