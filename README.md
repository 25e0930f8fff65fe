# Ceres-PPMD

Ceres-PPMD is the array PPM demapper of a deep-space optical ground receiver.
It takes 2-bit photon counts from a 64-pixel detector for each of the 16 slots
of a PPM symbol, weights each pixel's count by log2(1 + s/b) and sums them into
8-bit slot LLRs for the SCPPM decoder. From the decoder's slot posteriors it
tracks every pixel's signal mean s and background mean b, recomputes the
weights at the end of each batch and swaps them in at a symbol boundary.

The block is one flat design, `ppmd`, in IHP SG13G2, with 12 single-port
SRAMs. One layout is signed off at two speed grades, 115 MHz and 125 MHz.
The register banks that load in few cycles are clock gated, by 291 gates in
the RTL. The datapath and the SRAMs are on a switchable supply (VDD_PD). The
AXI4-Lite register block, the power sequencing, the isolation clamps and a
129-bit time-tag feed-through are on an always-on supply (VDD_AO). The layout
holds spare cells in both domains and metal-configurable revision cells, so
that a later revision can change the logic and `ID` by the metal layers alone,
and decoupling cells in its free sites.

![Floorplan of the final layout](doc/layout.png)

The picture shows the final layout's floorplan (`make layout-picture`): the
VDD_PD fence and the VDD_AO fences, the twelve SRAMs, the pins on their
edges and the placed cells. A routed view is in `runs/layout_routed.png`.

## Targets and results

Figures come from the release 1.5 run: `make signoff SIGNOFF_FLAGS=--release`
from an empty build folder on a fresh clone at commit deed4fc, followed by
`make handoff` (`runs/release_1.5.rst`), unless the row says otherwise;
release 1.4's figures are in parentheses. Both grades' sign-off runs of the
one layout ended in **SIGNOFF PASS**, and every own check passed. The grades
differ only in the period of `func` and `pdoff` (8.695 and 8.0 ns for
`clk_core`, twice that for `clk_cfg`); every port budget is the same at both.
Power is counted in the workload's traffic window, cycles 3,739 to 45,349
(`runs/power_recovery.rst`).

