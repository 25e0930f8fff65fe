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
and decoupling cells in its free sites. Release 1.6 is such a change: the
`INIT_DONE` interrupt of interface revision 1.4, made from 23 of the spares on
Via1 to Via4 and Metal2 to Metal5 of release 1.5's layout.

![Floorplan of the final layout](doc/layout.png)

The picture shows the final layout's floorplan (`make layout-picture`): the
VDD_PD fence and the VDD_AO fences, the twelve SRAMs, the pins on their
edges and the placed cells. A routed view is in `runs/layout_routed.png`, and
the part that release 1.6 changed in `runs/eco_init_irq.png`.

## Targets and results

Figures come from the release 1.6 run: `make signoff SIGNOFF_FLAGS=--release
ECO_FLAGS=` from an empty build folder on a fresh clone at commit 87485f9,
followed by `make handoff` (`runs/release_1.6.rst`; its second part, the
change's views, ran again at 7d0f62c after a fault of the make files was
mended), unless the row says
otherwise; release 1.5's figures are in parentheses. Release 1.6's layout is
release 1.5's with the change (`signoff/ppmd_eco.toml`,
`signoff/ppmd_eco_125.toml`), and both grades' runs of it end in **SIGNOFF
OPEN** with one pending item, a fault of the sign-off command (Status).
Release 1.5's layout, rebuilt by the same run with its recorded hash, ends in
**SIGNOFF PASS** at both grades. The grades differ only in the period of
`func` and `pdoff` (8.695 and 8.0 ns for `clk_core`, twice that for
`clk_cfg`); every port budget is the same at both. Power is counted in the
workload's traffic window, cycles 3,739 to 45,349 (`runs/power_recovery.rst`).

