Area recovery (release 1.8)
===========================

Release 1.8 lays out release 1.7's logic (revision 1.4) anew in an outline 15% smaller: a die of
2029.44 x 1353.24 um (2,746,321 um2) in place of 2198.40 x 1474.20 um (3,240,881 um2), at the same
1.5:1 aspect ratio, with the same pins on the same edges in the same order. This record gives the
figures measured on release 1.7's layout, the floorplan derived from them, each attempt with its
cause and result, and the die area, power, IR drop, current density, decoupling and spares before
and after. The derivation itself is in the floorplan manual (PPMD floorplan and power grid, Outline
and Macros).

Release 1.7 as measured
-----------------------

``scripts/region_use.py`` (``make region-use``) reads a final DEF, its netlist and the LEFs, derives
the regions from the macros' placed boxes and the fences, and gives each region's row area, its
logic cells by unit (unnamed cells take the unit that most of their named neighbours have), and the
decoupling cells and filler in it. Its output on release 1.7's final DEF is
``runs/region_use_release_1.7.txt``, and on release 1.8's ``runs/region_use_release_1.8.txt``.

.. list-table:: Release 1.7, logic by region (um2)
   :header-rows: 1

   * - Region
     - Rows
     - Logic
     - Use
   * - Logic band (y 512.84 to 859.40)
     - 730,944
     - 364,130
     - 49.8%
   * - Count store channel
     - 164,342
     - 84,110
     - 51.2%
   * - LLR and posterior channel
     - 189,523
     - 98,467
     - 52.0%
   * - East of the count store (weight unit, log tables)
     - 133,536
     - 52,322
     - 39.2%
   * - West of the count store (escape)
     - 54,920
     - 17,582
     - 32.0%
   * - West of the LLR buffer
     - 144,102
     - 41,111
     - 28.5%
   * - East of the LLR buffer (escape)
     - 37,175
     - 7,219
     - 19.4%
   * - Always-on strip
     - 198,568
     - 55,927
     - 28.2%
   * - All rows
     - 1,745,123
     - 726,440
     - 41.6%

The SRAMs took 1,158,825 um2, their halos 200,422 um2 and the five gaps between macros side by side
64,029 um2. The count store's upper gap carried no route. The global routes used 31 to 39% of the
count store channel's end tracks on Metal3 and Metal5, 41 to 47% of the LLR and posterior channel's,
and 42 to 62% of the lower gaps' Metal2 and Metal4 tracks (``reports/channel_ends.txt`` of the
release build). The strip's logic used 28.2% of its rows, 62 to 66% in the 200 um slices at each end
where the feed-through's columns stand.

Attempts
--------

Each attempt was judged at placement and global route (overflow, channel use, worst paths at slow
with sign-off's capacitance factor), and only one without overflow was routed. The flow runs in
about two minutes at 8 threads from synthesis to GDS; the placement repeats exactly at a fixed thread
count, and any change of the netlist or the floorplan moves every cell.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change and cause
     - Result
   * - 1
     - log tables side by side on POST1, channels 100 and 110 um, gaps 100 um
     - placement repair had put inverter pairs into the datapath reset's tree, so the clock tree stage
       kept its 120 buffers in chains: -1.00 ns after repair. With the placement repairs kept off the
       wide nets' trees, -0.67 ns, and one gcell edge over at the posterior gap (Metal2 94%)
   * - 2
     - south block's gaps 140 um, the count store's upper gap 20 um
     - -0.15 ns after repair, 23 edges over at the west side of the posterior gap in the 110 um channel
   * - 3
     - LLR and posterior channel 137.5 um again
     - 3 edges over at that channel's east end (Metal3 101%), where the posterior buffer's and the
       count store's logic crowded the escape by the ports
   * - 4
     - south gaps and east escape 120 um each
     - 3 edges over at the same place
   * - 5
     - log tables on POST0
     - no overflow (0.2% of the die over 100%); a trial sign-off of both grades without the new supply
       sources: setup +0.731 ns (115 MHz) and +0.036 ns (125 MHz), hold +0.054 ns. The strip's last
       spare cluster stood 20 um from its east end, 158 to 170 um from the nearest always-on chain net
       (``make spares`` failed)
   * - 6
     - strip clusters centred on the strip
     - one edge over at the posterior gap; with gaps 140 and escape 110 um, one edge over at the
       channel's east end
   * - 7
     - global route holds back 30% of Metal2, not 40%
     - no overflow; routed; the flow's timer read -0.190 ns at 8.0 ns after the ECO round, on a path
       from the datapath reset's launch through the tree and a register's clear arc. Hold repair had
       put 1.2 ns (at slow) of delay cells on the reset tree's root for removal checks that missed
       by 0.22 ns at fast
   * - 8
     - a chain of buffers at the reset tree's root, grown until the removal checks at fast keep the
       repair's margin (9 buffers, -0.223 to +0.130 ns)
     - no overflow; -0.112 ns in the flow's timer after the ECO round. Sign-off (recording runs,
       later stopped): setup +0.746 ns (115 MHz) and +0.051 ns (125 MHz), hold +0.062 ns, but the
       phase window's lag at 125 MHz slow was 0.499 ns against the published 0.507 ns, on the LLR
       outputs' paths from the clamp register through the clamp enable's tree, where the ECO round's
       setup repair had left an inverter of drive 1 on four clamps and a buffer of drive 1 before it
   * - 9
     - the ECO round sizes the inverters and buffers of drive 1 and 2 on paths that its setup repair
       leaves under the margin up to drive 4 in place (17 cells), and repairs again
     - the same placement and routes; +0.051 ns in the flow's timer after the ECO round with the
       phase window's margins. The recorded and released layout

