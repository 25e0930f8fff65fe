Release 1.11
============

Release 1.11 is commit fdd90c2: release 1.10's RTL and constraints laid out anew with the rows split
2.88 um wide at the west and east borders of the switched fence, in release 1.8's outline, pins, pin
order and supply taps. ``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of that commit
with ``build/`` linked to an empty folder: it rebuilt release 1.8's layout and held it to row
``1.8/final.def``, built this tree's layout from synthesis to GDS and its fill, ran both grades'
sign-off of the filled GDS side by side with ``--release``, the kit's extra DRC rules in a run of
each grade of its own, and every own check, ``make border-drc`` among them. ``make handoff`` then
ran on the same build.

- ``signoff/ppmd.toml`` (115 MHz): **SIGNOFF PASS**, 32 passed, the 13 planted faults and the record
  among them.
- ``signoff/ppmd_125.toml`` (125 MHz): **SIGNOFF PASS**, 31 passed.
- Both runs note the pending rows ``ppmd:drc:rule/NW.b1`` and ``ppmd_125:drc:rule/NW.b1``, faults of
  the command under which nothing fails (Wells at the domain borders).
- The extra rules (``--only drc`` of each configuration): ``drc`` passed in both.
- Every own check passed but one: the current density at 125 MHz (worst 1.045 of the limit).
- ``make own-check-faults`` caught 3 of its 4 planted faults; the fill-timing fault was not caught.
  ``make signoff`` exited 1.
- ``make handoff``: every view written and checked, exit 0, in 7.5 minutes. Its views equal those of
  a hand-off of the recording runs' build (commit 9a6112f), but for the dates in the SPEF and GDS headers.

From the release run's consoles (115 MHz, then 125 MHz)::

    PASS  drc          3 of 3 items passed, 1870 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: nothing fails under the pending row ppmd:drc:rule/NW.b1 in signoff 1.6d: remove the row if its fault is mended
    SIGNOFF PASS ppmd: 32 passed; not applicable: rebuilt, levels
    PASS  drc          3 of 3 items passed, 2775 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: nothing fails under the pending row ppmd_125:drc:rule/NW.b1 in signoff 1.6d: remove the row if its fault is mended
    SIGNOFF PASS ppmd_125: 31 passed; not applicable: rebuilt, levels, faults
    border drc (main and extra decks): 24 windows, margin 20 um, 39240 markers at the cuts, 0 inside
    border drc (well rules, channels open): 24 windows, margin 20 um, 0 markers at the cuts, 0 inside

The final DEF has the SHA-256 ``2d2e92b4a13a44e7017f01539adb49ecc1102e7dbad8a1c58f4e8ca66589a4de``,
row ``1.11/final.def``; ``make release-1.11`` rebuilds it from the commit and holds it to that row.
Both ``frozen`` checks found 0 changes of the outline, the pin shapes and the pin order against
release 1.8.

The release run took 1 hour 44 minutes. The 115 MHz sign-off took 1:22 (9.7 GB peak), the 125 MHz
one 1:04 (9.7 GB), the extra rules' runs 0:41 at 4 threads and 1:15 at 2 threads, all four side by
side. The testbench's twelve runs took 32.1 s (115 MHz) and 28.0 s (125 MHz) in sign-off. Before the
release run, recording runs of both grades on commit 9a6112f, which builds the same final DEF, renewed
``runs/signoff.csv`` (commit fdd90c2), since wire length and cell area had moved by 2.4%, over the
record check's 2%. ``.ci/run`` passed on a clean clone of commit 3d7807d beside the release run.

Wells at the domain borders
---------------------------

The kit's main and extra DRC decks, run on windows cut from release 1.10's filled GDS along the
borders between PD and the always-on columns, mark rule NW.b1 (at least 1.8 um of PWell between
NWell regions of different nets) all along PD's west and east borders. The rows were split 1.92 um
wide there, and the kit's cells draw NWell 0.24 to 0.30 um past their edges, so 1.44 um of PWell
stood between the wells of VDD_AO and VDD_PD. The sign-off run's drc check had passed on the same
GDS. It runs the kit's deck on the whole layout, and the deck's connectivity takes a transistor's
Activ as conducting, so every cell joins its supply to VSS and the wells of both supplies count as
one net. A window of x 0 to 300 um over the full height showed no NW.b1 marker; the same window with
Activ cut away under GatPoly showed 165. The drc item stands in the pending list of both
configurations as a fault of the command (``tool:``).

The rows are now split 2.88 um wide, which leaves at least 2.28 um of PWell. PD keeps its place, so
the SRAMs and the pins stay where they were, and the always-on columns give up 0.96 um each:

.. list-table::
   :header-rows: 1

   * - Fence
     - Release 1.10 (um)
     - Release 1.11 (um)
   * - AO west column
     - x 4.80 to 24.96
     - x 4.80 to 24.00
   * - AO east column
     - x 1984.80 to 2024.64
     - x 1985.76 to 2024.64
   * - PD
     - x 26.88 to 1982.88
     - x 26.88 to 1982.88

The columns' TopMetal1 straps narrowed with them (east VDD_AO 17.20 um, VSS 8.60 um; west 4.30 um
each), and the strip's TopMetal1 straps, placed from the west column's edge, moved 0.96 um west
(centres x 44.00 to 1944.00). The taps and the TopMetal2 straps are unchanged
(``make supply-sources``: 16 taps, 0 differences).