| Target | Limit | 115 MHz grade | 125 MHz grade |
| --- | --- | --- | --- |
| Power at the workload's peak, typical corner | at most 50.0 and 54.4 mW | 40.45 mW (40.42) | 43.96 mW (43.92) |
| Sustained symbol rate, workload run | at least 7.187 and 7.812 Msymbols/s | 7.188 Msymbols/s | 7.8125 Msymbols/s |
| Count port to slot LLR written | at most 8 cycles | 6 cycles (`make latency`, own check) | the same cycles |
| First LLR beat after slot 15, at the ports | at most 12 cycles (own goal) | 10 cycles | 10 cycles |
| Last posterior of a batch to first slot with new weights | at most 160 cycles | 132 cycles | 132 cycles |
| Setup slack, slow corner (1.08 V, 125 C), `func` and `pdoff`, 5% OCV, 250 ps | 0 ns | +0.596 ns (+0.626) | +0.071 ns (+0.071) |
| Hold slack, fast corner (1.32 V, -40 C), 50 ps, every mode | 0 ns | +0.059 ns (+0.059) | +0.059 ns (+0.059) |
| Clock gates' enable checks, worst setup (slow) and hold (fast), every mode | 0 ns | +1.488 ns, +0.308 ns (426 gates) | +0.793 ns, +0.308 ns |
| Phase of `clk_cfg` at its pin against `clk_core`, every corner | at least release 1.5's 0.306 ns lead and 0.507 ns lag (own check) | 0.317 ns lead, 0.539 ns lag (0.306, 0.507) | the same |
| Clock trees and gated branches from the datapath tree's mean, slow and fast | at most 0.15 ns (own check) | within 0.15 ns, the four used spare flip-flops on their trees and no other | the same trees |
| Port registers from their mean clock arrival | 500 ps (with macros) | 107 ps (107) | 107 ps |
| Static IR drop at the peak workload | 1.6% | 1.19% (14.3 mV, VSS); VDD_PD 0.35%, VDD_AO 0.30% (1.19%) | 1.29% (15.5 mV, VSS) (1.29%) |
| DC current density of the supply grid at 1.25 times the workload | at most the technology LEF's limit | worst 0.878 of the limit (VSS, Metal1) (0.878) | worst 0.954 (0.954) |
| Flow's timer against sign-off, worst paths between registers | within 30 ps (own check) | 8.5 ps setup, 2.3 ps hold | 8.5 ps setup, 2.3 ps hold |
| The change: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | the same layout |
| The change: nets rerouted | at most the 68 that the patch lists | 68 | |
| The change: kept layers (Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2) | unchanged | `frozen`: 55 new Via1 cuts counted on Metal1 (pending); the five masks equal to release 1.5's (`make eco-masks`, own check) | |
| The change: used spares within reach of their loads | 300 um | 279.3 um | |
| Spare cells after the change: every flip-flop within 150 um of a cluster of its domain | own check, 150 um | 800 free spares, worst 135.6 um (VDD_PD) and 133.4 um (VDD_AO) | |
| Base layers, outline and pins | those of release 1.5 | `frozen` passed | passed |
| Wide TopMetal2 lines side by side over 50 um | at least 5 um apart | 0 pairs closer (own check) | |
| DRC (KLayout deck), router, antenna | 0 | 0, 0, 0 | |
| Antenna ratio on the GDS, the kit's deck in its stricter form | at most 1.1 times the rule | 0 markers (own check) | |
| LVS | clean | pass | pass |
| Isolation, scan shift through 16 chains, control outputs after reset | pass | pass on the changed netlist (own checks) | |
| Planted faults of the own checks | each caught | 13 of 13 on the change, 12 of 12 on release 1.5 | (run once, at 115 MHz) |
| Testbench runs together in sign-off | at most 40 s | 22.3 s (release 1.5's layout 22.1 s) | 24.2 s (23.4 s) |
| Instances | about 30,000 planned | 23,814 after synthesis of revision 1.4 (23,900 of revision 1.3); 36,593 placed, the 23 used spares among them | |
| Outline, frozen at RTL freeze | die at most 3,241,000 um2 | die 2198.4 x 1474.2 um (3,240,881 um2), core 2188.8 x 1459.1 um, 59.0% | |
| Line and branch coverage | at least 90% | 100%, 98.9% | 100%, 98.9% |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |

The sign-off run's clock-skew figure reads 2.50 ns. It takes every clock
pin, and the datapath reset's launch register is clocked from the clock
port, ahead of the trees, on purpose (`doc/floorplan.rst`, Clock trees).
The registers on port paths lie within 107 ps of their mean, and each tree's
own skew is in the integration notes (`doc/integration.rst`, Clocks).

## Status

Release 1.6 is **not signed off**: both of its configurations end in
SIGNOFF OPEN. The one open item is the `frozen` check's `layer/Metal1`, in
`signoff/pending` at both grades with a reason that starts with `tool:`. The
check takes every Via1 as a change of Metal1 too, so no change made on Via1
and above can pass it, since a spare's output has no Via1 until a change
joins it. It counts 55 new Via1 cuts. The project's `make eco-masks` stands
in for it: the merged Metal1, TopVia1, TopMetal1, TopVia2 and TopMetal2
shapes of release 1.6's GDS equal release 1.5's, and a Metal1 box drawn into
the GDS fails it. Every other check of both configurations passed.

Closed:

- Release 1.6, interface revision 1.4 (`IRQ_STATUS` and `IRQ_ENABLE` bit 5
  `INIT_DONE`, `ID` 0x50504D14) as a metal-only change on release 1.5's
  routed database (`runs/eco_init_irq.rst`): 23 spares (4 flip-flops on
  listed clock, reset and scan-enable leaves and chains 2, 5 and 14), a spare
  AND2 of the strip as the new clamp, three revision bits flipped on Metal2,
  68 nets rerouted in a scratch session in which every other net is held, no
  cell added, removed, resized or moved, no diode. Release 1.5's RTL and
  scripts are unchanged; `make signoff` holds the rebuilt base DEF to row
  `1.5/final.def` of `runs/release_layouts.sha256` (`make
  check-release-1.5`), and the change is the patches in `eco/` and the stage
  `make eco-layout`.
- Both grades of the change: timing, electrical, power, IR, clocks, DRC,
  LVS, both equivalence checks against the resynthesised revision 1.4 RTL,
  bench, coverage and mutants of the patched copy; the own checks on its
  layout (clock trees with exactly the used spares, spare reach, kept masks,
  phase window, current density, gating slack, timer agreement, TopMetal2
  spacing, stricter antenna deck, gate-level scan, reset and isolation
  simulations, latency harness) and 13 planted faults.
- Views of the change at both grades in `build/handoff-eco` (`make
  handoff`): the spare list marks the used spares, the revision view reads
  0x14 and `ppmd_scan_chains.txt` gives the new chain lengths.
- Everything of release 1.5 (below), which the same run signed off again.

Open:

- `ppmd_eco:frozen:layer/Metal1` and `ppmd_eco_125:frozen:layer/Metal1`,
  a fault of the sign-off command (above).

Known weaknesses:

- The spares are 823 cells, 2.2% of the placed cells, with 307 tie cells
  beside them, against about 1.5% planned. After release 1.6, 800 are free;
  the strip's clusters 3 and 4 gave up their NOR2 and AOI21, so the farthest
  always-on flip-flop is 316 and 322 um from a free one of those kinds.
- The change's new wires beside the `clk_core_ao` trunk raise one clock
  net's capacitance from 85.6 to 106.3 fF, and the 115 MHz setup slack falls
  from +0.626 to +0.596 ns on a path that the change does not touch.
- The worst ratio of the supply grid's current density is 0.954 of the
  limit at 125 MHz (0.878 at 115 MHz), on the VSS rail at the strip's north
  edge by the east column.
- The 125 MHz grade's setup slack is +0.071 ns.
- Two mutants survive in the gated RTL (`tests/mutants.rst`), and neither
  changes a port by reasoning: an SRAM read register's gate held open, and
  the weight bank's write-valid stuck at 1. No mutant that sign-off draws
  falls on the new logic but a revision bit; 11 made by hand are caught.
- With an all-ones start in Verilator, the single-access assertion of the
  MEAN1 wrapper fires on the first edge: the datapath reset's synchronizers
  start at 1, so the wrapper still sees its reset released, with its read
  and write both driven by registers that also start at 1. The fix, an
  assertion held off until the wrapper has seen its reset, needs a register
  in the RTL beside the assertion and was not made. Random starts pass, and
  the gate-level runs of sign-off from all ones pass.
- The testbench's twelve runs take 20 to 27 s together in sign-off (limit
  40 s): Verilator evaluates the kit's latch model of each clock gate.
