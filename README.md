# Ceres-PPMD

Ceres-PPMD is the array PPM demapper of a deep-space optical ground receiver.
It takes 2-bit photon counts from a 64-pixel detector for each of the 16 slots
of a PPM symbol, weights each pixel's count by log2(1 + s/b) and sums them into
8-bit slot LLRs for the SCPPM decoder. From the decoder's slot posteriors it
tracks every pixel's signal mean s and background mean b, recomputes the
weights at the end of each batch and swaps them in at a symbol boundary.

The block is one flat design, `ppmd`, in IHP SG13G2 at 115 MHz, with 12
single-port SRAMs. The datapath and the SRAMs are on a switchable supply
(VDD_PD). The AXI4-Lite register block, the power sequencing, the isolation
clamps and a 129-bit time-tag feed-through are on an always-on supply
(VDD_AO).

![Floorplan of the final layout](doc/layout.png)

The picture shows the final layout's floorplan (`make layout-picture`): the
VDD_PD fence and the VDD_AO fences, the twelve SRAMs, the pins on their
edges and the placed cells. A routed view is in `runs/layout_routed.png`.

## Targets and results

Figures come from the full sign-off run `make signoff SIGNOFF_FLAGS=--record`
from an empty build folder on a fresh clone at commit c07fdb3, unless the row
says otherwise. The run record is `runs/signoff_full.rst`, and the recorded
figures are in `runs/signoff.csv`. The run ended in **SIGNOFF OPEN**: 29
checks passed, 4 were not applicable, and one goal stands open as a fault of
the sign-off command (see Status). The block is therefore not signed off.

| Target | Limit | Result |
| --- | --- | --- |
| Sustained symbol rate, workload run | at least 7.187 Msymbols/s | 7.188 Msymbols/s (16.000 cycles a symbol) |
| Count port to slot LLR written | at most 8 cycles | 6 cycles, every beat of the workload and stall runs, at the LLR buffer's write pins (`make latency`, own check); open in sign-off, which cannot measure it |
| First LLR beat after slot 15, at the ports | at most 12 cycles (own goal) | 10 cycles |
| Last posterior of a batch to first slot with new weights | at most 160 cycles | 132 cycles |
| Setup slack, slow corner (1.08 V, 125 C), `func` and `pdoff`, 5% OCV, 250 ps | 0 ns | +0.296 ns |
| Hold slack, fast corner (1.32 V, -40 C), 50 ps | 0 ns | +0.029 ns |
| Setup slack, `shift` at 25 MHz | 0 ns | +11.44 ns |
| Port registers from their mean clock arrival | 500 ps (with macros) | 82 ps |
| Clock skew, insertion delay, clock-pin slew at typical | slew at most 150 ps | 151 ps, 2.01 ns, 53 ps |
| Static IR drop at the peak workload | 1.6% (2% at 1.25 times the workload) | 0.97% (11.6 mV, on VSS); VDD_PD 0.55%, VDD_AO 0.42% |
| Wide TopMetal2 lines side by side over 50 um | at least 5 um apart | 0 pairs closer; closest pair beside a wide line 30 um (own check) |
| DRC (KLayout deck, main and extra rules), router, antenna | 0 | 0, 0, 0 |
| Antenna ratio on the GDS, the kit's deck in its stricter form | at most 1.1 times the rule | 0 markers (own check) |
| LVS | clean | pass |
| Isolation: every VDD_PD net unknown | no unknown at outputs or always-on flops, feed-through exact | pass on the final netlist (own check) |
| Scan shift through all 16 chains | every chain flushes | pass on the final netlist (own check) |
| Control outputs after reset, four states | none unknown | pass on the final netlist (own check) |
| Planted faults of the own checks | each caught | 6 of 6 caught in the run's `faults` check |
| Instances | about 30,000 planned | 27,492 after synthesis at `LANES` = 64 (23,222 at 32, `runs/synthesis_lanes.rst`); 36,674 placed with scan, trees and repair |
| Outline, frozen at RTL freeze | die at most 3,241,000 um2 | die 2198.4 x 1474.2 um (3,240,881 um2), core 2188.8 x 1459.1 um, 57.7% at the end |
| Line and branch coverage | at least 90% | 100%, 98.4% |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 |
| Power at the workload, typical corner | | 57.7 mW, 12.1 mW of it in the clock trees |

## Status

Closed:

- The whole block at full size (all units, `LANES` = 64, all 12 SRAMs) from
  RTL to GDS by `make signoff` from an empty build folder on a fresh clone.
  Every check of the sign-off command passes in all three modes at the slow
  and fast corners but for the one goal below, and the project's own checks
  pass on the final layout.
- The outline and both latency limits are in the locked limits. The outline
  is frozen at the RTL freeze's (commit 443aae3, `runs/rtl_freeze.rst`).
- The count-to-LLR-written latency is measured beat by beat where the
  specification places it (`runs/llr_write_latency.rst`).
- The kit's antenna deck in its stricter form runs on the final GDS in
  `make signoff` and finds nothing (`runs/antenna_strict.rst`).
- Each own check has a planted fault that every full sign-off run shows
  caught (`tests/faults/README.rst`).
- Hand-off views and integration notes (`doc/integration.rst`,
  `runs/handoff_views.rst`).
- Specification, interface manual, reference model, self-checking testbench
  (twelve runs), review table with a covering run for each of R1 to R23.
- CI (`make ci`): lock, design, testbench, coverage and mutants; the latency
  harness; the flow through placement with its checks; the equivalence proof
  of the placed netlist; the early sign-off run.

Open:

