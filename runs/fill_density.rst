Metal fill and density (release 1.7)
====================================

Release 1.7 is filled and meets the kit's density rules by itself. This record gives each layer's
density before any fill, the fill's design from those figures, the three fills that were tried, the
kit's extra rules on the filled GDS, and the timing with the fill. Where a figure is not from the
release 1.7 run (``runs/release_1.7.rst``), its run is named.

Density before the fill
-----------------------

Measured on release 1.6's GDS (``build/eco/flow/final.gds`` of that release) with
``scripts/density_figures.py``, which counts each layer as the kit's density deck does (drawn and
filler datatypes, less slits) over the die and in the 800 um windows every 400 um from the lower
left corner, with a last row and column flush with the top and right edges. The kit's deck on
release 1.5's GDS printed the same figures over the die to within 0.04%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Die
     - Windows
     - Kit's limits
   * - Activ
     - 34.60%
     - 31.83 to 37.51%
     - 35 to 55%, windows 25 to 65%
   * - GatPoly
     - 22.54%
     - 19.33 to 25.75%
     - at least 15%
   * - Metal1
     - 35.06%
     - 32.66 to 37.08%
     - 35 to 60%, windows 25 to 75%
   * - Metal2
     - 17.14%
     - 11.04 to 21.50%
     - 35 to 60%, windows 25 to 75%
   * - Metal3
     - 21.61%
     - 15.11 to 25.53%
     - 35 to 60%, windows 25 to 75%
   * - Metal4
     - 20.75%
     - 12.53 to 26.58%
     - 35 to 60%, windows 25 to 75%
   * - Metal5
     - 12.71%
     - 9.78 to 16.07%
     - 35 to 60%, windows 25 to 75%
   * - TopMetal1
     - 20.62%
     - 19.12 to 21.40%
     - 25 to 70%
   * - TopMetal2
     - 18.92%
     - 18.43 to 20.00%
     - 25 to 70%

The SRAM layouts alone hold Activ at 35 to 41%, GatPoly at 19 to 20%, Metal1 at 38 to 41%, Metal2
at 35 to 38%, Metal3 at 39 to 41% and Metal4 at 46 to 48% of their outlines, and nothing on Metal5
and above. With the SRAMs at 36% of the die, the logic area held about 6% of Metal2 and 11% of
Metal3, and Metal5 had only the routing and the SRAMs' straps.

Design of the fill
------------------

