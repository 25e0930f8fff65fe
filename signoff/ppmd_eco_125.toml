# release 1.6 at 125 MHz: interface revision 1.4 made from the spare cells of release 1.5's layout,
# on Via1 to Via4 and Metal2 to Metal5 alone
include = ["signoff/ppmd_125.limits.toml", "signoff/ppmd_project.toml"]
design = "build/eco/src/design_125.json"

[files]
synth = "build/eco/synth/ppmd.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "outline", "pins", "pin_order"]
layers = ["Metal1", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on release 1.5's base layers, Metal1 and top metals"

# power in the workload's traffic, from the rising edge of the first accepted count beat (cycle 3739)
# to the edge after the last LLR beat (cycle 45349), 41,611 cycles of 8.001 ns in the bench's own time
[power]
from_ns = 29911.739
to_ns = 362841.350

[[mode]]
name = "func"
sdc = ["constraints/ppmd_func_125.sdc"]

[[mode]]
name = "pdoff"
sdc = ["constraints/ppmd_pdoff_125.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppmd_shift.sdc"]

# nothing is added, removed, resized or moved; only the patch's nets are routed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch routes the nets that reports/eco_nets.txt of the stage lists, each with its reason: 58
# routed again, 6 of the revision bits drawn again on Metal2, and 4 tie nets left without a load.
# The planted faults run once, in the 115 MHz configuration.
[[goal]]
figure = "nets_rerouted"
max = 68