- The flow's timer agrees with sign-off within a few ps on the worst paths,
  but reads some others up to 28 ps apart (the datapath reset's clear arcs).
- The standalone constraints count the port budgets from the mean clock
  arrival, and so lie half the reference register's spread from the sign-off
  run's port slacks. The hand-off record gives each port group's figures.
- The current-density, gating-slack and phase-window checks have no planted
  fault in the sign-off run, since its copies hold neither IR currents nor a
  timing run; each was seen to fail by hand (the phase window at a 0.320 ns
  lead bound).
- A diode of an always-on net that the router puts in VDD_PD is still moved
  into the strip, and its net routed again; no release layout has met one.
- Not run: the kit's density rules (no metal fill is inserted) and dynamic
  IR drop. The kit's extra DRC rules are left out at a release of this size.
  The activity for power comes from a run without cell delays, so glitch
  power is left out. LVS and DRC take the SRAMs as black boxes. No IEEE 1801
  reader has read the UPF. No spare buffer was needed as a new leaf and no
  hold repair by spares was made, so neither has been exercised.
- `LANES` = 32 is synthesized and counted but not tested by the top-level
  testbench, which may not override parameters.

## Releases

### Release 1.6

Release 1.6 is commit 87485f9: interface revision 1.4, the `INIT_DONE`
interrupt, made on release 1.5's routed layout from its spare cells on Via1
to Via4 and Metal2 to Metal5 alone (`runs/eco_init_irq.rst`). The RTL and
testbench changes are patches in `eco/` that `make eco-copy` applies to a
copy in `build/eco/src`, and the layout change is one stage (`make
eco-layout`) on the database that `make final` rebuilds with release 1.5's
hash. `make signoff SIGNOFF_FLAGS=--release ECO_FLAGS=` ran on a fresh clone
of it from an empty build folder, and `make handoff` after it
(`runs/release_1.6.rst`).

- Verdicts: **SIGNOFF OPEN** for `signoff/ppmd_eco.toml` (115 MHz) and
  `signoff/ppmd_eco_125.toml` (125 MHz), run without `--release`, with the
  pending `frozen` Metal1 item alone open; **SIGNOFF PASS** with `--release`
  for `signoff/ppmd.toml` and `signoff/ppmd_125.toml` on release 1.5's
  rebuilt layout. Release 1.6 is not signed off.
- Power in the traffic window: 40.45 mW at 115 MHz and 43.96 mW at 125 MHz
  (release 1.5: 40.42 and 43.92 mW).
- Views: release 1.6's in `build/handoff-eco`, release 1.5's in
  `build/handoff`. The first `make handoff` wrote release 1.5's views and
  then failed in the change's: its spare-list step ran the base's flow in
  the change's folder. That was mended (7d0f62c), the change's final files
  were restored from its stage and the GDS that sign-off read, and `make
  handoff-eco` then passed every view's check.
- Final DEF SHA-256: release 1.5's layout `43856b5d5b5e08a1...` (row
  `1.5/final.def`), the change's `7930a21957920d5a...` (row `1.6/eco.def`).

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
| `doc/design_review.rst` | PPMD design review: findings R1 to R24, G1 to G5, P1 to P5, E1 to E6 and M1 to M5, fixes and the runs that show them |
| `runs/` | run table (`runs.csv`), recorded sign-off figures (`signoff.csv`) and a record of each deciding run, among them the power recovery (`power_recovery.rst`), the spare, revision and decoupling cells (`eco_readiness.rst`) and release 1.6's change (`eco_init_irq.rst`) |
| `tests/mutants.rst` | mutants that no port can show |
| `tests/faults/README.rst` | the faults that every sign-off run plants for the own checks |

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, reference model and its test, gate-level testbenches |
| `constraints/` | SDC for the modes `func`, `pdoff` (one file a grade), `shift`, and for the flow |
| `power/` | UPF |
| `eco/` | release 1.6's change: the patches of the RTL and testbench, and the make includes of the patched copy, the change's layout stage and its own checks |
| `flow/` | layout scripts, one a stage, their settings, the pin list of release 1.2, and the make includes of the hand-off views and of the released layouts' rebuild |
| `scripts/` | the project's own checks, the checks of the hand-off views and the run record's excerpts |
| `tests/` | run list, make includes of the tests, planted faults (`faults/`) and test inputs (`cases/`) |
| `signoff/` | sign-off configurations of both grades of release 1.5's layout and of release 1.6's change, their shared project part, the locked limits and the pending list |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions and which runs each step (`tools/README.rst`) |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
system packages it needs. It runs the reference model's test and the
sign-off command's function checks (lock, design, testbench, coverage,
mutants) at both grades, the same for the patched copy of release 1.6 with
its model test, the latency harness, the flow from synthesis
through detailed placement with its own checks (constraints, macros,
supplies, floorplan and scan), the equivalence proof of the placed netlist
against the RTL, and the early sign-off run on the placed layout. `.ci/run` passed on a clean clone of commit 9e144b1 with an empty
environment in 18 minutes.

