# release 1.6 at 115 MHz: interface revision 1.4 made from the spare cells of release 1.5's layout,
# on Via1 to Via4 and Metal2 to Metal5 alone
include = ["signoff/ppmd.limits.toml", "signoff/ppmd_project.toml"]
design = "build/eco/src/design.json"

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
[[goal]]
figure = "nets_rerouted"
max = 68

# planted faults for the project's own checks on the ECO's netlist and layout, as in the base's
# configuration. Each build damages the copy's ECO build in place, and each command runs its check alone
# with the final files held old, so that make rebuilds nothing in the copy.
[[fault]]
name = "scan_skipped_flop"
build = "python3 tests/faults/scan_skipped_flop.py build/eco/flow/final.v"
command = "make eco-copy && make gate-scan GATE_NETLIST=build/eco/flow/final.v GATE_SCAN_REPORT=build/eco/flow/reports/scan_chains.txt GATE_TB=build/eco/src/tb ECO_SPARES=build/eco/flow/reports/eco_spares.txt GATE_THREADS=1"
says = "FAIL shorter than reported"
needs = ["build/eco/flow/final.v", "build/eco/flow/reports/scan_chains.txt", "build/eco/flow/reports/eco_spares.txt"]

[[fault]]
name = "reset_tied_off"
build = "python3 tests/faults/reset_tied_off.py build/eco/flow/final.v"
command = "make eco-copy && make gate-reset GATE_NETLIST=build/eco/flow/final.v GATE_TB=build/eco/src/tb GATE_THREADS=1"
says = "pwr_pd_req is unknown"
needs = ["build/eco/flow/final.v"]

[[fault]]
name = "clamp_left_out"
build = "python3 tests/faults/clamp_left_out.py build/eco/flow/final.v build/eco/flow/final.def"
command = "make eco-copy && make gate-isolation GATE_NETLIST=build/eco/flow/final.v GATE_DEF=build/eco/flow/final.def GATE_TB=build/eco/src/tb ECO_SPARES=build/eco/flow/reports/eco_spares.txt GATE_THREADS=1"
says = "which is no clamp"
needs = ["build/eco/flow/final.v", "build/eco/flow/final.def", "build/eco/flow/reports/eco_spares.txt"]

[[fault]]
name = "tm2_close_strap"
build = "python3 tests/faults/tm2_close_strap.py build/eco/flow/final.gds build/eco/flow/final.gds"
command = "make -o build/eco/flow/final.gds tm2-spacing BUILD_DIR=build/eco/flow"
says = "tm2: 1 wide line pairs closer than"
needs = ["build/eco/flow/final.gds"]

[[fault]]
name = "clock_extra_buffer"
build = "make fault-clock-buffer BUILD_DIR=build/eco/flow CLOCK_STAGE=13_init_irq THREADS=1"
command = "make -o build/eco/flow/final.def clocks BUILD_DIR=build/eco/flow CLOCK_STAGE=13_init_irq ECO_SPARES=build/eco/flow/reports/eco_spares.txt THREADS=1"
says = "trees off the datapath tree by over"
needs = ["build/eco/flow/13_init_irq.odb", "build/eco/flow/13_init_irq.spef", "build/eco/flow/reports/eco_spares.txt"]

[[fault]]
name = "clock_gate_late"
build = "make fault-clock-gate BUILD_DIR=build/eco/flow CLOCK_STAGE=13_init_irq THREADS=1"
command = "make -o build/eco/flow/final.def clocks BUILD_DIR=build/eco/flow CLOCK_STAGE=13_init_irq ECO_SPARES=build/eco/flow/reports/eco_spares.txt THREADS=1"
says = "gated branches off the datapath tree by over"
needs = ["build/eco/flow/13_init_irq.odb", "build/eco/flow/13_init_irq.spef", "build/eco/flow/reports/eco_spares.txt"]

# a spare flip-flop that the change does not list, joined to a clock leaf
[[fault]]
name = "spare_unlisted_leaf"
build = "make fault-spare-leaf BUILD_DIR=build/eco/flow CLOCK_STAGE=13_init_irq ECO_SPARES=build/eco/flow/reports/eco_spares.txt THREADS=1"
command = "make -o build/eco/flow/final.def clocks BUILD_DIR=build/eco/flow CLOCK_STAGE=13_init_irq ECO_SPARES=build/eco/flow/reports/eco_spares.txt THREADS=1"
says = "unlisted spare flip-flops on a tree"
needs = ["build/eco/flow/13_init_irq.odb", "build/eco/flow/13_init_irq.spef", "build/eco/flow/reports/eco_spares.txt"]

[[fault]]
name = "antenna_diodes_left_out"
build = "python3 tests/faults/antenna_no_diodes.py build/eco/flow/final.gds build/eco/flow/final.gds"
command = "make antenna-strict BUILD_DIR=build/eco/flow THREADS=4"
says = "worst ratio"
needs = ["build/eco/flow/final.gds"]

[[fault]]
name = "llr_write_late"
patch = "tests/faults/llr_write_late.patch"
command = "make eco-copy && make latency BENCH_TB=build/eco/src/tb 'BENCH_RTL=$(sort $(wildcard build/eco/src/rtl/*.sv))' BENCH_THREADS=1"
says = "over 8 cycles"

# spare clusters after the change: one removed, one moved into the other domain, and the only free
# clock leaves beside one spare flip-flop filled to 8 loads
[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/faults/spare_cluster_removed.py build/eco/flow/final.def build/eco/flow/reports/eco_spares.txt"
command = "make -o build/eco/flow/final.def spares BUILD_DIR=build/eco/flow ECO_SPARES=build/eco/flow/reports/eco_spares.txt THREADS=1"
says = "away, over 150 um"
needs = ["build/eco/flow/final.def", "build/eco/flow/reports/eco_spares.txt"]

[[fault]]
name = "spare_cluster_moved"
build = "python3 tests/faults/spare_cluster_moved.py build/eco/flow/final.def"
command = "make -o build/eco/flow/final.def spares BUILD_DIR=build/eco/flow ECO_SPARES=build/eco/flow/reports/eco_spares.txt THREADS=1"
says = "outside the region of its group PD"
needs = ["build/eco/flow/final.def", "build/eco/flow/reports/eco_spares.txt"]

[[fault]]
name = "spare_leaf_filled"
build = "python3 tests/faults/spare_leaf_filled.py build/eco/flow/final.def build/eco/flow/reports/eco_spares.txt"
command = "make -o build/eco/flow/final.def spares BUILD_DIR=build/eco/flow ECO_SPARES=build/eco/flow/reports/eco_spares.txt THREADS=1"
says = "has 8 sinks"
needs = ["build/eco/flow/final.def", "build/eco/flow/reports/eco_spares.txt"]

# a kept layer changed: one Metal1 shape added to the ECO's GDS
[[fault]]
name = "kept_mask_changed"
build = "python3 tests/faults/kept_mask_changed.py build/eco/flow/final.gds"
command = "make eco-masks"
says = "FAIL, a kept layer changed"
needs = ["build/eco/flow/final.gds", "build/flow/final.gds"]