On the new floorplan the router's antenna cure put a diode beside a switched cell's input on the
always-on net ``u_regs.cfg_irq_clear[0]``, in PD. The flow moved it 251 um into the strip, and each
further round put a new one beside the same pin, so the routing stage ended after three rounds with
a diode outside its domain. The rounds after a diode is moved now cure by metal bridges alone, and
the stage settles after one (0 antenna violations).

``make border-drc`` cuts 24 windows from the filled GDS along every border between PD and an
always-on fence (from the final DEF's regions, 30 um to each side, overlapping by at least 40 um),
runs the kit's main and extra decks on each, and runs the well rules once more on the same windows
with Activ cut away under GatPoly, since in some windows the ground network alone is enough to join
the supplies. A marker more than 20 um inside a window fails the check; markers nearer a window's
edge come from the cut. On release 1.10's filled GDS::

    border drc (main and extra decks): 24 windows, margin 20 um, 43375 markers at the cuts, 246 inside
      inside: NW.b1 246
    border drc (well rules, channels open): 24 windows, margin 20 um, 64 markers at the cuts, 346 inside
      inside: NW.b1 346

The decks alone found NW.b1 in 10 of the 14 windows along the west and east borders, and with the
channels open in all 14 (23 to 25 places each). On release 1.11's filled GDS both passes find 0
markers inside the windows.

Results against release 1.10
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.10
     - Release 1.11
   * - Setup, sign-off, 115 / 125 MHz
     - +0.759 / +0.067 ns
     - +0.846 / +0.151 ns
   * - Setup with the fill's load, 125 MHz
     - +0.072 ns
     - +0.148 ns
   * - Hold, fast corner
     - +0.048 ns
     - +0.080 ns
   * - Power, 115 / 125 MHz
     - 40.77 / 44.31 mW
     - 40.82 / 44.37 mW
   * - Static IR drop, VSS, 115 / 125 MHz
     - 0.97% / 1.06%
     - 1.17% / 1.27%
   * - Current density, worst of the limit, 115 / 125 MHz
     - 0.716 / 0.778
     - 0.962 / 1.045
   * - Placed cells, cell area
     - 36,959, 732,706 um2
     - 36,161, 714,772 um2
   * - Wire length
     - 3.277 m
     - 3.200 m
   * - Least ``clk_cfg`` lead / lag, 125 MHz
     - 0.426 / 0.625 ns
     - 0.460 / 0.599 ns
   * - NW.b1 markers inside the border windows
     - 246 (decks), 346 (channels open)
     - 0, 0

Current density at 125 MHz
--------------------------

The current-density check holds the supply grid to the technology LEF's limits at 1.25 times the
workload's currents from each grade's IR analysis. At 125 MHz three VSS Metal1 segments exceed it::

    current-density: over the limit: VSS Metal1 at 1970.21 98.22, 0.2717 mA on 0.26 um (limit 0.2600 mA), ratio 1.045
    current-density: over the limit: VSS Metal1 at 1998.16 98.33, 0.2586 mA on 0.25 um (limit 0.2500 mA), ratio 1.034
    current-density: over the limit: VSS Metal1 at 1998.28 98.49, 0.2586 mA on 0.25 um (limit 0.2500 mA), ratio 1.034
    current-density: 3 of 824755 segments and vias over the limit at 1.25 times the run's currents; worst ratio 1.045 on VSS Metal1 at 1970.21 98.22

All three lie on the rail at y 98.28 um that the strip's top row shares with the rows above it, at the
east end. At 115 MHz the worst is 0.962 at the same place. The east column's VSS TopMetal1 strap
starts at the strip's top edge (y 97.65 um), while its VDD_AO strap runs down through the strip, so by
the grid's shape the VSS current of the east column reaches the south taps through the strip's Metal1
rails, that one first, to the strip's last VSS strap at x 1944.00; the analysis's currents were not
traced along that way. The worst static drop, 1.27% on VSS at 125 MHz, is at an output buffer of the east column
(``output47088``, 1992.2, 106.0 um). Release 1.10's worst ratio, 0.778 at 125 MHz, was on the same
rail at x 1892.82 (the same check on a 125 MHz sign-off IR run of that layout). The grid differs from release 1.10's only in the
columns' and the strip's TopMetal1 straps, and the cause of the rise was not traced further. A VSS
strap of the east column carried down through the strip was not tried.

The fill-timing planted fault
-----------------------------

The fault draws fill at the kit's least space beside, over and under the nets that standard cells
drive on every path of the 125 MHz setup report within 0.1 ns of the worst. Those are the count
store's SRAM read paths, with 7 such nets::

    fill_keepout_dropped: nets net56373 net55809 net55808 net56813 ... (7 nets, 606.8 fF on the paths from 0.151 ns of slack) take 25.6 um2 on Metal1, 314.4 um2 on Metal2, 39.0 um2 on Metal3, 2646.9 um2 on Metal4, 4.9 um2 on Metal5
    planted fault fill_keepout_dropped: not caught, fill-timing passed (build/signoff/own_faults/fill_keepout_dropped.log)
    planted faults of the run checks: 3 of 4 caught

The worst path lost 0.041 ns with that fill and kept +0.110 ns. The fault was not made stronger.

Not checked
-----------

``make border-drc`` has no planted fault in the sign-off run; it was seen to fail on release 1.10's
layout. The hand-off views were not compared with release 1.10's beyond their own checks.
