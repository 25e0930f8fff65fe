# the 125 MHz grade of the same layout: clk_core at 8.0 ns and clk_cfg at 16.0 ns in func and pdoff,
# shift at 25 MHz, the bench at the grade's period; port budgets, supplies and own goals as at 115 MHz.
# The planted faults run once, in the 115 MHz configuration.
include = ["signoff/ppmd_125.limits.toml", "signoff/ppmd_project.toml"]
design = "design_125.json"

[files]
synth = "build/flow/synth/ppmd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# the chip takes this layout in place of release 1.2's: the same outline, pins and pin order
[frozen]
start = "build/release/1.2/eco.def"
keep = ["outline", "pins", "pin_order"]
reason = "the 125 MHz grade replaces the release 1.2 layout in the chip, so its outline and pins stay"

[[mode]]
name = "func"
sdc = ["constraints/ppmd_func_125.sdc"]

[[mode]]
name = "pdoff"
sdc = ["constraints/ppmd_pdoff_125.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppmd_shift.sdc"]