| Target | Limit | 115 MHz grade | 125 MHz grade |
| --- | --- | --- | --- |
| Power at the workload's peak, typical corner | at most 50.0 and 54.4 mW | 40.42 mW (40.63) | 43.92 mW (44.16) |
| Sustained symbol rate, workload run | at least 7.187 and 7.812 Msymbols/s | 7.188 Msymbols/s | 7.8125 Msymbols/s |
| Count port to slot LLR written | at most 8 cycles | 6 cycles (`make latency`, own check) | the same cycles |
| First LLR beat after slot 15, at the ports | at most 12 cycles (own goal) | 10 cycles | 10 cycles |
| Last posterior of a batch to first slot with new weights | at most 160 cycles | 132 cycles | 132 cycles |
| Setup slack, slow corner (1.08 V, 125 C), `func` and `pdoff`, 5% OCV, 250 ps | 0 ns | +0.626 ns (+0.789) | +0.071 ns (+0.094) |
| Hold slack, fast corner (1.32 V, -40 C), 50 ps, every mode | 0 ns | +0.059 ns (+0.056) | +0.059 ns (+0.056) |
| Setup slack, `shift` at 25 MHz | 0 ns | +14.00 ns | +14.00 ns |
| Clock gates' enable checks, worst setup (slow) and hold (fast), every mode | 0 ns | +1.489 ns, +0.308 ns (426 gates) | +0.794 ns, +0.308 ns |
| Phase of `clk_cfg` at its pin against `clk_core`, every corner | at least 0.15 ns lead and 0.40 ns lag (own goal) | 0.306 ns lead, 0.507 ns lag (0.077, 0.320) | the same |
| Clock trees and gated branches from the datapath tree's mean, slow and fast | at most 0.15 ns (own check) | trees within 0.049 ns, the 425 gated branches from -0.085 to +0.096 ns | the same trees |
| Port registers from their mean clock arrival | 500 ps (with macros) | 107 ps (143) | 107 ps |
| Clock-pin slew at typical; insertion delay | slew at most 150 ps | 69 ps (129); 2.46 ns | the same tree |
| Static IR drop at the peak workload | 1.6% (2% at 1.25 times the workload) | 1.19% (14.3 mV, VSS); VDD_PD 0.35%, VDD_AO 0.30% (1.10%) | 1.29% (15.5 mV, VSS); VDD_PD 0.38%, VDD_AO 0.32% (1.19%) |
| DC current density of the supply grid at 1.25 times the workload | at most the technology LEF's limit | worst 0.878 of the limit (VSS, Metal1) (0.466) | worst 0.954 (VSS, Metal1) (0.506) |
| Flow's timer against sign-off, worst paths between registers | within 30 ps (own check) | 8.4 ps setup, 2.3 ps hold | 8.4 ps setup, 2.3 ps hold |
| Spare cells: every flip-flop within 150 um of a cluster of its domain, leaves and chains to join | own check, 150 um | 823 spares in 111 clusters, worst 135.6 um (VDD_PD) and 133.4 um (VDD_AO) | |
| Decoupling cells | | 62,909 cells, 1.60 nF on VDD_PD and 0.54 nF on VDD_AO, 0.048 mW leakage | |
| Outline and pins | those of release 1.4 | frozen check passed (outline, pins, pin order) | frozen check passed |
| Wide TopMetal2 lines side by side over 50 um | at least 5 um apart | 0 pairs closer (own check) | |
| DRC (KLayout deck), router, antenna | 0 | 0, 0, 0 | |
| Antenna ratio on the GDS, the kit's deck in its stricter form | at most 1.1 times the rule | 0 markers (own check) | |
| LVS | clean | pass | pass |
| Isolation, scan shift through 16 chains, control outputs after reset | pass | pass on the final netlist (own checks) | |
| Planted faults of the own checks | each caught | 11 of 11 | (run once, at 115 MHz) |
| Testbench runs together in sign-off | at most 40 s | 24.9 s | 23.3 s |
| Instances | about 30,000 planned | 23,900 after synthesis (22,657 without buffers and ties); 36,593 placed with scan, trees, repair and spares | |
| Outline, frozen at RTL freeze | die at most 3,241,000 um2 | die 2198.4 x 1474.2 um (3,240,881 um2), core 2188.8 x 1459.1 um, 59.0% at the end | |
| Line and branch coverage | at least 90% | 100%, 98.9% | 100%, 98.9% |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |

The sign-off run's clock-skew figure reads 2.50 ns. It takes every clock
pin, and the datapath reset's launch register is clocked from the clock
port, ahead of the trees, on purpose (`doc/floorplan.rst`, Clock trees).
The registers on port paths lie within 107 ps of their mean, and each tree's
own skew is in the integration notes (`doc/integration.rst`, Clocks).

## Status

Closed:

- The whole block at full size (all units, `LANES` = 64, all 12 SRAMs) from
  RTL to GDS by `make signoff` from an empty build folder on a fresh clone,
  signed off at release 1.5 at both grades in all three modes at the slow
  and fast corners, with every own check passing on the final layout.
- Metal-only ECO readiness (release 1.5): 111 spare clusters (823 cells) on
  a grid turned by 45 degrees in both domains, every flip-flop within 150 um
  of a cluster of its domain, every spare tied and held, and beside every
  spare flip-flop a clock leaf with a free load and a chain net it can join
  (`make spares`, three planted faults). `ID` names interface revision 1.3
  (0x50504D13) through eight revision cells whose bits flip by a change of
  Metal2 alone. The integration notes give the ECO procedure, the layers it
  may touch and each revision bit's net.
- Decoupling cells (62,909) placed before each detailed routing with free
  sites kept for diodes and repair buffers; the ECO round removes and
  restores only the fill, and the decap counts of the routed and final DEF
  agree after a round that acted.