| Command | What it does |
| --- | --- |
| `make bench` | every testbench run in Verilator, as sign-off runs it (`make bench-sim` in the event simulator) |
| `make place` | synthesis to detailed placement, with the placed timing report and picture |
| `make final` | the whole flow to the routed database and GDS, the ECO round on the routed design included |
| `make signoff` | rebuilds release 1.4's layout from history (`make release-1.4`), then `build/flow` from nothing to GDS and holds its final DEF to release 1.5's hash (`make check-release-1.5`), then release 1.6's change on it (`make eco-final`: the patched copy, its synthesis and `make eco-layout`), runs the four sign-offs side by side (`signoff/ppmd.toml`, `signoff/ppmd_125.toml`, `signoff/ppmd_eco.toml`, `signoff/ppmd_eco_125.toml`), then the own checks on each layout (clock trees through the clock gates, TopMetal2 spacing, stricter antenna deck, spare cells, current density and the gates' enable slacks at both grades, the flow's timer against each grade's run, the phase window, and on the change the kept masks), the gate-level scan, reset and isolation simulations and the latency harness; the console output and the record's excerpts go to `build/signoff`. `GRADE_FLAGS` and `ECO_FLAGS` give the 125 MHz runs and the change's runs flags of their own |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty of `func` and `shift` at each corner, netlists, SPEF, standalone SDC of each grade, mode and corner, UPF, power, IR and clock-phase reports of each grade, the spare list, the revision cells and the scan chains, each checked, and the Liberty's port timing against flat timing, for release 1.5 in `build/handoff` and release 1.6 in `build/handoff-eco` |
| `make release-1.2` | rebuilds release 1.1's layout and the release 1.2 ECO on it from commit c103d7a, with that commit's scripts, in `build/release/1.2`, and checks both final DEFs against their recorded SHA-256 (`runs/release_layouts.sha256`) |
| `make release-1.3` | rebuilds release 1.3's layout from commit c8d42af with that commit's scripts in `build/release/1.3`, and checks its final DEF against its recorded SHA-256 |
| `make release-1.4` | rebuilds release 1.4's layout from commit 816190b with that commit's scripts in `build/release/1.4`, and checks its final DEF against its recorded SHA-256 |
| `make eco-copy`, `make eco-layout` | release 1.6's patched copy in `build/eco/src`, and its layout stage on `build/flow`'s database in `build/eco/flow` (`make eco-checks` runs the own checks on it, `make eco-picture` draws it) |
| `make eco-masks` | the kept layers of release 1.6's GDS against release 1.5's |
| `make phase-window` | the `clk_cfg` phase window of a layout at both grades and every corner, failing under release 1.5's published window |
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