Two changes were tried and left. With the south block's gaps and escape at 120 um and Metal2 held
back 30%, the router's antenna repair placed a diode outside its fence and the detailed route stage
stopped (DPL-0033). Holding the south edge's first pin 20 um from the corner (it stands 19.20 um
from it) moved the placement so that one gcell edge overflowed, and was taken back.

Release 1.8 against release 1.7
-------------------------------

The figures of release 1.8 come from the recording runs of the released layout (Recording runs,
below) unless the row names another run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.8
   * - Die
     - 2198.40 x 1474.20 um, 3,240,881 um2
     - 2029.44 x 1353.24 um, 2,746,321 um2 (-15.3%)
   * - Core, and cells and SRAMs in it after routing
     - 3,193,634 um2, 59.0%
     - 2,702,788 um2, 70.0%
   * - Rows, logic in them
     - 1,745,123 um2, 41.6%
     - 1,254,507 um2, 58.3%
   * - Wire length
     - 3.508 m
     - 3.227 m
   * - Power at the workload, 115 and 125 MHz
     - 39.76 and 43.21 mW
     - 38.95 and 42.33 mW (clock 9.58, registers 13.54, logic 4.34, SRAMs 11.49 mW at 115 MHz)
   * - Setup slack at slow, 115 and 125 MHz
     - +0.519 and +0.058 ns
     - +0.806 and +0.120 ns
   * - Hold slack at fast
     - +0.056 ns
     - +0.062 ns
   * - Static IR drop at the workload, 115 and 125 MHz
     - 0.70% and 0.76%
     - 0.64% (7.7 mV) and 0.69% (8.3 mV)
   * - Port registers from their mean clock arrival, clock-pin slew
     - 241 ps, 133 ps
     - 255 ps, 69 ps
   * - Spare cells and ties, share of the placed cells
     - 1,001 and 365 in 107 clusters, 2.7% and 1.0% of 36,685
     - 903 and 327 in 92 clusters, 2.4% and 0.9% of 38,042
   * - Decoupling cells, VDD_PD
     - 42,855 decap_8 and 4,040 decap_4, 1.593 nF
     - 8,103 decap_8 and 10,320 decap_4, 0.472 nF
   * - Decoupling cells, VDD_AO
     - 14,354 decap_8 and 1,096 decap_4, 0.529 nF
     - 10,735 decap_8 and 4,903 decap_4, 0.469 nF
   * - VDD_PD decoupling charge at 5% droop against one ``clk_core`` edge's charge at 115 MHz
     - 95.6 against 146.6 pC (0.65)
     - 28.3 against 139.4 pC (0.20)
   * - VDD_AO, the same
     - 31.7 against 29.0 pC (1.09)
     - 28.1 against 28.0 pC (1.01)
   * - Current density of the grid at 1.25 times the workload, worst ratio, 115 and 125 MHz
     - 0.605 and 0.657
     - 0.550 and 0.598 (VSS, Metal1, at the strip's edge by the east column)
   * - Activ over the die with the fill, worst 800 um window
     - 36.36%, 35.58%
     - 41.76%, 40.79% (the same on the stage before detailed routing, ``make activ-estimate``)

Recording runs
--------------

Both configurations ran with ``--record`` on commit 03b8ec3, each in a clone of its own whose build
held the layout of that commit (final DEF ``2ad0d998634cf7ab...``) and its fill. Both ended in
SIGNOFF PASS: ``signoff/ppmd.toml`` with 31 passed and the 13 planted faults among them, and
``signoff/ppmd_125.toml`` with 30 passed. Their figures went into ``runs/signoff.csv`` (commit
3a18456) before the release run. Two earlier recording runs were stopped: one on attempt 7's layout,
once attempt 8 had found the reset tree's delay cells, and one on attempt 8's, once its 125 MHz
phase window had read 0.499 ns of lag.

What the smaller die costs
--------------------------

The rows that the smaller die gave up held decoupling cells and filler, so the VDD_PD decoupling
cells fell from 1.593 to 0.472 nF: 28.3 pC at a 5% droop against the 139.4 pC that one ``clk_core``
edge draws from VDD_PD in the workload (``scripts/decap_figures.py`` on the 115 MHz run's power
table, an estimate and no sign-off check). The decoupling cells now take the mix of decap_8 and
decap_4 that covers the most sites, so that stretches too short for a decap_8 no longer stay filler.
Dynamic IR drop, which would show what the smaller decoupling costs, was not run; the static drop
fell to 0.64% at 115 MHz with the shorter straps. The spares fell from 1,001 to 903 cells, 2.4% of
the placed cells against 2.7%, since the smaller die holds fewer grid points and the strip is
shorter, and every flip-flop still lies within 135.3 um of a cluster of its domain. The Activ fill,
denser and closer to the cells, more than makes up the Activ that the decoupling cells took with
them (``runs/fill_density.rst``, Activ at a smaller die). Metal2 and Metal3 fill stands 0.6 um from
the wires, where it stood 0.9 and 0.8 um, and its estimated cost at 125 MHz is 0.024 ns of setup.