- The `clk_cfg` phase window at the pins widened from 0.077 ns lead and
  0.32 ns lag to 0.306 ns and 0.507 ns at every corner of both grades, with
  1.237 ns of setup left between the clocks at 125 MHz slow.
- The testbench's `overwrite` run discards a pass that completes a batch and
  catches the weight bank's `committed_next` stuck at 1 (mutants 30 of 30 at
  both grades); every test that reads `ID` takes it from the model package.
- Antenna diodes on switched nets stay by the pin that they guard, in either
  domain.
- Releases 1.4, 1.3 and 1.1/1.2 are rebuilt from history by
  `make release-1.4`, `make release-1.3` and `make release-1.2`, each
  checking only its own rows of `runs/release_layouts.sha256`; `make
  signoff` runs `release-1.4` first, and both grades' `frozen` checks start
  from its final DEF.
- Power recovery by clock gating (release 1.4), the 125 MHz grade, the
  flow's timer agreement with sign-off, the hand-off views of both grades
  (now with the spare list and the revision cells), and the integration
  notes.
- The count-to-LLR-written latency, the supply grid's current density at
  both grades, the gates' enable slacks, the stricter antenna deck, the
  TopMetal2 spacing, the clock trees and the spare cells are own checks in
  `make signoff`, each with a planted fault but the current density and the
  gating slack (`tests/faults/README.rst`, `runs/own_checks.rst`).
- Specification, interface manual (revision 1.3), reference model,
  self-checking testbench (twelve runs), review table with a covering run
  for each of R1 to R24, G1 to G5, P1 to P5 and E1 to E6.
- CI (`make ci`): lock, design, testbench, coverage and mutants at both
  grades; the latency harness; the flow through placement with its checks;
  the equivalence proof of the placed netlist; the early sign-off run.

Open: nothing of release 1.5.

Known weaknesses:

- The spares are 823 cells, 2.2% of the placed cells, with 307 tie cells
  beside them, against about 1.5% planned: the 150 um reach needs a cluster
  with a flip-flop every 135 um across VDD_PD, and 22 clusters stand by
  flip-flops that the grid's points, moved clear of the SRAMs, left out.
- The worst ratio of the supply grid's current density rose to 0.954 of the
  limit at 125 MHz (0.878 at 115 MHz), on the VSS rail at the strip's north
  edge by the east column, where more and larger buffers stand than at
  release 1.4.
- The 125 MHz grade's setup slack is +0.071 ns (+0.094 ns at release 1.4).
- Two mutants survive in the gated RTL (`tests/mutants.rst`), and neither
  changes a port by reasoning: an SRAM read register's gate held open, and
  the weight bank's write-valid stuck at 1.
- With an all-ones start in Verilator, the single-access assertion of the
  MEAN1 wrapper fires on the first edge: the datapath reset's synchronizers
  start at 1, so the wrapper still sees its reset released, with its read
  and write both driven by registers that also start at 1. The fix, an
  assertion held off until the wrapper has seen its reset, needs a register
  in the RTL beside the assertion and was not made. Random starts pass, and
  the gate-level runs of sign-off from all ones pass.
- The testbench's twelve runs take 21 to 25 s together in sign-off (limit
  40 s; 24.9 s in the release run with the other checks beside it):
  Verilator evaluates the kit's latch model of each clock gate.