- Activ was 0.4% short over the die, GatPoly had room to spare. Activ fill can only stand where no
  cell is, 1 um from NWell and 1.1 um from GatPoly and contacts, and the rows are full of filler and
  decoupling cells. The SRAMs' 10 um halos, the channels between the SRAM stacks and the core's
  margin hold no rows, so 2 um squares 1.2 um apart stand there, 1.6 um clear of every cell (the
  largest of the kit's spacings from Activ fill to the device layers). No filler cell was removed,
  so the free sites and the spare reserve are as the layout left them. GatPoly is not filled.
- Metal1 was at the limit and Metal2 to Metal5 needed 14 to 22% more over the die. Metal1 to Metal4
  fill stays off the SRAM outlines, whose own layouts carry those layers, and Metal5 fill stands
  over them between their straps, since Metal5 could not reach 35% otherwise.
- TopMetal1 and TopMetal2 carry only the straps, and the chip routes between them, so they are not
  filled. The straps are 14 um wide every 50 um on TopMetal1 and 16 um every 56 um on TopMetal2
  instead, which keeps the published free widths of 36 and 40 um (PPMD floorplan manual, Power
  grid).
- The fill keeps 5 um from the block's pins and 1 um from the die's edge.

Three fills were tried before the one released. Each was judged on its densities, the kit's deck
and the timing with it.

.. list-table::
   :header-rows: 1

   * - Fill
     - Result
   * - 1. Metal shapes of 2 x 5 um at 1.2 um spacing wherever one fits whole, 1 um from other
       metal, on release 1.6's GDS
     - Metal2 24.3%, Metal3 27.5%, Metal4 30.6%, Metal5 29.7% over the die: short. The wires
       cut the free ground into strips in which few whole shapes fit.
   * - 2. All the free ground 1 um from other metal, in cells of at most 4.6 um, 0.6 um apart, on
       release 1.6's GDS (71 s)
     - every layer above its minimum (Metal2 39.05%, Metal3 37.23%, Metal5 49.48%), and the kit's
       main and density deck marked only TopMetal1 and TopMetal2, which the new straps answer. The
       extra rules marked 992 fill pieces narrower than 1 um across a jog (M2Fil.a1 672, M3Fil.a1
       166, M4Fil.a1 140, M5Fil.a1 14; 31 minutes, 4.1 GB). On release 1.7's first layout the fill
       added 63.5 pF, 6.8 pF of it on clock nets.
   * - 3. The same, dropping every piece that the kit's width or space check marks on the merged
       fill, and keeping 2.0 um from clock wires and 1.6 um from the wires of the paths with under
       0.3 ns of setup or 0.1 ns of hold, 0.5 um beyond clock wires above and below
     - 50.0 pF added, 2.9 pF on clock nets; 125 MHz setup 8 ps less, the fast phase lead 0.432 to
       0.488 ns; Metal3 35.78% over the die, 0.8% above its minimum
   * - 4. The same with 0.9 um on Metal2 and 0.8 um on Metal3 from other wires (released)
     - Metal2 37.34%, Metal3 37.16%; the extra rules, main rules, LVS and antenna clean on a layout
       one step before the release's (30 minutes, 7.9 GB)

Density after the fill (release 1.7)
------------------------------------

``make density-figures`` in the release 1.7 run (``runs/release_1.7.rst``), on release 1.7's GDS
before the fill (``final.gds``) and after it (``final_filled.gds``), counted as above:

.. list-table::
   :header-rows: 1

   * - Layer
     - Die before
     - Windows before
     - Die after
     - Windows after
     - Kit's limits
   * - Activ
     - 34.56%
     - 31.80 to 37.46%
     - 36.36%
     - 35.58 to 37.94%
     - 35 to 55%, windows 25 to 65%
   * - GatPoly
     - 22.51%
     - 19.18 to 25.92%
     - 22.51%
     - 19.18 to 25.92%
     - at least 15%
   * - Metal1
     - 34.98%
     - 32.63 to 37.08%
     - 41.77%
     - 40.11 to 43.75%
     - 35 to 60%, windows 25 to 75%
   * - Metal2
     - 17.28%
     - 11.02 to 21.64%
     - 36.80%
     - 30.81 to 36.94%
     - 35 to 60%, windows 25 to 75%
   * - Metal3
     - 22.24%
     - 15.45 to 25.98%
     - 37.09%
     - 32.37 to 39.25%
     - 35 to 60%, windows 25 to 75%
   * - Metal4
     - 20.82%
     - 12.31 to 26.49%
     - 41.65%
     - 36.15 to 43.32%
     - 35 to 60%, windows 25 to 75%
   * - Metal5
     - 12.56%
     - 10.18 to 15.20%
     - 46.85%
     - 38.66 to 51.75%
     - 35 to 60%, windows 25 to 75%
   * - TopMetal1
     - 28.68%
     - 27.71 to 29.65%
     - 28.68%
     - 27.71 to 29.65%
     - 25 to 70%
   * - TopMetal2
     - 26.26%
     - 25.96 to 28.00%
     - 26.26%
     - 25.96 to 28.00%
     - 25 to 70%

Every layer meets its limits over the die and in every window. Metal2 has the least margin, 1.80%
over the die; its lowest window (30.81%, at the west edge) is 5.8% above the window minimum. The
sign-off runs of both grades judged the same density rules with the kit's deck (``decks.density``),
0 markers. TopMetal1 and TopMetal2 are the straps of 14 um and 16 um (PPMD floorplan manual, Power
grid); on release 1.6's GDS, with straps of 10 um, they read 20.62% and 18.92%.

The fill stage (``make fill``) took 75 s in the release run: the nets' keep-outs from the routed
database, then the fill in KLayout.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill shapes
     - Fill area (um2)
     - Share of the die
   * - Activ
     - 14,547
     - 58,188
     - 1.80%
   * - Metal1
     - 18,266
     - 220,144
     - 6.79%
   * - Metal2
     - 53,405
     - 632,441
     - 19.51%
   * - Metal3
     - 40,655
     - 481,226
     - 14.85%
   * - Metal4
     - 55,187
     - 675,062
     - 20.83%
   * - Metal5
     - 76,928
     - 1,111,416
     - 34.29%

Free sites and spare reserve
----------------------------

The fill removes no filler or decoupling cell: Activ fill stands only outside the rows (the SRAMs'
halos, the channels and the core's margin), so the free sites of the layout are those that the
flow left, and the wells are unchanged. Counted from release 1.7's final DEF, filler cells cover
140,436 sites of 0.48 um (2,257 of sg13g2_fill_8, 23,744 of sg13g2_fill_4, 8,982 of sg13g2_fill_2
and 9,440 of sg13g2_fill_1) and decoupling cells 421,007 (57,209 of sg13g2_decap_8 and 5,136 of
sg13g2_decap_4). The fill stage writes only the GDS, so the database and the DEF after it, and
these counts, are the same. ``make spare-reserve`` in the release run, which uses
release 1.6's change once at every cluster of the always-on strip in turn (13 cases), found a free
spare of every kind within 136.6 um of every always-on flip-flop at worst (limit 150 um). The
farthest VDD_PD flip-flop is 135.0 um and the farthest always-on flip-flop 122.2 um from a spare
cluster of its domain (``make spares``).

The kit's extra rules
---------------------

The sign-off command leaves the kit's extra DRC rules out of a ``--release`` run of a block of
over 10,000 cells, whatever the configuration says. So ``make signoff`` judges them on the same
filled GDS in a run of each configuration of its own, without ``--release`` (``signoff run
CONFIG --only drc`` with its own ``--out``), timed by ``/usr/bin/time -v``. In the release 1.7 run:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Run time
     - Threads
     - Peak memory
   * - ``signoff/ppmd.toml``
     - ``drc`` PASS, 862 rules and the density rules, 0 markers
     - 24 min 26 s
     - 4
     - 4.0 GB
   * - ``signoff/ppmd_125.toml``
     - ``drc`` PASS, 862 rules and the density rules, 0 markers
     - 56 min 18 s
     - 2
     - 7.5 GB

No marker was left, in the block's shapes or in the kit's cell layouts. The SRAMs are black boxes
in every run of the deck, so their own layouts were not judged by the extra rules (nor by the main
rules). The release runs themselves ran 590 rules and the density rules, 0 markers.

Timing with the fill
--------------------

Sign-off extracts its parasitics from the database, and the fill stands only in the GDS: the
command's help says that parasitics are extracted afresh on the flat layout (``signoff help
timing``), and the extraction scripts of the release runs (``parasitics/CORNER.tcl`` in each run's
folder) read the routed database, ``layout/final.odb``, which holds no fill. The fill's load is therefore not in sign-off's timing, and ``make fill-timing`` estimates
it: ``scripts/fill_parasitics.py`` finds, for every net, the fill beside its wires on their layer
and above and below them, takes the fill as grounded, and adds that capacitance to sign-off's
parasitics of each corner, scaled by the corner's factor; OpenROAD's timer then times every
endpoint in ``func``, ``pdoff`` and ``shift`` at the slow, typical and fast corners of both grades,
with and without the fill, and the ``clk_cfg`` phase window. It fails on any negative slack, on a
base figure that differs from sign-off's, or on a phase below the published window, and it was
seen to fail on bad inputs (a wrong parasitics file, a window set above the layout's).

The fill adds 53.96 pF over 36,194 nets (nominal, before each corner's factor), 3.13 pF of it on
3,212 clock nets; the most on one net is 76.6 fF. In the release run:

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup, sign-off (ns)
     - Setup with fill (ns)
     - Hold, sign-off (ns)
     - Hold with fill (ns)
     - Phase lead, lag with fill (ns)
   * - 115 MHz
     - +0.519 (slow, ``func``)
     - +0.456 (slow, ``func``, ``scan_out[0]``)
     - +0.056 (fast)
     - +0.065 (fast)
     - 0.414 (fast), 0.720 (fast)
   * - 125 MHz
     - +0.058 (slow, ``func``)
     - +0.042 (slow, ``func``, CS3's read register)
     - +0.056 (fast)
     - +0.065 (fast)
     - 0.414 (fast), 0.602 (slow)

The published window is 0.306 ns lead and 0.507 ns lag, so it holds with the fill at every corner
of both grades. The fill's cost on each port group is in the hand-off's ``ppmd_fill.txt`` and in
the PPMD integration manual, Metal fill and density.

Activ at a smaller die
----------------------

The die is to shrink by 15%, from 2198.4 x 1474.2 um (3,240,881 um2) to about 2029.44 x 1353.24 um
(2,746,000 um2), with the same SRAMs, halos, channels and logic. The 494,881 um2 that go are free
rows, which hold decoupling cells and filler. Activ must then stay at 35.5% or more over the die and
in every 800 um window, and it must be judged before detailed routing. Every figure in this section
comes from release 1.7's build (stage databases, final DEF and GDS), counted as in Density before the
fill.

Estimate before detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make activ-estimate`` reads a stage database before detailed routing (``10_groute.odb`` unless
``ACTIV_STAGE`` names another) and places the decoupling cells and the filler with the procedures
of the detailed-route stage (``place_decaps`` and ``place_filler``). It then merges the DEF with the
cell layouts by ``flow/gds.py``, draws the Activ fill alone by ``flow/fill.py`` and counts Activ with
``scripts/density_figures.py``. It fails when the die or the worst window is under ``ACTIV_LEAST``
(35.5%). No antenna diode exists before routing, so filler stands in the few sites that the
router's diodes and the ECO round take later (206 sites in release 1.7).

On release 1.7's ``10_groute.odb``, with the flow as released:

.. code-block:: text

   decaps: 9933 in AO_SOUTH, 1807 in AO_WEST, 3710 in AO_EAST, 46895 in PD
   fill: Activ 18191 shapes 72764 um2 2.25% of the die in 5 s
   activ estimate: die 36.80% worst window 36.06% (limit 35.5%)

The routed and filled release reads 36.36% over the die and 35.58% in its worst window. The cells
are the same in both: before the fill, the estimate's GDS and the released ``final.gds`` read 34.56%
with the same 62,345 decoupling cells. The 0.44% lies in the Activ fill alone, 72,764 um2 in the
estimate against 58,188 um2 released. The fill kept 1.6 um from every instance of the top cell, and
the routing's vias are instances there (329,812 in the final GDS, 35,826 of the power grid before
routing). They hold no device layer, yet 4,729 squares of the released fill were lost to them. With
via cells ignored, ``flow/fill.py`` draws the same 19,276 squares (77,104 um2) on both layouts, so
the estimate read high only because of that keep-out. The remedy below ignores via cells, and the
estimate then matches the routed layout. With the new fill, the estimate on ``10_groute.odb`` with
the released decaps reads 41.459% and the routed ``final.gds`` 41.461%.

With ``ACTIV_LEAST=36.9`` the target failed:

.. code-block:: text

   activ estimate: die 36.80% worst window 36.06% (limit 36.9%)
   activ estimate: under the limit, the worst window at 0, 674 um
   make: *** [flow/fill.mk:52: activ-estimate] Error 1

A missing stage database stops it at once. The target took 88 s at 4 threads, 68 s of that in the
density count and 4 s in placing the cells.

Activ by cell
~~~~~~~~~~~~~

Activ is counted as the kit's density rule counts it (1/0, 1/20 and 1/22) inside each cell's
outline, from the kit's cell and SRAM layouts (``scripts/activ_by_master.py``). The substrate taps
reach 0.15 um past the row edges, where abutting rows share them, so only the part inside the
outline is counted. The logic is every other cell placed in release 1.7's final DEF.

.. list-table::
   :header-rows: 1

   * - Cell
     - Outline (um2)
     - Activ
     - Placed in release 1.7
   * - sg13g2_decap_8
     - 12.70
     - 42.15%
     - 57,209
   * - sg13g2_decap_4
     - 7.26
     - 40.81%
     - 5,136
   * - sg13g2_fill_8
     - 14.52
     - 28.79%
     - 2,257
   * - sg13g2_fill_4
     - 7.26
     - 26.37%
     - 23,744
   * - sg13g2_fill_2
     - 3.63
     - 21.52%
     - 8,982
   * - sg13g2_fill_1
     - 1.81
     - 15.70%
     - 9,440
   * - Logic
     - 726,440 in all
     - 42.85%
     - 36,685
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 150,102
     - 35.12%
     - 6
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 50,489
     - 41.00%
     - 4
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 28,127
     - 37.88%
     - 2

A site of 0.48 um holds 0.765 um2 of Activ under a decap_8, 0.740 um2 under a decap_4, 0.478 um2
under a fill_4 and 0.285 um2 under a fill_1. The free rows of release 1.7 (decoupling cells and
filler) hold 37.9% Activ, and their decoupling cells alone 42.1%.

Denser Activ fill
~~~~~~~~~~~~~~~~~

The kit's rules for Activ fill, from its main and extra DRC rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Value (um)
   * - AFil.a, largest fill width
     - 5.0
   * - AFil.a1, least fill width
     - 1.0
   * - AFil.b, least fill space
     - 0.42
   * - AFil.c, space to Cont and GatPoly
     - 1.1
   * - AFil.c1, space to Activ
     - 0.42
   * - AFil.d, space to NWell and nBuLay, and NWell enclosure
     - 1.0
   * - AFil.e, space to TRANS
     - 1.0
   * - AFil.i, space to the edges of PWell:block
     - 1.5
   * - AFil.j, nSD:block and SalBlock enclosure inside PWell:block
     - 0.25

The fill now takes its free ground in cells of 4.8 um, 0.42 um apart, and drops pieces that break
the least width or space, as the metal fill does. Open ground is covered by (4.8 / 5.22)^2 = 84.6%.
The kit checks the largest width by shrinking the fill by 2.5 um from each side, so 4.8 um keeps
0.2 um below it. The fill keeps 1.1 um from each cell's bounding box, where 1.6 um was kept before.
That box takes in the NWell that reaches 0.39 um past a standard cell's outline and 0.225 um past an
SRAM's, so 1.1 um also holds the 1.0 um to NWell. The layout holds no PWell:block, TRANS or nBuLay,
whose spaces are larger. Via cells no longer keep the fill off.

On release 1.7's ``final.gds``, Activ fill alone:

.. list-table::
   :header-rows: 1

   * - Activ fill
     - Shapes
     - Area (um2)
     - Share of the die
   * - Released: 2 um squares 1.2 um apart, 1.6 um from every instance
     - 14,547
     - 58,188
     - 1.80%
   * - The same with via cells ignored
     - 19,276
     - 77,104
     - 2.38%
   * - 4.8 um cells 0.42 um apart, 1.1 um from every cell, via cells ignored
     - 13,089
     - 223,649
     - 6.90%

The new fill covers 84.1% of its free ground of about 266,000 um2. The kit's deck was run on
release 1.7's ``final.gds`` with the new Activ fill (KLayout, 4 threads):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Main deck, Activ:filler table (AFil.c, AFil.c1, AFil.d, AFil.e, AFil.j), whole layout
     - passed, 0 markers, 13,089 fill polygons read, no PWell:block, TRANS or nBuLay; 63 s, 6.2 GB
   * - Extra rules (AFil.a, AFil.a1, AFil.b, AFil.i) on the fill alone
     - 0 markers, 4 s
   * - Off-grid and angle tables on the fill alone
     - 0 markers, 4 s
   * - Main deck, Activ:filler table, fill 0.5 um from the cells
     - failed, AFil.c 4 and AFil.d 1 markers
   * - Extra rules on 5.4 um fill cells
     - AFil.a 4,375 markers

The extra rules read only the fill and PWell:block, which the layout does not hold, so the fill
alone serves for them. The rest of the main deck, the density deck, LVS and the metal fill were not
run with the new Activ fill, and sign-off was not run. The fill's load estimate counts metal fill
only, so the new Activ fill's coupling to the wires above it was not estimated.

Decoupling cells in place of filler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/decap_room.py`` reads the stretches of decoupling cells and filler in a DEF. On release
1.7's final DEF:

.. code-block:: text

   decap room: 19586 stretches of decaps and filler, 140436 filler sites, 124754 of them kept at the stretches' ends
   decap room: 15791 filler sites beyond the reserve; decaps take 421007 sites, 420863 packed widest first, 430936 in the best mix

Past the 4 sites kept at each end, no filler run is 4 sites long except in two stretches, so no
decap_4 fits in a run of filler alone, and the kit has no decap_2. The filler beyond the reserve is
what a decap_8 of 7 sites leaves when it is placed widest first, up to 3 sites a stretch. A mix with
more decap_4 covers whole every stretch with 18 sites or more past its reserve, so ``place_decaps`` now takes the mix
that covers the most sites, with the wider cell on a tie. The reserved sites are unchanged. On
``10_groute.odb``:

.. list-table::
   :header-rows: 1

   * - Decaps
     - decap_8
     - decap_4
     - Decap sites
     - Filler sites
     - Activ of the stretches (um2)
   * - Widest first (release 1.7)
     - 57,209
     - 5,136
     - 421,007
     - 140,642
     - 386,135
   * - Best mix
     - 47,132
     - 25,290
     - 431,084
     - 130,565
     - 388,266

The mix adds 2,131 um2 of Activ (0.07% of the die), and at 35.475 fF a decap_8 and 17.921 fF a
decap_4 (Release 1.5, Decoupling cells) it holds 2,125.2 pF instead of 2,121.5 pF. The domains take 10,798
decoupling cells in AO_SOUTH, 2,526 in AO_WEST, 4,122 in AO_EAST and 54,976 in PD.

The reserve holds 89% of the filler sites, and in release 1.7 the router's diodes and the ECO round
took 206 of them. With 2 sites at each end, the best mix would cover 482,781 sites, about 14,900 um2
more Activ at 0.765 against 0.478 um2 a site. Two sites (0.96 um) no longer take an antenna diode
(1.44 um) or a sg13g2_buf_1, and the Activ fill alone leaves the smaller die well above its limit, so
the reserve stays at 4 sites.

The smaller die
~~~~~~~~~~~~~~~

With the remedy, ``make activ-estimate`` on release 1.7's ``10_groute.odb`` printed:

.. code-block:: text

   decaps: 10798 in AO_SOUTH, 2526 in AO_WEST, 4122 in AO_EAST, 54976 in PD
   decaps and filler: 47132 sg13g2_decap_8, 25290 sg13g2_decap_4, 2266 sg13g2_fill_8, 23775 sg13g2_fill_4, 5462 sg13g2_fill_2, 6413 sg13g2_fill_1
   fill: Activ 13089 shapes 223649 um2 6.90% of the die, 84.1% of its free ground, in 1 s
   activ estimate: die 41.52% worst window 40.30% (limit 35.5%)

The smaller die is not laid out, so its figures are scaled from these. The 494,881 um2 removed take
their Activ with them, either at the free rows' mix (37.89% before the remedy, 38.10% after it) or as
decoupling cells alone (42.08% and 41.83%). The second is the likelier, because every stretch keeps
its reserved sites and the count of stretches follows the logic, not the die. The halos, channels
and margin keep their fill. The worst window is taken at the die's figure less the gap seen on the
full die (0.78% released, 1.22% with the remedy), which is only a rough guide.

.. list-table::
   :header-rows: 1

   * - Layout
     - Die
     - Worst window
   * - Release 1.7, routed and filled
     - 36.36%
     - 35.58%
   * - Estimate on 10_groute, release 1.7's flow
     - 36.80%
     - 36.06%
   * - Release 1.7's final GDS with the new Activ fill
     - 41.46%
     - 40.23%
   * - Estimate on 10_groute with the remedy
     - 41.52%
     - 40.30%
   * - 2,746,000 um2, release 1.7's flow, decaps removed
     - 35.33%
     - about 34.6%
   * - 2,746,000 um2, release 1.7's flow, the rows' mix removed
     - 36.08%
     - about 35.3%
   * - 2,746,000 um2, remedy, decaps removed
     - 41.47%
     - about 40.2%
   * - 2,746,000 um2, remedy, the rows' mix removed
     - 42.14%
     - about 40.9%

With release 1.7's flow, the smaller die loses 208,262 um2 of Activ (187,518 um2 at the rows' mix)
and ends under 35.5% over the die or in its worst window. The remedy gains back 165,461 um2 of Activ
fill (6.03% of the smaller die), 18,916 um2 of it from ignoring the via cells and 146,545 um2 from
the denser pattern and the closer margin, and 2,131 um2 (0.08%) from the decoupling cells' mix. The
highest window is then 43.6%, under the kit's 65%, and the die under its 55%.

Metal fill at a smaller die
---------------------------

The first routed layout of the smaller die (2029.44 x 1353.24 um, 2,746,319 um2) was filled with
release 1.7's settings. Metal2 ended at 33.16% and Metal3 at 34.86% over the die, under the kit's
35%. The SRAM outlines take 42.26% of the die, against 36% before, and over them Metal1 to Metal4
are the SRAMs' own (Metal2 at 37.4% and Metal3 at 40.8% of the outlines), so the fill must raise the
logic area. There, drawn Metal2 covers 4.23% of the die and Metal3 8.27%, and the keep-outs around
clock and critical wires take 12.12% (Metal2) and 13.37% (Metal3). Fill over the SRAMs is allowed
only on Metal5, which holds none of their shapes and already stands at 47.84%.

Each lever was measured with the fill's own method on this layout, one layer at a time. Free ground
is the die less the wires widened by the space, the SRAMs, the keep-outs, the pins and the edge.

.. list-table::
   :header-rows: 1

   * - Layer
     - Space to wires
     - Free ground
     - Cells 4.6 um, 0.6 um apart
     - Cells 4.58 um, 0.42 um apart
     - Cells 4.8 um, 0.42 um apart
   * - Metal2
     - 0.9 um
     - 19.81%
     - 33.16% (window 28.77%)
     - 34.18% (29.57%)
     -
   * - Metal2
     - 0.6 um
     - 24.78%
     - 36.35% (32.57%)
     - 37.68% (33.66%)
     -
   * - Metal2
     - 0.5 um
     - 26.96%
     -
     - 38.98% (35.22%)
     - 39.04% (35.37%)
   * - Metal2
     - 0.42 um
     - 28.72%
     -
     - 39.80% (36.18%)
     - 39.79% (36.27%)
   * - Metal3
     - 0.8 um
     - 14.43%
     - 34.86% (29.55%)
     - 35.64% (30.19%)
     -
   * - Metal3
     - 0.6 um
     - 17.11%
     - 36.28% (31.55%)
     - 37.19% (32.43%)
     -
   * - Metal3
     - 0.5 um
     - 18.80%
     -
     - 37.90% (33.44%)
     - 38.04% (33.35%)
   * - Metal3
     - 0.42 um
     - 20.52%
     -
     - 39.19% (35.30%)
     - 39.30% (35.17%)

Smaller cells lose ground, because their gaps take a larger share: cells of 2.58 um, 0.42 um apart,
gave Metal2 34.74% and Metal3 35.40% at 0.6 um. The pieces dropped for the width and space checks
are 0.2 to 0.5% of the die. Metal2 and Metal3 now keep 0.6 um from the wires, the largest space
that gives both 37% over the die, in cells of 4.8 um at the kit's least fill space of 0.42 um,
like the Activ fill. The keep-outs around clock and critical wires and the other layers are
unchanged. The fill in KLayout, run as ``make fill`` runs it on this layout's list of nets, took 60 s:

.. code-block:: text

   fill: Metal2 48218 shapes 485344 um2 17.67% of the die, 71.3% of its free ground, in 12 s
   fill: Metal3 30940 shapes 325038 um2 11.84% of the die, 69.2% of its free ground, in 6 s

``make density-figures`` on the layout before and after:

.. list-table::
   :header-rows: 1

   * - Layer
     - Unfilled
     - Release 1.7's fill
     - New fill
     - New fill, windows
   * - Metal1
     - 33.87%
     - 41.58%
     - 41.58%
     - 40.40 to 43.74%
   * - Metal2
     - 20.05%
     - 33.16%
     - 37.73%
     - 33.80 to 37.67%
   * - Metal3
     - 25.50%
     - 34.86%
     - 37.33%
     - 32.39 to 39.75%
   * - Metal4
     - 23.98%
     - 40.18%
     - 40.18%
     - 37.70 to 40.43%
   * - Metal5
     - 14.65%
     - 47.84%
     - 47.84%
     - 39.93 to 51.37%

Activ reads 41.51% (windows 40.54 to 44.82%) with the denser Activ fill. The kit's deck, run on the
filled GDS with 4 threads, marked nothing. The density deck printed Metal2 37.73% and Metal3 37.33%
with no Mn.j, Mn.k, MFil.h or MFil.k marker (293 s). The metal filler table (MFil.c, 0.42 um to
metal, and MFil.a2, 5 um largest fill) gave 0 markers (277 s). The extra rules on the fill alone
gave 0 M1Fil to M5Fil width, space and TRANS markers, since the layout holds no TRANS. A Metal2
filler shape 0.5 um wide gave one M2Fil.a1 marker there.

Metal2 and Metal3 stay under 37% in their lowest windows, which are held down by the keep-outs, and
even the kit's 0.42 um would leave them at 36.27% and 35.17%. Every window is well above the kit's
25%. The closer fill adds load to the wires next to it, which has not been estimated yet. The main
deck, LVS and sign-off were not run on this fill.
