Release 1.12
============

Release 1.12 is commit 92ea70d: release 1.11's RTL, constraints, rows and fences laid out anew with
each always-on column's TopMetal1 straps run the core's full height, through the strip to its
TopMetal2 pair, in release 1.8's outline, pins, pin order and supply taps. ``make signoff
SIGNOFF_FLAGS=--release`` ran on a fresh clone of that commit with ``build/`` linked to an empty
folder: it rebuilt release 1.8's layout and held it to row ``1.8/final.def``, built this tree's
layout from synthesis to GDS and its fill, ran both grades' sign-off of the filled GDS side by side
with ``--release``, the kit's extra DRC rules in a run of each grade of its own, and every own check.
``make handoff`` then ran on the same build.

- ``signoff/ppmd.toml`` (115 MHz): **SIGNOFF PASS**, 32 passed, the 13 planted faults and the record
  among them.
- ``signoff/ppmd_125.toml`` (125 MHz): **SIGNOFF PASS**, 31 passed.
- Both runs note the pending rows ``ppmd:drc:rule/NW.b1`` and ``ppmd_125:drc:rule/NW.b1``, faults of
  the command under which nothing fails.
- The extra rules (``--only drc`` of each configuration): ``drc`` passed in both.
- Every own check passed at both grades, the current density among them (worst 0.426 and 0.463 of
  the limit), and ``make border-drc`` found no marker inside its 24 windows.
- ``make own-check-faults`` caught 4 of its 4 planted faults. ``make signoff`` exited 0 after 1 hour
  44 minutes.
- ``make handoff``: every view written and checked, exit 0, in 8 minutes (abstract, labels,
  supplies and UPF 0 faults).

From the release run's consoles and own checks::

    SIGNOFF PASS ppmd: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ppmd_125: 31 passed; not applicable: rebuilt, levels, faults
    current-density: 0 of 829467 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.426 on VSS Metal1 at 429.17 22.92
    current-density: 0 of 829467 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.463 on VSS Metal1 at 429.17 22.92
    border drc (main and extra decks): 24 windows, margin 20 um, 39397 markers at the cuts, 0 inside
    border drc (well rules, channels open): 24 windows, margin 20 um, 0 markers at the cuts, 0 inside
    planted fault fill_keepout_dropped: caught by fill-timing (fill timing: FAIL clk_cfg may lead 0.773 and lag 0.273 ns at slow, under the published window), 536 s
    planted faults of the run checks: 4 of 4 caught

The final DEF has the SHA-256 ``24c5b3a8b308eb77d04b0870a4880584bc6e2f8d92dadd2bb079ac5125d61bd5``,
row ``1.12/final.def``; ``make release-1.12`` rebuilds it from the commit and holds it to that row.
Both ``frozen`` checks found 0 changes of the outline, the pin shapes and the pin order against
release 1.8.

The 115 MHz sign-off took 1:19 (10.3 GB peak) at 4 threads, the 125 MHz one 1:04 (9.6 GB) at 3, the
extra rules' runs 0:37 at 4 threads and 1:13 at 2 threads, all four side by side. The testbench's
twelve runs took 29.4 s (115 MHz) and 31.9 s (125 MHz) in sign-off. Before the release run,
recording runs of both grades on commit a1dc08e, which builds the same final DEF, renewed
``runs/signoff.csv`` (commit e3d8785).

Current density at the foot of the east column
----------------------------------------------

At release 1.11 three VSS Metal1 segments on the rail at y 98.28 um, which the strip's top row shares
with PD's bottom row, were over the technology LEF's limit at 125 MHz (worst 1.045, at 1970.21,
98.22 um). The currents of the 125 MHz sign-off IR run of that layout were traced along the rail.
The east column's VSS TopMetal1 strap (x 2014.88 um) started at the strip's top edge, so its lowest
via stack, at 2014.88, 98.28 um, fed 0.186 mA into that rail, which carried the column's ground
current west, up to 0.225 mA, to the strip's last VSS strap at x 1944.00 (0.207 mA at x 2000). The
west column's straps started at y 90.50 and 90.09 um, in the strip's top rows; their currents were
not traced.

Each column's two TopMetal1 straps now run from the strip's south edge to the core's top, with via
stacks on every rail of the strip that they cross and TopVia2 onto the strip's TopMetal2 straps of
their net (VSS at y 17.56 um, VDD_AO at y 57.56 um), so a column's current goes down its strap to the
south taps. The straps stand at fixed places in each column (``column_straps`` of the grid's
settings). Run through the strip at release 1.11's place (x 10.76 um), the west column's VDD_AO strap
was left out by the grid generator, for a cause that was not found, so it stands 2.28 um further
west.

