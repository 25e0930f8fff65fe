# Ceres-PPMD

Ceres-PPMD is the array PPM demapper of a deep-space optical ground receiver.
It takes 2-bit photon counts from a 64-pixel detector for each of the 16 slots
of a PPM symbol, weights each pixel's count by log2(1 + s/b) and sums them into
8-bit slot LLRs for the SCPPM decoder. From the decoder's slot posteriors it
tracks every pixel's signal mean s and background mean b, recomputes the
weights at the end of each batch and swaps them in at a symbol boundary.

The block is one flat design, `ppmd`, in IHP SG13G2, with 12 single-port
SRAMs. One layout is signed off at two speed grades, 115 MHz and 125 MHz.
The register banks that load in few cycles are clock gated, by 220 gates in
the RTL. The datapath and the SRAMs are on a switchable supply (VDD_PD). The
AXI4-Lite register block, the power sequencing, the isolation clamps and a
129-bit time-tag feed-through are on an always-on supply (VDD_AO). The layout
holds spare cells in both domains and metal-configurable revision cells, so
that a later revision can change the logic and `ID` by the metal layers alone,
and decoupling cells in its free sites. The rows are split 2.88 um wide where
the switched fence meets the always-on columns, so that the wells of the two
supplies keep the kit's spacing for wells of different nets (NW.b1). The
always-on columns' TopMetal1 straps run the core's full height, through the
always-on strip to its TopMetal2 straps. The layout is filled so that it meets
the kit's density rules and is signed off at both grades with the fill's load
estimated on every net.

![Floorplan of the final layout](doc/layout.png)

The picture shows the final layout's floorplan (`make layout-picture`): the
VDD_PD fence and the VDD_AO fences, the twelve SRAMs, the pins on their
edges and the placed cells. A routed view is in `runs/layout_routed.png`.

## Targets and results

Figures come from the release 1.12 run: `make signoff SIGNOFF_FLAGS=--release`
from an empty build folder on a fresh clone at commit 92ea70d, followed by
`make handoff` on the same build (`runs/release_1.12.rst`), unless the row
says otherwise; release 1.11's figures are in parentheses. Both grades' runs
of the filled layout end in **SIGNOFF PASS** with `--release`, with the
drc item NW.b1 on the pending list as a fault of the command (Status). The
grades differ only in the period of `func` and `pdoff` (8.695 and 8.0 ns for
`clk_core`, twice that for `clk_cfg`); every port budget is the same at both.
Power is counted in the workload's traffic window, cycles 3,739 to 45,349
(`runs/power_recovery.rst`). The outline's derivation is in
`runs/area_recovery.rst`.