- The flow's timer agrees with sign-off within a few ps on the worst paths,
  but reads some others up to 28 ps apart (the datapath reset's clear arcs).
- The standalone constraints count the port budgets from the mean clock
  arrival, and so lie half the reference register's spread from the sign-off
  run's port slacks. The hand-off record gives each port group's figures.
- The current-density and gating-slack checks have no planted fault in the
  sign-off run, since its copies hold neither IR currents nor a timing run;
  both were seen to fail by hand. The clock check's rule that no spare
  flip-flop stands on a tree could not fail in the release run (its failure
  was cleared further on); it was mended after the release and seen to fail
  on a copy of the layout with one spare on a datapath leaf. The spare check
  (`make spares`), which passed in the release run, holds the same rule.
- A diode of an always-on net that the router puts in VDD_PD is still moved
  into the strip, and its net routed again; no release layout has met one.
- Not run: the kit's density rules (no metal fill is inserted) and dynamic
  IR drop, for which the release record gives, as an estimate, each rail's
  charge per `clk_core` edge against the charge of its decoupling cells.
  The kit's extra DRC rules are left out at a release of this size. The
  activity for power comes from a run without cell delays, so glitch power
  is left out. LVS and DRC take the SRAMs as black boxes. No IEEE 1801
  reader has read the UPF.
- `LANES` = 32 is synthesized and counted but not tested by the top-level
  testbench, which may not override parameters.

## Releases

### Release 1.5

Release 1.5 is commit deed4fc: revision 1.3 of the interface, whose `ID`
names the revision through eight metal-configurable revision cells, laid out
anew at 8.0 ns in release 1.4's outline and pins with spare clusters in both
domains and decoupling cells, and signed off at 115 MHz and at 125 MHz.
`make signoff SIGNOFF_FLAGS=--release` ran on a fresh clone of it from an
empty build folder, and `make handoff` after it (`runs/release_1.5.rst`).

- Verdicts: **SIGNOFF PASS** for `signoff/ppmd.toml` (115 MHz, 32 passed,
  the 11 planted faults and the record among them) and for
  `signoff/ppmd_125.toml` (125 MHz, 31 passed), both with `--release`, on
  the one layout, `frozen` against release 1.4 in both.
- Power in the traffic window: 40.42 mW at 115 MHz and 43.92 mW at 125 MHz
  (clock 11.03, registers 13.62, logic 4.28, SRAMs 11.49 mW at 115 MHz). The
  decoupling cells add 0.048 mW of leakage, the spares 0.0002 mW.
- Closed: every check of both configurations, every own check, and every
  view's check. The pending list is empty.
- Open: nothing.
- Views: in `build/handoff`, as at release 1.4, with the spare list
  (`ppmd_spares.txt`) and the revision cells (`ppmd_revision.txt`).
- Release 1.4 is rebuilt by `make release-1.4` from commit 816190b; its
  final DEF matched the 16-digit prefix of the release 1.4 record before its
  full hash was written, and the target fails on a wrong hash of its own.

### Release 1.4

Release 1.4 is commit 816190b: revision 1.2 with its register banks clock
gated, laid out at 8.0 ns in release 1.3's outline and pins and signed off
at 115 MHz and at 125 MHz. `make signoff SIGNOFF_FLAGS=--release` ran on a
fresh clone of it from an empty build folder, and `make handoff` after it
(`runs/release_1.4.rst`).

- Verdicts: **SIGNOFF PASS** for `signoff/ppmd.toml` (115 MHz) and for
  `signoff/ppmd_125.toml` (125 MHz), both with `--release`, on the one
  layout, `frozen` against release 1.3 in both.
- Power in the traffic window: 40.63 mW at 115 MHz and 44.16 mW at 125 MHz
  (clock 11.22, registers 13.69, logic 4.23, SRAMs 11.49 mW at 115 MHz).
- Closed: every check of both configurations, every own check, and every
  view's check. The pending list is empty.
- Open: nothing.
- Views: in `build/handoff`, as at release 1.3, with the power table's
  groups and window.

### Release 1.3

Release 1.3 is commit c8d42af: a new layout of revision 1.2, built at
8.0 ns in release 1.2's outline and pins and signed off at 115 MHz and at
125 MHz. Revision 1.2 is in the source, so the ECO's patches and stage are
gone from the tree. `make signoff SIGNOFF_FLAGS=--release` ran on a fresh
clone of it from an empty build folder, and `make handoff` after it
(`runs/release_1.3.rst`).

- Verdicts: **SIGNOFF PASS** for `signoff/ppmd.toml` (115 MHz) and for
  `signoff/ppmd_125.toml` (125 MHz, `frozen` against release 1.2 among its
  checks), both with `--release`, on the one layout.
- Closed: every check of both configurations, every own check, and every
  view's check. The pending list is empty.
- Open: nothing.
- Views: in `build/handoff`, from that run's final layout and both sign-off
  runs: standalone SDC for each grade, mode and corner, Liberty of `func`
  and `shift` at three corners, power, IR drop and clock phases of each
  grade, and the rest as at release 1.1.
- Releases 1.1 and 1.2 are rebuilt by `make release-1.2` from commit c103d7a
  with that commit's own flow and ECO stage; the run checks both final DEFs
  against `runs/release_layouts.sha256`. The release 1.3 run did so first.

### Release 1.2

Release 1.2 is commit c103d7a: release 1.1 with the frame-error interrupt
(`IRQ_STATUS` and `IRQ_ENABLE` bit 4, revision 1.2 of the interface manual),
made as an ECO on release 1.1's routed database. At that commit the RTL and
testbench changes were patches in `eco/` applied to a copy under
`build/eco`, and the layout change the scripted stage
`flow/eco_frame_irq.tcl` (`runs/eco_frame_irq.rst`). `make signoff
SIGNOFF_FLAGS=--release` ran on a fresh clone of it from an empty build
folder, and `make handoff` after it (`runs/release_1.2.rst`).

- Verdicts: **SIGNOFF PASS** for both configurations, `signoff/ppmd.toml`
  (release 1.1 rebuilt, 31 passed, the same final DEF and figures) and
  `signoff/ppmd_eco.toml` (the ECO, 31 passed, `frozen` and its goals among
  them).
- The ECO adds 18 cells (7 on VDD_PD, 11 on VDD_AO with the new clamp),
  moves, removes or resizes none, and reroutes 55 nets. Setup slack at slow
  goes from +0.296 to +0.295 ns and hold at fast stays at +0.029 ns; scan
  chains 7, 11, 14 and 15 grow by one flop each.
- Closed: every check of both configurations, every own check on both
  layouts, and every view's check of both.
- Open: nothing at that release.
- Views: the release's in `build/handoff` and the ECO's in
  `build/handoff-eco`, from the same run's layouts and sign-off reports.

### Release 1.1

Release 1.1 is commit deb2f69, the block's first signed-off release.
`make signoff SIGNOFF_FLAGS=--release` ran on a fresh clone of it from an
empty build folder, and `make handoff` after it (`runs/release_1.1.rst`).

- Verdict: **SIGNOFF PASS**, 31 checks passed, 3 not applicable.
- Closed: every check of the sign-off command, every own check with its
  planted fault, and every view's check.
- Open: nothing at that release.
- Views: `make handoff` builds them in `build/handoff` from that run's final
  layout and its sign-off reports (GDS with supply labels of the nets' names,
  LEF, Liberty at three corners, netlists with and without supply pins, SPEF
  at the maximum and minimum capacitance, standalone SDC of each mode and
  corner, a UPF for the flat netlist, IR drop and clock phase). Their use is
  described in `doc/integration.rst`.

### Release 1.0

Release 1.0 is commit 9c49b06 (`runs/release_1.0.rst`). Its release run
ended in SIGNOFF FAIL on the count-to-LLR-written latency, then a goal of
sign-off that no sign-off run could measure, and it was not signed off.

## Documents

| Document | Content |
| --- | --- |
| `doc/spec.rst` | PPMD specification: function, number formats, pipelines, structure, clocks, power intent |
| `doc/interface.rst` | PPMD interface: ports, registers, software sequences, resets, test |
| `doc/floorplan.rst` | PPMD floorplan and power grid, clock trees and routing as built |
| `doc/constraints.rst` | PPMD constraints: modes, budgets and every exception with its reason |
| `doc/integration.rst` | PPMD integration: outline, ports by edge, supplies and taps, clocks, power sequences, resets, test, ECO by metal, hand-off views |
| `doc/design_review.rst` | PPMD design review: findings R1 to R24, G1 to G5, P1 to P5 and E1 to E6, fixes and the runs that show them |
| `runs/` | run table (`runs.csv`), recorded sign-off figures (`signoff.csv`) and a record of each deciding run, among them the power recovery (`power_recovery.rst`) and the spare, revision and decoupling cells (`eco_readiness.rst`) |
| `tests/mutants.rst` | mutants that no port can show |
| `tests/faults/README.rst` | the faults that every sign-off run plants for the own checks |

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, reference model and its test, gate-level testbenches |
| `constraints/` | SDC for the modes `func`, `pdoff` (one file a grade), `shift`, and for the flow |
| `power/` | UPF |
| `flow/` | layout scripts, one a stage, their settings, the pin list of release 1.2, and the make includes of the hand-off views and of the released layouts' rebuild |
| `scripts/` | the project's own checks, the checks of the hand-off views and the run record's excerpts |
| `tests/` | run list, make includes of the tests, planted faults (`faults/`) and test inputs (`cases/`) |
| `signoff/` | sign-off configurations of both grades, their shared project part, the locked limits and the pending list |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions and which runs each step (`tools/README.rst`) |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
system packages it needs. It runs the reference model's test and the
sign-off command's function checks (lock, design, testbench, coverage,
mutants) at both grades, the latency harness, the flow from synthesis
through detailed placement with its own checks (constraints, macros,
supplies, floorplan and scan), the equivalence proof of the placed netlist
against the RTL, and the early sign-off run on the placed layout. `.ci/run` passed on a clean clone of commit 54bd6c4 with an empty
environment in 10 minutes.