.. list-table::
   :header-rows: 1

   * - Strap
     - Release 1.11, centre and width (um)
     - Release 1.12, centre and width (um)
   * - West column, VDD_AO
     - x 10.76, 4.30, from y 90.50
     - x 8.48, 4.30, from y 7.34
   * - West column, VSS
     - x 17.60, 4.30, from y 90.09
     - x 17.60, 4.30, from y 6.93
   * - East column, VDD_AO
     - x 1996.60, 17.20, from y 7.34
     - x 1996.60, 17.20, from y 7.34
   * - East column, VSS
     - x 2014.88, 8.60, from y 97.65, the strip's top edge
     - x 2014.88, 8.60, from y 6.93

On the new layout the rail at y 98.28 carries at most 0.018 mA at its east end, and the east column's
VSS current goes down its strap and through TopVia2 to the strip's TopMetal2 strap. Every strap runs
to the core's top (y 1345.90 and 1346.31 um). The worst ratio of all now lies in the strip, on VSS
in the supply pin of ``u_regs.clamp$_DFFE_PP1P_`` at 429.17, 22.92 um. The worst static VSS drop fell
from 1.27% to 0.26% at 125 MHz, and the worst drop of all is now on VDD_PD (0.34%).

Results against release 1.11
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.11
     - Release 1.12
   * - Current density, worst of the limit, 115 / 125 MHz
     - 0.962 / 1.045 (3 segments over at 125 MHz)
     - 0.426 / 0.463 (0 over)
   * - Static IR drop, worst net, 115 / 125 MHz
     - VSS 1.17% / 1.27%
     - VDD_PD 0.31% / 0.34% (VSS 0.24% / 0.26%)
   * - Setup, sign-off, 115 / 125 MHz
     - +0.846 / +0.151 ns
     - +0.788 / +0.093 ns
   * - Setup with the fill's load, 115 / 125 MHz
     - +0.825 / +0.148 ns
     - +0.788 / +0.093 ns
   * - Hold, fast corner
     - +0.080 ns
     - +0.058 ns
   * - Power, 115 / 125 MHz
     - 40.82 / 44.37 mW
     - 38.97 / 42.35 mW
   * - Placed cells, cell area
     - 36,161, 714,772 um2
     - 36,500, 715,988 um2
   * - Wire length
     - 3.200 m
     - 3.202 m
   * - Least ``clk_cfg`` lead / lag, without the fill, over both grades
     - 0.460 / 0.599 ns
     - 0.436 / 0.607 ns
   * - Clock-pin slew, typical corner
     - 113 ps
     - 102 ps
   * - Flow's timer against sign-off, worst setup path
     - 3.5 ps
     - 29.9 ps (limit 30 ps)

The worst setup path is still a count store SRAM's read register (CS2 to ``read_data[15]``). The
power fell by 1.85 mW at 115 MHz in the same workload window, and the cause was not looked into. The flow's timer
reads that path 29.9 ps more pessimistic than sign-off, within the check's 30 ps but close to it; the
cause was not looked into.

The fill-timing planted fault
-----------------------------

The fault now draws fill at the kit's least space beside every wire of class ``critical`` in the
fill's nets file, 7,247 wires of 712 nets, and keeps the memories free of it as the fill does::

    fill_keepout_dropped: 7247 critical wires of build/flow/fill/nets.txt take 2643.1 um2 on Metal1, 29258.5 um2 on Metal2, 22902.2 um2 on Metal3, 83855.5 um2 on Metal4, 29689.2 um2 on Metal5
    func   slow   setup    0.093   0.093 (  0.093)   0.013 (  0.013)  -0.080  u_datapath.u_count_store.CS0.read_data[6]$_DFF_PN0_/D
    fill timing: FAIL clk_cfg may lead 0.773 and lag 0.273 ns at slow, under the published window

The worst path lost 0.080 ns and kept +0.013 ns, so the fault is caught by the phase window, not by
setup.

Checked outside the release run
-------------------------------

``make check-floorplan`` (a flow check of ``make ci``, not of ``make signoff``) failed on this
layout: the placement repair had put 8 inverters between the last flip-flops of chains 1 and 2 and
the output clamp, and the check's search stopped after 9 cells. Its search now follows repair
buffers and inverters without counting them (commit 6a7d8cf). The stitched DEF of that commit has
the same SHA-256 as the release build's, so the layout is unchanged. The scan shift through all 16
chains had passed on the final netlist in the release run (``gate-scan``).

Not checked
-----------

``make border-drc`` has no planted fault in the sign-off run; it was seen to fail on release 1.10's
layout. The hand-off views were not compared with release 1.11's beyond their own checks. The
decoupling capacitance and dynamic IR drop were not measured.
