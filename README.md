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

![Routed layout](doc/layout.png)

## Targets and results

Figures come from the full sign-off run `make signoff SIGNOFF_FLAGS=--record`
at commit 75b3483 (RTL of 443aae3), which ended in **SIGNOFF PASS** (29
checks passed, 4 not applicable), unless the row says otherwise. The run
record is `runs/signoff_full.rst`, and the recorded figures are in
`runs/signoff.csv`.

| Target | Limit | Result |
| --- | --- | --- |
| Sustained symbol rate, workload run | at least 7.187 Msymbols/s | 7.188 Msymbols/s (16.000 cycles a symbol) |
| Count port to slot LLR written | at most 8 cycles | 6 cycles by the pipeline; first LLR beat 10 cycles after slot 15 at the ports (goal at most 12) |
| Last posterior of a batch to first slot with new weights | at most 160 cycles | 132 cycles, largest of 39 measured |
| Setup slack, slow corner (1.08 V, 125 C), `func` and `pdoff`, 5% OCV, 250 ps | 0 ns | +0.296 ns |
| Hold slack, fast corner (1.32 V, -40 C), 50 ps | 0 ns | +0.029 ns |
| Setup slack, `shift` at 25 MHz | 0 ns | +11.44 ns |
| Port registers from their mean clock arrival | 500 ps (with macros) | 82 ps |
| Clock skew, insertion delay, clock-pin slew at typical | slew at most 150 ps | 151 ps, 2.01 ns, 53 ps |
| Static IR drop at the peak workload | 1.6% (2% at 1.25 times the workload) | 0.97% (11.6 mV, on VSS); VDD_PD 0.55%, VDD_AO 0.42% |
| Wide TopMetal2 lines side by side over 50 um | at least 5 um apart | 0 pairs closer; closest 30 um (own check) |
| DRC (KLayout deck, main and extra rules), router, antenna | 0 | 0, 0, 0 |
| LVS | clean | pass |
| Isolation: every VDD_PD net unknown | no unknown at outputs or always-on flops, feed-through exact | pass on the final netlist (own check) |
| Scan shift through all 16 chains | every chain flushes | pass on the final netlist (own check) |
| Control outputs after reset, four states | none unknown | pass on the final netlist (own check) |
| Instances | about 30,000 planned | 27,492 after synthesis at `LANES` = 64 (23,222 at 32, `runs/synthesis_lanes.rst`); 36,674 placed with scan, trees and repair |
| Outline | 1.5:1 at 52% from the first synthesis | die 2198.4 x 1474.2 um, core 2188.8 x 1459.1 um, 57.7% at the end |
| Line and branch coverage | at least 90% | 100%, 98.4% |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 |
| Power at the workload, typical corner | | 57.7 mW, 12.1 mW of it in the clock trees |

The two latency goals were added to the sign-off configuration after that run
(commit d53225b) and passed in a run of `--only bench,goals` on the same
design.

## Status

Closed:

- The whole block at full size (all units, `LANES` = 64, all 12 SRAMs) from
  RTL to GDS by `make signoff` from an empty build folder, with SIGNOFF PASS
  in all three modes at the slow and fast corners, and the project's own
  checks passing on the final layout.
- Specification, interface manual, reference model, self-checking testbench
  (twelve runs), review table with a covering run for each of R1 to R18.
- CI (`make ci`): lock, design, testbench, coverage and mutants; the flow
  through placement with its checks; the equivalence proof of the placed
  netlist; the early sign-off run.
- RTL freeze at commit 443aae3 (`runs/rtl_freeze.rst`). Later RTL changes
  need a reason from a report, a review finding or a failing test.

Open and known weaknesses:

- The testbench runs take 29 to 36 s together in sign-off, close to the 40 s
  budget, mostly the `swap` run's count of BATCHES across 4,096. The
  counters' saturation at 65535 is not reached by any run.
- Two mutants survive: a lane sum register's lost reset and an entry-valid
  condition of the count store. `tests/mutants.rst` gives why no port can
  show them.
- With an all-ones start in Verilator, the single-access assertion of the
  MEAN1 wrapper fires on the first edge, before the datapath reset has acted
  through its synchronizers. Random starts pass, and the gate-level runs of
  sign-off from all ones pass.
- Not run: the kit's density rules (no metal fill is inserted), the stricter
  antenna deck that the kit's notes describe, and dynamic IR drop. The
  activity for power comes from a run without cell delays, so glitch power
  is left out. LVS and DRC take the SRAMs as black boxes.
- `LANES` = 32 is synthesized and counted but not tested by the top-level
  testbench, which may not override parameters.

## Documents

| Document | Content |
| --- | --- |
| `doc/spec.rst` | PPMD specification: function, number formats, pipelines, structure, clocks, power intent |
| `doc/interface.rst` | PPMD interface: ports, registers, software sequences, resets, test |
| `doc/floorplan.rst` | PPMD floorplan and power grid, clock trees and routing as built |
| `doc/constraints.rst` | PPMD constraints: modes, budgets and every exception with its reason |
| `doc/design_review.rst` | PPMD design review: findings R1 to R18, fixes and the runs that show them |
| `runs/` | run table (`runs.csv`), recorded sign-off figures (`signoff.csv`) and a record of each deciding run |
| `tests/mutants.rst` | mutants that no port can show |

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, reference model and its test, gate-level testbenches |
| `constraints/` | SDC for the modes `func`, `pdoff`, `shift` and for the flow |
| `power/` | UPF |
| `flow/` | layout scripts, one a stage, and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions and which runs each step (`tools/README.rst`) |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
system packages it needs. It runs the reference model's test, the sign-off
command's function checks (lock, design, testbench, coverage, mutants), the
flow from synthesis through detailed placement with its own checks
(constraints, macros, supplies, floorplan and scan), the equivalence proof of
the placed netlist against the RTL, and the early sign-off run on the placed
layout. From a clean clone with an empty HOME, `make ci` passed at commit
e5c11e2 in about 10 minutes at 4 threads.

| Command | What it does |
| --- | --- |
| `make bench` | every testbench run in Verilator, as sign-off runs it (`make bench-sim` in the event simulator) |
| `make place` | synthesis to detailed placement, with the placed timing report and picture |
| `make final` | the whole flow to the routed database and GDS, ECO stage included |
| `make signoff` | rebuilds `build/flow` from nothing to GDS, runs the full sign-off command, then the own layout checks and the gate-level scan, reset and isolation simulations |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC in `build/handoff` |
| `make gate-checks` | the gate-level simulations on a stage's netlist |

`build/` is best made a link to a local cache folder before the first run.

## Tools the project needs

- `signoff`, the sign-off command, which judges what the project builds.
  Only its verdict SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, with OpenROAD, KLayout, Verilator and Yosys.
- The IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) and the flow's platform files
  (`$FLOW_HOME/platforms/ihp-sg13g2`).