- `goals:bench_llr_write_latency_cycles` (`signoff/pending`, reason
  `tool:`). The figure is taken at the LLR buffer's write pins, which no
  port shows, and the sign-off testbench may not reach inside the design, so
  no sign-off run can measure it. The own harness stands in: 6 cycles against
  the limit of 8. Because of this row the sign-off run ends in SIGNOFF OPEN
  and a release run fails, and the block is not signed off.

Known weaknesses:

- The testbench runs take 30 to 40 s together in sign-off (32.3 s in the
  recorded run), against the 40 s budget, mostly the `swap` run's count of
  BATCHES across 4,096. The counters' saturation at 65535 is not reached by
  any run.
- Two mutants survive: a lane sum register's lost reset and an entry-valid
  condition of the count store. `tests/mutants.rst` gives why no port can
  show them.
- With an all-ones start in Verilator, the single-access assertion of the
  MEAN1 wrapper fires on the first edge, before the datapath reset has acted
  through its synchronizers. Random starts pass, and the gate-level runs of
  sign-off from all ones pass.
- The always-on `clk_cfg` tree is 0.107 ns off the datapath tree at the slow
  corner, against the own check's bound of 0.15 ns.
- The Liberty views cover `func` and `pdoff` but not `shift`, whose reset
  arcs in test mode they lack. The UPF names the RTL hierarchy, which the
  flat netlist keeps only inside instance names.
- Not run: the kit's density rules (no metal fill is inserted) and dynamic
  IR drop. The activity for power comes from a run without cell delays, so
  glitch power is left out. LVS and DRC take the SRAMs as black boxes.
- `LANES` = 32 is synthesized and counted but not tested by the top-level
  testbench, which may not override parameters.

## Release 1.0

Release 1.0 is commit 9c49b06. `make signoff SIGNOFF_FLAGS=--release` ran
on a fresh clone of it from an empty build folder, and `make handoff` after
it (`runs/release_1.0.rst`).

- Verdict: **SIGNOFF FAIL**, 30 checks passed, 3 not applicable, `goals`
  failed on its one open row. The block is not signed off.
- Closed: every check of the sign-off command but that goal, with the same
  figures as the recorded run (within 2%, its `record` check), and every
  own check, the six planted faults caught.
- Open: the count-to-LLR-written latency, a fault of the sign-off command,
  which cannot measure a figure inside the design. Best figure 6 cycles
  against the limit of 8, from the latency harness in the same run.
- Views: `make handoff` builds them in `build/handoff` from that run's final
  layout and its sign-off reports (GDS, LEF, Liberty at three corners,
  netlists with and without supply pins, SPEF at the maximum and minimum
  capacitance, standalone SDC of each mode and corner, UPF, IR drop and
  clock phase). Their use is described in `doc/integration.rst`.

## Documents

| Document | Content |
| --- | --- |
| `doc/spec.rst` | PPMD specification: function, number formats, pipelines, structure, clocks, power intent |
| `doc/interface.rst` | PPMD interface: ports, registers, software sequences, resets, test |
| `doc/floorplan.rst` | PPMD floorplan and power grid, clock trees and routing as built |
| `doc/constraints.rst` | PPMD constraints: modes, budgets and every exception with its reason |
| `doc/integration.rst` | PPMD integration: outline, ports by edge, supplies and taps, clocks, power sequences, resets, test, hand-off views |
| `doc/design_review.rst` | PPMD design review: findings R1 to R23, fixes and the runs that show them |
| `runs/` | run table (`runs.csv`), recorded sign-off figures (`signoff.csv`) and a record of each deciding run |
| `tests/mutants.rst` | mutants that no port can show |
| `tests/faults/README.rst` | the faults that every sign-off run plants for the own checks |

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, reference model and its test, gate-level testbenches |
| `constraints/` | SDC for the modes `func`, `pdoff`, `shift` and for the flow |
| `power/` | UPF |
| `flow/` | layout scripts, one a stage, and their settings |
| `scripts/` | the project's own checks, the checks of the hand-off views and the run record's excerpts |
| `tests/` | run list, make includes of the tests, planted faults (`faults/`) and test inputs (`cases/`) |
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions and which runs each step (`tools/README.rst`) |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
system packages it needs. It runs the reference model's test, the sign-off
command's function checks (lock, design, testbench, coverage, mutants), the
latency harness, the flow from synthesis through detailed placement with its
own checks (constraints, macros, supplies, floorplan and scan), the
equivalence proof of the placed netlist against the RTL, and the early
sign-off run on the placed layout. `.ci/run` passed on a clean clone of
commit c1da972 with an empty environment in about 8 minutes.

| Command | What it does |
| --- | --- |
| `make bench` | every testbench run in Verilator, as sign-off runs it (`make bench-sim` in the event simulator) |
| `make place` | synthesis to detailed placement, with the placed timing report and picture |
| `make final` | the whole flow to the routed database and GDS, ECO stage included |
| `make signoff` | rebuilds `build/flow` from nothing to GDS, runs the full sign-off command, then the own layout checks (clock trees, TopMetal2 spacing, stricter antenna deck), the gate-level scan, reset and isolation simulations and the latency harness; the console output and the record's excerpts go to `build/signoff` |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty at each corner, netlists, SPEF, standalone SDC, UPF, IR and clock-phase reports in `build/handoff`, each checked, and the Liberty's port timing against flat timing |
| `make latency` | the count-to-LLR-written latency in the harness around the testbench |
| `make gate-checks` | the gate-level simulations on a stage's netlist |
| `make layout-checks` | the own checks of the final layout |

`build/` is best made a link to a local cache folder before the first run.

## Tools the project needs

- `signoff`, the sign-off command, which judges what the project builds.
  Only its verdict SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, with OpenROAD, KLayout, Verilator and Yosys.
- ImageMagick (`convert`), only for the routed picture.
- The IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) and the flow's platform files
  (`$FLOW_HOME/platforms/ihp-sg13g2`).
