# the 125 MHz grade of the same layout: clk_core at 8.0 ns and clk_cfg at 16.0 ns in func and pdoff,
# shift at 25 MHz, the bench at the grade's period; port budgets, supplies and own goals as at 115 MHz.
# The planted faults run once, in the 115 MHz configuration.
include = ["signoff/ppmd_125.limits.toml", "signoff/ppmd_project.toml"]
design = "design_125.json"

[files]
synth = "build/flow/synth/ppmd.v"
def = "build/flow/final.def"
gds = "build/flow/final_filled.gds"

[frozen]
start = "build/release/1.8/final.def"
keep = ["outline", "pins", "pin_order"]
reason = "the mended datapath is laid out anew in release 1.8's outline, with its pin shapes on the same edges in the same order, so the chip's wiring to the block is unchanged"

# the kit's density rules on the filled layout, and its extra rules, which a release run of a block of
# this size leaves out; they are judged in a run of their own on the same GDS
[decks]
density = true
extra_rules = true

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
