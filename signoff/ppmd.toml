include = ["signoff/ppmd.limits.toml", "signoff/ppmd_project.toml"]
design = "design.json"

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
# to the edge after the last LLR beat (cycle 45349), 41,611 cycles of 8.696 ns in the bench's own time
[power]
from_ns = 32509.996
to_ns = 394359.252

[[mode]]
name = "func"
sdc = ["constraints/ppmd_func.sdc"]

[[mode]]
name = "pdoff"
sdc = ["constraints/ppmd_pdoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppmd_shift.sdc"]

# planted faults for the project's own checks on the final netlist and layout. Each build damages the
# copy's build in place, and each command runs its check alone with the final files held old, so that
# make rebuilds nothing in the copy.
[[fault]]
name = "scan_skipped_flop"
build = "python3 tests/faults/scan_skipped_flop.py build/flow/final.v"
command = "make gate-scan GATE_STAGE=final GATE_THREADS=1"
says = "FAIL shorter than reported"
needs = ["build/flow/final.v"]

[[fault]]
name = "reset_tied_off"
build = "python3 tests/faults/reset_tied_off.py build/flow/final.v"
command = "make gate-reset GATE_STAGE=final GATE_THREADS=1"
says = "pwr_pd_req is unknown"
needs = ["build/flow/final.v"]

[[fault]]
name = "clamp_left_out"
build = "python3 tests/faults/clamp_left_out.py build/flow/final.v build/flow/final.def"
command = "make gate-isolation GATE_STAGE=final GATE_THREADS=1"
says = "which is no clamp"
needs = ["build/flow/final.v", "build/flow/final.def"]

[[fault]]
name = "tm2_close_strap"
build = "python3 tests/faults/tm2_close_strap.py build/flow/final_filled.gds build/flow/final_filled.gds"
command = "make -o build/flow/final_filled.gds tm2-spacing"
says = "tm2: 1 wide line pairs closer than"
needs = ["build/flow/final_filled.gds"]

[[fault]]
name = "clock_extra_buffer"
build = "make fault-clock-buffer THREADS=1"
command = "make -o build/flow/final.def clocks THREADS=1"
says = "trees off the datapath tree by over"
needs = ["build/flow/12_eco.odb", "build/flow/12_eco.spef"]

[[fault]]
name = "clock_gate_late"
build = "make fault-clock-gate THREADS=1"
command = "make -o build/flow/final.def clocks THREADS=1"
says = "gated branches off the datapath tree by over"
needs = ["build/flow/12_eco.odb", "build/flow/12_eco.spef"]

[[fault]]
name = "antenna_diodes_left_out"
build = "python3 tests/faults/antenna_no_diodes.py build/flow/final_filled.gds build/flow/final_filled.gds"
command = "make antenna-strict THREADS=4"
says = "worst ratio"
needs = ["build/flow/final_filled.gds"]

[[fault]]
name = "llr_write_late"
patch = "tests/faults/llr_write_late.patch"
command = "make latency BENCH_THREADS=1"
says = "over 8 cycles"

# spare clusters: one removed, one moved into the other domain, and the only free clock leaves beside
# one spare flip-flop filled to 8 loads
[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/faults/spare_cluster_removed.py build/flow/final.def"
command = "make -o build/flow/final.def spares THREADS=1"
says = "away, over 150 um"
needs = ["build/flow/final.def"]

[[fault]]
name = "spare_cluster_moved"
build = "python3 tests/faults/spare_cluster_moved.py build/flow/final.def"
command = "make -o build/flow/final.def spares THREADS=1"
says = "outside the region of its group PD"
needs = ["build/flow/final.def"]

[[fault]]
name = "spare_leaf_filled"
build = "python3 tests/faults/spare_leaf_filled.py build/flow/final.def"
command = "make -o build/flow/final.def spares THREADS=1"
says = "has 8 sinks"
needs = ["build/flow/final.def"]

# the strip's clusters halved: the reach check passes, the reserve check must not
[[fault]]
name = "strip_spares_halved"
build = "python3 tests/faults/strip_spares_halved.py build/flow/final.def"
command = "make -o build/flow/final.def spare-reserve THREADS=1"
says = "from a free sg13g2_"
needs = ["build/flow/final.def"]

# a spare flip-flop joined to a clock leaf
[[fault]]
name = "spare_on_leaf"
build = "make fault-spare-leaf THREADS=1"
command = "make -o build/flow/final.def clocks THREADS=1"
says = "spare flip-flops on a tree"
needs = ["build/flow/12_eco.odb", "build/flow/12_eco.spef"]