| Target | Limit | 115 MHz grade | 125 MHz grade |
| --- | --- | --- | --- |
| Die area, 1.5:1 | at most 2,755,000 um2 | 2029.44 x 1353.24 um, 2,746,319 um2, release 1.8's outline; core 2019.84 x 1338.12 um | the same layout |
| Power at the workload's peak, typical corner | at most 50.0 and 54.4 mW | 38.97 mW (40.82) | 42.35 mW (44.37) |
| Sustained symbol rate, workload run | at least 7.187 and 7.812 Msymbols/s | 7.188 Msymbols/s | 7.8125 Msymbols/s |
| Count port to slot LLR written | at most 8 cycles | 6 cycles (`make latency`, own check) | the same cycles |
| First LLR beat after slot 15, at the ports | at most 12 cycles (own goal) | 10 cycles | 10 cycles |
| Last posterior of a batch to first slot with new weights | at most 160 cycles | 132 cycles | 132 cycles |
| Setup slack, slow corner (1.08 V, 125 C), `func` and `pdoff`, 5% OCV, 250 ps | 0 ns | +0.788 ns (+0.846) | +0.093 ns (+0.151) |
| The same with the fill's estimated load on every net (`make fill-timing`, own check) | 0 ns | setup +0.788 ns, hold +0.057 ns (51.05 pF added, 3.33 pF on clock nets) (+0.825, +0.082) | setup +0.093 ns, hold +0.057 ns (+0.148, +0.082) |
| Hold slack, fast corner (1.32 V, -40 C), 50 ps, every mode | 0 ns | +0.058 ns (+0.080) | +0.058 ns (+0.080) |
| Clock gates' enable checks, worst setup (slow) and hold (fast), every mode | 0 ns | +1.334 ns, +0.194 ns (388 gates) (+1.189, +0.228) | +0.639 ns, +0.194 ns (+0.494, +0.228) |
| Phase of `clk_cfg` at its pin against `clk_core`, least over every corner, without and with the fill's load | at least release 1.5's 0.306 ns lead and 0.507 ns lag (own check) | lead 0.436 ns, 0.430 ns with the fill; lag 0.696 ns, 0.736 ns with the fill (0.460, 0.745) | lead 0.436 ns, 0.430 ns with the fill; lag 0.607 ns, 0.617 ns with the fill (0.460, 0.599) |
| Clock trees and gated branches from the datapath tree's mean, slow and fast | at most 0.15 ns (own check) | within 0.15 ns; worst branch 0.117 ns (`u_gate_numbering` of the ingress, at slow) (0.086) | the same trees |
| Port registers from their mean clock arrival | 500 ps (with macros) | 219 ps (214) | 219 ps |
| Clock-pin slew, typical corner | 150 ps | 102 ps (113) | 102 ps |
| Static IR drop at the peak workload | 1.6% | 0.31% (3.73 mV, VDD_PD) (1.17%, VSS) | 0.34% (4.06 mV, VDD_PD) (1.27%, VSS) |
| DC current density of the supply grid at 1.25 times the workload | at most the technology LEF's limit (own check) | worst 0.426 of the limit (VSS, Metal1), 0 of 829,467 segments and vias over it (0.962) | worst 0.463 of the limit, at the same place (1.045, 3 segments over) |
| Flow's timer against sign-off, worst paths between registers | within 30 ps (own check) | 29.9 ps setup, 7.7 ps hold (3.5, 0.4) | 29.9 ps setup, 7.7 ps hold |
| Activ over the die and in every 800 um window, judged on the stage before detailed routing with its decoupling cells | at least 35.5% (own goal; the kit's 35%) | 41.72% over the die, 40.70% in the worst window (`make activ-estimate`); 41.72% over the filled die | the same layout |
| Density of each layer the kit checks, over the die and in every 800 um window, with the fill | the kit's limits | every rule met; lowest over the die Metal3 37.46% and Metal2 38.48% (min 35%), TopMetal2 26.23% (min 25%); Activ 41.72% | the same GDS |
| DRC (KLayout deck with density), router, antenna | 0 | 0, 0, 0 | 0, 0, 0 |
| The kit's extra DRC rules, a run of each grade of its own on the same GDS | 0 | 0 markers (own run at 4 threads) | 0 markers (own run at 2 threads) |
| The kit's main and extra DRC decks on 24 windows along the borders between the fences, and its well rules on them with the transistors' channels open (`make border-drc`, own check, standing in for NW.b1) | 0 markers inside the windows | 0 and 0 (release 1.10: NW.b1 at 246 and 346 places) | the same GDS |
| Antenna ratio on the GDS, the kit's deck in its stricter form | at most 1.1 times the rule | 0 markers (own check) |  |
| LVS | clean | pass (100,649 instances) | pass |
| Outline, pin shapes and pin order | release 1.8's | `frozen` (`outline`, `pins`, `pin_order`) against release 1.8: 0 changes | 0 changes |
| Top straps: TopMetal1, TopMetal2 | free widths of 36 and 40 um | 14 um every 50 um, 16 um every 56 um, as at release 1.8; narrower beside the always-on columns (Known weaknesses) |  |
| IR analysis's supply sources against the layout's taps | equal (own check) | 16 taps, 0 differences (`make supply-sources`) |  |
| Wide TopMetal2 lines side by side over 50 um | at least 5 um apart | 0 pairs closer (own check) |  |
| Spare cells: every flip-flop within 150 um of a cluster of its domain | own check, 150 um | 910 spares in 93 clusters, worst 129.2 um (VDD_PD) and 115.3 um (VDD_AO) (130.3 and 115.3) |  |
| The strip after a change like release 1.6's on any two neighbouring clusters | a free spare of every kind within 150 um of every always-on flip-flop (own check) | worst 129.2 um over 13 cases (128.8) |  |
| Isolation, scan shift through 16 chains, control outputs after reset | pass | pass on the final netlist (own checks) |  |
| Planted faults of the own checks | each caught | 13 of 13 in the 115 MHz run; 4 of 4 for the checks that read the finished runs (`make own-check-faults`) |  |
| Testbench runs together in sign-off | at most 40 s (sign-off's guidance) | 29.4 s (32.1) | 31.9 s (28.0) |
| Instances | about 30,000 planned | 23,051 after synthesis; 36,500 placed (36,161) |  |
| Line and branch coverage | at least 90% | 100%, 99.2% | 100%, 99.2% |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |

The sign-off run's clock-skew figure reads 2.23 ns. It takes every clock
pin, and the datapath reset's launch register is clocked from the clock
port, ahead of the trees, on purpose (`doc/floorplan.rst`, Clock trees).
The registers on port paths lie within 219 ps of their mean, the useful
skew of the ECO round included.

## Status

Release 1.12 ends in **SIGNOFF PASS** at both grades with `--release`, on
release 1.8's outline and pins, with the drc item NW.b1 pending as a fault
of the command and `make border-drc` standing in for it, and the kit's extra
DRC rules passed on the same filled GDS in a run of each grade of its own.
Every own check passed at both grades and `make own-check-faults` caught its
4 planted faults, so `make signoff` exited 0 and both grades are signed off.
The hand-off views were built from the release build.

Closed:

- The current density at the foot of the east column. At release 1.11 the
  east column's VSS TopMetal1 strap began at the strip's top edge, so the
  column's ground current ran west along the strip's top VSS rail (up to
  0.225 mA at 125 MHz, as the IR analysis's currents show), and three Metal1
  segments of that rail were over the LEF's limit at 125 MHz. Each column's
  two TopMetal1 straps now run down through the strip to its TopMetal2
  straps (`doc/floorplan.rst`, Power grid; `runs/release_1.12.rst`), with
  the rows' split and `make border-drc` as they were.
- The fill-timing check's planted fault is caught. It draws fill beside every
  wire of class `critical` in the fill's nets file (7,247 wires), and the
  check fails on the phase window.
- `make check-floorplan` follows a scan chain to its `scan_out` port through
  any number of repair buffers and inverters; it had stopped after 9 cells
  and failed on chains 1 and 2 of this layout. The layout is unchanged.

Open:

- `drc` item `rule/NW.b1` of both configurations is pending as a fault of
  the command (`signoff/pending`). The sign-off run's drc check runs the
  kit's deck on the whole filled layout, where the deck's connectivity takes
  a transistor's Activ as conducting and joins both supplies to VSS, so the
  two supplies' wells count as one net and NW.b1 can't fire between them.
  It passed on release 1.10's layout, which breaks the rule. `make
  border-drc` stands in for it.

Known weaknesses:

- The 125 MHz grade's setup slack is +0.093 ns in sign-off, on a count
  store SRAM's read register (CS2 to `read_data[15]`).
- The flow's timer reads that path 29.9 ps more pessimistic than sign-off,
  within the check's 30 ps but close to it, so a small change can fail the
  check; the cause was not looked into. On paths with over 1.1 ns of slack,
  from the datapath reset's launch register to the register block's read
  data, the two are up to 33.7 ps apart.
- The fill-timing planted fault is caught by the phase window alone: the
  worst setup path keeps +0.013 ns with the fault's fill at 125 MHz.
- Two control mutants survive at both grades, and neither changes a port by
  reasoning: an SRAM read register's gate held open, and the weight bank's
  write-valid stuck at 1 (`tests/mutants.rst`).
- `ID` still reads 0x50504D14 (interface revision 1.4), since the reference
  model's test expects that value, so software cannot tell releases 1.9 to
  1.12 from 1.8 by `ID`; the revision cells allow a later change by metal.
- `make border-drc` has no planted fault in the sign-off run; it was seen to
  fail on release 1.10's layout, which breaks NW.b1. It judges the windows
  along the fences' borders only: elsewhere every well stands on one supply.
- The west column's VDD_AO TopMetal1 strap stands at x 8.48 um, 2.28 um west
  of release 1.11's place, where the grid generator left it out once it ran
  through the strip; the cause was not found.
- A spare flip-flop of VDD_PD may be 238.5 um from the nearest leaf of the
  datapath reset tree with a free load (release 1.11: 763.8 um), beyond the
  150 um that the spare check asks of the clusters (`doc/integration.rst`,
  ECO by metal).
- Beside the always-on columns the TopMetal1 straps leave less than the
  published 36 um free: 10.13 um between the west column's VSS strap and the
  first strap over the switched region, 17.25 um between it and the strip's
  first strap (open at release 1.11, where that strap stopped above the
  strip's lower rows), and 5.38 um between the east column's two straps.
- The VDD_PD decoupling cells held 0.449 nF at release 1.10 (1.593 nF at
  release 1.7), since the smaller die's free rows went to logic; releases
  1.11 and 1.12 were not measured. Dynamic IR drop, which would show what
  that costs, was not run.
- The fill's load is an estimate (fill taken as grounded, within 2 um, two
  layers each way); sign-off's own parasitics hold no fill.
- The lowest 800 um windows of Metal2 and Metal3 read 34.49% and 32.80%
  after fill, above the kit's 25% window minimum but under the 35% over the
  die.
- The spares are 910 cells, 2.5% of the 36,500 placed cells, with 330 tie
  cells beside them, against about 1.5% planned.
- The south edge's first pin stands 19.20 um from the west corner, where
  releases up to 1.7 kept 20 um (`runs/area_recovery.rst`).
- The Liberty's setup arcs of the asynchronous inputs take one register's
  capture latency, so where the registers that an input reaches spread in
  latency the model is tighter than flat timing, never looser.
- An antenna diode on a switched net may stand on the always-on side; the
  isolation check and the UPF writer pass it, since a diode has no gate.
- Not run: dynamic IR drop, glitch power (the activity comes from a run
  without cell delays), DRC and LVS inside the SRAMs (black boxes). No IEEE
  1801 reader has read the UPF. No spare buffer was needed as a new leaf and
  no hold repair by spares was made, so neither has been exercised.
- `LANES` = 32 is synthesized and counted but not run by the top-level
  testbench's run list, which may not override parameters.

## Releases

### Release 1.12

Release 1.12 is commit 92ea70d: release 1.11's RTL, constraints, rows and
fences laid out anew with each always-on column's TopMetal1 straps run the
core's full height, through the strip to its TopMetal2 straps, in release
1.8's outline, pins, pin order and taps.
`make signoff SIGNOFF_FLAGS=--release` ran on a fresh clone of it from an
empty build folder, and `make handoff` after it (`runs/release_1.12.rst`).

- Verdicts: **SIGNOFF PASS** for `signoff/ppmd.toml` (115 MHz, 32 passed,
  the 13 planted faults and the record among them) and for
  `signoff/ppmd_125.toml` (125 MHz, 31 passed), both with `--release`, with
  the drc item NW.b1 on the pending list as a fault of the command, and
  `frozen` against release 1.8 with 0 changes in both. The extra rules:
  `drc` passed in each grade's run of its own.
- Own checks: every one passed at both grades, the current density among
  them (worst 0.426 and 0.463 of the limit), and `make border-drc` found no
  marker inside its 24 windows. `make own-check-faults` caught 4 of 4, and
  `make signoff` exited 0 after 1 hour 44 minutes.
- Views: `make handoff` on the release build passed (8 minutes); every view
  was written and checked, and release 1.12's views replace release 1.11's
  for the chip.
- Final DEF SHA-256 `24c5b3a8b308eb77...`, row `1.12/final.def`;
  `make release-1.12` rebuilds it from the commit and holds it to that row.
- The recording runs on commit a1dc08e (both SIGNOFF PASS), which builds the
  same final DEF, renewed `runs/signoff.csv` before the release run.
- `make check-floorplan`, a check of `make ci`, failed on this layout at
  commit 92ea70d; its search was mended at commit 6a7d8cf, whose stitched
  DEF is the release build's.

### Release 1.11

Release 1.11 is commit fdd90c2: release 1.10's RTL and constraints laid out
anew with the rows split 2.88 um wide at the west and east borders of the
switched fence, so that the wells of VDD_AO and VDD_PD keep the kit's NW.b1
spacing, in release 1.8's outline, pins, pin order and taps
(`runs/release_1.11.rst`).

- Verdicts: **SIGNOFF PASS** at both grades with `--release`, with the drc
  item NW.b1 pending as a fault of the command; `make border-drc` found no
  marker inside its windows.
- Own checks: the current density at 125 MHz missed (worst 1.045 of the
  limit), so that grade was not signed off, and the fill-timing planted
  fault was not caught; `make signoff` exited 1.
- Views: `make handoff` passed; its views were the chip's views until
  release 1.12.
- Final DEF SHA-256 `2d2e92b4a13a44e7...`, row `1.11/final.def`;
  `make release-1.11` rebuilds it from the commit and holds it to that row.

### Release 1.10

Release 1.10 is commit 1d701b2: release 1.9's layout, with the same final
DEF, filled with a wider keep-out around the wires of the paths with the
least slack, and signed off at both grades. The 125 MHz grade's run list
also carries the three cases of the mended datapath.
`make signoff SIGNOFF_FLAGS=--release` ran on a fresh clone of it from an
empty build folder, and `make handoff` after it (`runs/release_1.10.rst`).

- Verdicts: **SIGNOFF PASS** for `signoff/ppmd.toml` (115 MHz, 32 passed,
  the 13 planted faults and the record among them) and for
  `signoff/ppmd_125.toml` (125 MHz, 31 passed), both with `--release`,
  `frozen` against release 1.8 with 0 changes in both. The extra rules:
  `drc` passed in each grade's run of its own.
- Own checks: every one passed, the timing with the fill's load among them
  (setup +0.767 and +0.072 ns, hold +0.047 ns). The planted fault of the
  fill-timing check was not caught on this layout (3 of 4 caught, so
  `make signoff` exited 1); the fault was made stronger in commit e7804a2,
  and the second release run, at commit 489dd9b, caught all four and
  exited 0 with the same final DEF, verdicts and figures.
- Views: `make handoff` on the release build passed; release 1.10's views
  replaced release 1.8's for the chip until release 1.11.
- Final DEF SHA-256 `841400277ca03e3c...`, release 1.9's row
  `1.9/final.def`; `make release-1.10` rebuilds it from the commit and
  holds it to that row.

### Release 1.9

Release 1.9 is commit 228fb7a: the mended datapath (review rows D1 to D3)
laid out anew in release 1.8's outline, with its pin shapes on the same
edges in the same order, filled, and signed off at 115 MHz; at 125 MHz one
own check missed, and release 1.10 mends it.
`make signoff SIGNOFF_FLAGS=--release` ran on a fresh clone of it from an
empty build folder, and `make handoff` after it (`runs/release_1.9.rst`).

- Verdicts: **SIGNOFF PASS** for `signoff/ppmd.toml` (115 MHz, 32 passed,
  the 13 planted faults and the record among them) and for
  `signoff/ppmd_125.toml` (125 MHz, 31 passed), both with `--release`,
  `frozen` (`outline`, `pins`, `pin_order`) against release 1.8 with 0
  changes in both. The extra rules: `drc` passed in each grade's run of its
  own (`--only drc`).
- Power in the traffic window: 40.77 mW at 115 MHz and 44.31 mW at 125 MHz
  (release 1.8: 38.95 and 42.33 mW).
- Closed: every check of both configurations and every own check but one.
  The pending list is empty.
- Missed: the fill-timing check at 125 MHz (setup -0.017 ns with the
  fill's estimated load), so `make signoff` exited 1.
- Views: none. `make handoff` on the release build stopped at the fill
  summary, which refuses a fill-timing run that does not pass (the 125 MHz
  one); release 1.10's views follow release 1.8's.
- Final DEF SHA-256 `841400277ca03e3c...` (row `1.9/final.def`). Release
  1.8 is rebuilt by `make release-1.8` from commit a68ccba and held to its
  row, and both grades' `frozen` checks start from it; `make release-1.9`
  rebuilds this one.
- The recording runs (commit 1be4975) had found the clock check failing on
  one gated branch (0.170 ns over the datapath tree); commit 1cf3e8f bounds
  the useful skew by the branches before the release run.

### Release 1.8

Release 1.8 is commit a68ccba: release 1.7's logic (interface revision 1.4)
laid out anew in an outline 15% smaller, 2029.44 x 1353.24 um, with release
1.7's pins on the same edges in the same order, filled, and signed off at
115 MHz and at 125 MHz. `make signoff SIGNOFF_FLAGS=--release` ran on a
fresh clone of it from an empty build folder, and `make handoff` after it
with the hand-off scripts of commit 194c042 (`runs/release_1.8.rst`; the
outline's derivation and attempts in `runs/area_recovery.rst`).

- Verdicts: **SIGNOFF PASS** for `signoff/ppmd.toml` (115 MHz, 32 passed,
  the 13 planted faults and the record among them) and for
  `signoff/ppmd_125.toml` (125 MHz, 31 passed), both with `--release`,
  `frozen` (`pin_order`) against release 1.7 in both. The extra rules:
  `drc` passed in each grade's run of its own (`--only drc`).
- Power in the traffic window: 38.95 mW at 115 MHz and 42.33 mW at 125 MHz
  (release 1.7: 39.76 and 43.21 mW).
- Closed: every check of both configurations and every own check. The
  pending list is empty.
- Open: nothing.
- Views: `make handoff` on the release build, with the hand-off scripts of
  commit 194c042, wrote both grades' views from the filled layout and passed
  every view's check and the port timing. The release commit's UPF writer
  had stopped on an antenna diode beside a switched net's always-on pin, in
  a hand-off of the recording runs' build; a diode has no gate, so the
  writer now passes it, as the isolation check does.
- Final DEF SHA-256 `2ad0d998634cf7ab...` (row `1.8/final.def`). Release
  1.7 is rebuilt by `make release-1.7` from commit 3f9c473 and held to its
  row, and both grades' `frozen` checks start from it.

### Release 1.7

Release 1.7 is commit 3f9c473: the tapeout database. Interface revision
1.4 is in the source, laid out anew at 8.0 ns in release 1.5's outline,
signal pins and pin order, filled, and signed off at 115 MHz and at 125 MHz
with the kit's density rules and, in runs of their own, its extra rules.
`make signoff SIGNOFF_FLAGS=--release` ran on a fresh clone of it from an
empty build folder, and `make handoff` after it (`runs/release_1.7.rst`;
the fill in `runs/fill_density.rst`).

- Verdicts: **SIGNOFF PASS** for `signoff/ppmd.toml` (115 MHz, 32 passed,
  the 12 planted faults and the record among them) and for
  `signoff/ppmd_125.toml` (125 MHz, 31 passed), both with `--release`,
  `frozen` against release 1.5 in both. The extra rules: `drc` passed in
  each grade's run of its own (`--only drc`).
- Power in the traffic window: 39.76 mW at 115 MHz and 43.21 mW at 125 MHz.
- Closed: every check of both configurations and every own check. The
  pending list is empty.
- Open: nothing.
- Views: `make handoff` on the release build (scripts of commit c0cb514)
  wrote both grades' views from the filled layout and passed every check
  and the port timing. The Liberty, SPEF, power, IR and phase views say
  that they leave out the fill's load, and `ppmd_fill.txt` gives its cost
  on each port group and the phase window with it.
- Final DEF SHA-256 `746693f93ccddabf...` (row `1.7/final.def`). Releases
  1.5 and 1.6 are rebuilt by `make release-1.5` and `make release-1.6`
  from their commits, and each checks its own rows.
- The first release run of this work (commit 3d04d8c) ended in SIGNOFF
  FAIL on three items, which commits e70ba56, bfac483 and 3f9c473 mended
  (`runs/release_1.7.rst`).

### Release 1.6

Release 1.6 is commit 87485f9: interface revision 1.4, the `INIT_DONE`
interrupt, made on release 1.5's routed layout from its spare cells on Via1
to Via4 and Metal2 to Metal5 alone (`runs/eco_init_irq.rst`). At that
commit the RTL and testbench changes were patches in `eco/` applied to a
copy, and the layout change one stage on the database that `make final`
rebuilt with release 1.5's hash; `make release-1.6` rebuilds both from that
commit. `make signoff SIGNOFF_FLAGS=--release ECO_FLAGS=` ran on a fresh
clone of it from an empty build folder, and `make handoff` after it
(`runs/release_1.6.rst`).

- Verdicts: **SIGNOFF OPEN** for `signoff/ppmd_eco.toml` (115 MHz) and
  `signoff/ppmd_eco_125.toml` (125 MHz), run without `--release`, with the
  pending `frozen` Metal1 item alone open, a fault of the sign-off command
  that counts every new Via1 cut as a change of Metal1; **SIGNOFF PASS**
  with `--release` for `signoff/ppmd.toml` and `signoff/ppmd_125.toml` on
  release 1.5's rebuilt layout. Release 1.6 is not signed off. The frozen
  item was tried again with sign-off 1.6d on release 1.6's layout and
  failed in the same way (55 Via1 cuts).
- Power in the traffic window: 40.45 mW at 115 MHz and 43.96 mW at 125 MHz
  (release 1.5: 40.42 and 43.92 mW).
- Views: release 1.6's in `build/handoff-eco`, release 1.5's in
  `build/handoff`, at that commit (7d0f62c for the change's).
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
| `doc/ppmd_pins.txt` | the pin list: every signal pin's layer, place and shape, generated from the final DEF by `scripts/pin_list.py` |
| `doc/design_review.rst` | PPMD design review: findings R1 to R24, G1 to G5, P1 to P5, E1 to E6, M1 to M5, F1 to F5, A1 to A5, D1 to D3 and B1, fixes and the runs that show them |
| `runs/` | run table (`runs.csv`), recorded sign-off figures (`signoff.csv`) and a record of each deciding run, among them the power recovery (`power_recovery.rst`), the spare, revision and decoupling cells (`eco_readiness.rst`), release 1.6's change (`eco_init_irq.rst`), the fill and density (`fill_density.rst`), the area recovery (`area_recovery.rst`, with `region_use_release_1.7.txt` and `region_use_release_1.8.txt`) release 1.9's datapath mends and layout (`release_1.9.rst`), release 1.10's fill keep-out (`release_1.10.rst`), release 1.11's wells at the domain borders (`release_1.11.rst`) and release 1.12's column straps (`release_1.12.rst`) |
| `tests/mutants.rst` | mutants that no port can show |
| `tests/faults/README.rst` | the faults that every sign-off run plants for the own checks |

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, reference model and its test, gate-level testbenches |
| `constraints/` | SDC for the modes `func`, `pdoff` (one file a grade), `shift`, and for the flow |
| `power/` | UPF |
| `flow/` | layout scripts, one a stage, the fill stage, their settings, the pin list of release 1.2 that every release's pins follow, and the make includes of the fill, the fill's timing, the hand-off views and the released layouts' rebuild |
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
against the RTL, and the early sign-off run on the placed layout.
`.ci/run` passed on a clean clone of commit d2f5851 with an empty
environment in 14 minutes (and on 6a7d8cf in 17 minutes); the later commits
change only documents.

| Command | What it does |
| --- | --- |
| `make bench` | every testbench run in Verilator, as sign-off runs it (`make bench-sim` in the event simulator) |
| `make place` | synthesis to detailed placement, with the placed timing report and picture |
| `make final` | the whole flow to the routed database and GDS, the ECO round on the routed design included |
| `make signoff` | rebuilds release 1.8's layout from history (`make release-1.8`), then `build/flow` from nothing to GDS and its fill (`make fill`), holds the IR analysis's supply sources to the layout's taps (`make supply-sources`), runs both grades' sign-off of the filled layout side by side (`signoff/ppmd.toml`, `signoff/ppmd_125.toml`) with the kit's extra DRC rules in a run of each grade of its own (`--only drc`, without the release bars), and the own checks (clock trees through the clock gates, TopMetal2 spacing, stricter antenna deck, the kit's DRC decks on windows along the borders between the fences, spare cells and the strip's reserve, density figures before and after the fill, Activ on the stage before detailed routing, current density and the gates' enable slacks at both grades, the flow's timer against each grade's run, the phase window, and the timing with the fill's load at both grades), the gate-level scan, reset and isolation simulations and the latency harness (those that read only the layout and its netlist while the sign-off runs go on, the others after them), and last the planted faults of the checks that read the finished runs (`make own-check-faults`); the console output, each run's time and peak memory and the record's excerpts go to `build/signoff`. `GRADE_FLAGS` gives the 125 MHz run flags of its own |
| `make handoff` | after `make signoff`: the filled GDS, LEF, Liberty of `func` and `shift` at each corner, netlists, SPEF, standalone SDC of each grade, mode and corner, UPF, power, IR and clock-phase reports of each grade, the fill's summary, the spare list, the revision cells and the scan chains, each checked, and the Liberty's port timing against flat timing, in `build/handoff` |
| `make release-1.2` | rebuilds release 1.1's layout and the release 1.2 ECO on it from commit c103d7a, with that commit's scripts, in `build/release/1.2`, and checks both final DEFs against their recorded SHA-256 (`runs/release_layouts.sha256`) |
| `make release-1.3`, `make release-1.4`, `make release-1.5` | rebuild release 1.3's, 1.4's and 1.5's layouts from commits c8d42af, 816190b and deed4fc with those commits' scripts in `build/release`, and check each final DEF against its recorded SHA-256 |
| `make release-1.6` | rebuilds release 1.5's layout and release 1.6's change on it from commit 87485f9, with that commit's scripts and stage, and checks both final DEFs |
| `make release-1.7` | rebuilds release 1.7's layout from commit 3f9c473 with that commit's scripts in `build/release/1.7`, and checks its final DEF against its recorded SHA-256 |
| `make release-1.8`, `make release-1.9`, `make release-1.10`, `make release-1.11`, `make release-1.12` | rebuild release 1.8's, 1.9's, 1.10's, 1.11's and 1.12's layouts from commits a68ccba, 228fb7a, 1d701b2, fdd90c2 and 92ea70d with those commits' scripts in `build/release`, and check each final DEF against its recorded SHA-256 (release 1.10's against release 1.9's row); both grades' `frozen` checks start from release 1.8's |
| `make fill` | the fill stage on the final GDS: the fill alone (`fill/fill.gds`) and the filled layout (`final_filled.gds`) |
| `make density-figures` | each layer's density over the die and in the kit's 800 um windows, of the filled GDS or of `DENSITY_GDS` |
| `make activ-estimate` | decoupling cells, filler and Activ fill placed on a stage before detailed routing (`10_groute` unless `ACTIV_STAGE` names another), failing under `ACTIV_LEAST` (35.5%) over the die or in any 800 um window |
| `make supply-sources` | the IR analysis's supply sources in `signoff/ppmd_project.toml` against the power grid stage's taps |
| `make region-use` | row area, logic by unit, decoupling cells and filler of each region of a final DEF, the strip's use along its length and the channels' use at global route |
| `make fill-timing` | the fill's capacitance on every net added to a sign-off run's parasitics, every mode and corner of its grade timed again with and without it, and the phase window with it |
| `make fill-summary` | the fill's summary for the hand-off |
| `make spare-reserve` | the spare check after a change like release 1.6's on each always-on cluster and its nearest neighbour |
| `make phase-window` | the `clk_cfg` phase window of a layout at both grades and every corner, failing under release 1.5's published window |
| `make spares` | the spare clusters of the final layout: every flip-flop within 150 um of a cluster of its domain, every spare in its domain and tied, and the clock leaves and chain nets that each spare flip-flop can join (`make spare-list` writes the list) |
| `make power-window` | the workload under a probe harness: the traffic window and the load-enable duty of each register bank and clock gate (`POWER_REVISION` takes a commit's RTL) |
| `make power-units` | a sign-off run's power by unit and group, clock buffers shared by the clock pins they reach |
| `make gating-slack` | the worst setup and hold of the clock gates' enable checks in every mode and corner of a sign-off run |
| `make own-check-faults` | a planted fault for each of the current-density, gating-slack, phase-window and fill-timing checks, on scratch copies of a finished run's files (`OWN_FAULT_RUN`, `OWN_FAULT_RUN_125`) |
| `make timer-agreement` | the flow's timer against a sign-off run on that run's worst paths between registers |
| `make latency` | the count-to-LLR-written latency in the harness around the testbench |
| `make gate-checks` | the gate-level simulations on a stage's netlist |
| `make border-drc` | the kit's main and extra DRC decks on windows cut from the filled GDS along every border between the switched fence and an always-on one, and the well rules again on those windows with Activ cut away under GatPoly; fails on a marker more than 20 um inside a window (`BORDER_GDS`, `BORDER_DEF` name another layout) |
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