| Command | What it does |
| --- | --- |
| `make bench` | every testbench run in Verilator, as sign-off runs it (`make bench-sim` in the event simulator) |
| `make place` | synthesis to detailed placement, with the placed timing report and picture |
| `make final` | the whole flow to the routed database and GDS, the ECO round on the routed design included |
| `make signoff` | rebuilds release 1.4's layout from history (`make release-1.4`), then `build/flow` from nothing to GDS, runs the full sign-off of both grades on it side by side (`signoff/ppmd.toml`, `signoff/ppmd_125.toml`), then the own checks (clock trees through the clock gates, TopMetal2 spacing, stricter antenna deck, spare cells, current density and the gates' enable slacks at both grades, the flow's timer against each grade's run), the gate-level scan, reset and isolation simulations and the latency harness; the console output and the record's excerpts go to `build/signoff`. `GRADE_FLAGS` gives the 125 MHz run flags of its own |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty of `func` and `shift` at each corner, netlists, SPEF, standalone SDC of each grade, mode and corner, UPF, power, IR and clock-phase reports of each grade, the spare list and the revision cells in `build/handoff`, each checked, and the Liberty's port timing against flat timing |
| `make release-1.2` | rebuilds release 1.1's layout and the release 1.2 ECO on it from commit c103d7a, with that commit's scripts, in `build/release/1.2`, and checks both final DEFs against their recorded SHA-256 (`runs/release_layouts.sha256`) |
| `make release-1.3` | rebuilds release 1.3's layout from commit c8d42af with that commit's scripts in `build/release/1.3`, and checks its final DEF against its recorded SHA-256 |
| `make release-1.4` | rebuilds release 1.4's layout from commit 816190b with that commit's scripts in `build/release/1.4`, and checks its final DEF against its recorded SHA-256 |
| `make spares` | the spare clusters of the final layout: every flip-flop within 150 um of a cluster of its domain, every spare in its domain and tied, and the clock leaves and chain nets that each spare flip-flop can join (`make spare-list` writes the list) |
| `make power-window` | the workload under a probe harness: the traffic window and the load-enable duty of each register bank and clock gate (`POWER_REVISION` takes a commit's RTL) |
| `make power-units` | a sign-off run's power by unit and group, clock buffers shared by the clock pins they reach |
| `make gating-slack` | the worst setup and hold of the clock gates' enable checks in every mode and corner of a sign-off run |
| `make timer-agreement` | the flow's timer against a sign-off run on that run's worst paths between registers |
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
- ngspice, only for the decoupling cells' capacitance
  (`scripts/decap_capacitance.py`).
- The IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) and the flow's platform files
  (`$FLOW_HOME/platforms/ihp-sg13g2`).
