PPMD floorplan and power grid
=============================

The block is a rectangle with a 1.5:1 aspect ratio, long west to east. Its core was sized in
release 1.3 so that the cells of that synthesized netlist (505,218 um2 with ``LANES`` = 64) and the
twelve SRAMs (1,158,825 um2) filled 52% of it. The chip takes every later release in the same
outline and pins, so the outline is now fixed at those figures, and the floorplan script derives
every place below from it.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value (um)
   * - Core area
     - release 1.3's: (cells + macros) / 0.52, height rounded to two rows
     - 2188.80 x 1459.08
   * - Die
     - core plus 4.80 east and west, 7.56 north and south
     - 2198.40 x 1474.20
   * - Site and row
     - ``CoreSite``
     - 0.48 x 3.78

The core margin is one site grid step in x and two rows in y, so that the core starts on the row grid.

Domains
-------

Cells of ``u_datapath`` and the SRAMs are on VDD_PD. All other cells are on VDD_AO. Each domain is a
fence. Cells of the synthesized netlist take their fence from their names. Cells that the flow adds
(buffers, repair cells, clock trees, ties) take theirs from the netlist cells around them, anew
before every legalization, because repair moves such cells between nets:

* a cell behind a switched cell, directly or through other added cells, is switched, since the
  netlist leads every datapath output through a clamp;
* otherwise a cell with any always-on load other than a clamp's data input is always-on, in the
  fence of most of those loads, so that no always-on cell hangs on the switched supply, and a cell
  that drives a port stands in the always-on fence at its edge;
* the rest serve switched loads only and are switched.

An antenna diode joins the domain of its net, because its anode goes to its rail and would feed a
switched rail from an always-on net while VDD_PD is off. Fill takes the fence that it stands in. A net
from the always-on side that also reaches the datapath gets a buffer of its own in PD for those
loads, so that repair never builds one tree for both domains, and the netlist's inverters and
buffers that read the other domain's signals are held, since the setup repair once chained an
always-on inverter into a switched one to feed always-on loads. The flow's repairs keep the logic
as synthesized for the same reason. The log of every stage counts the cells of each fence.

.. list-table::
   :header-rows: 1

   * - Fence
     - Place (um)
     - Content
   * - AO south strip
     - full width, y 7.56 to 98.28 (24 rows)
     - register block, power control, feed-through, clamps of status and access data
   * - AO west column
     - x 4.80 to 24.96
     - ``u_iso_cnt_ready`` and its port buffer
   * - AO east column
     - x 2153.76 to 2193.60
     - ``u_iso_llr_*``, ``u_iso_post_ready`` and their port buffers
   * - PD
     - x 26.88 to 2151.84, from the strip to the north edge
     - datapath and SRAMs

The strip ends on a VSS rail, so the two domains share only ground at that border. Rows are split
1.92 um wide at the west and east borders of PD, so that no VDD rail runs from one domain into the
other.

Macros
------

Macros are not rotated. Every macro has a halo of 10 um, kept free by a placement blockage and by the
rows cut around it. Macros side by side stand 100 um apart, and the gaps between them hold no rows,
so that neither cells nor rails and their vias take the tracks of the wires that cross the blocks
there. The 64x64 SRAMs of the means stand 20 um below the lower count store row.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Rule
   * - CS0, CS1
     - N
     - 127.14, 1266.30 and 1011.78, 1266.30
     - north edge less the halo, west end 100 um east of PD
   * - CS2, CS3
     - FS
     - 127.14, 952.56 and 1011.78, 952.56
     - 120 um channel below CS0 and CS1
   * - MEAN0, MEAN1
     - N
     - 127.14, 869.40 and 1011.78, 869.40
     - 20 um below CS2 and CS3, back to back with them
   * - LT0, LT1
     - N
     - 1905.54, 1338.12 and 1905.54, 1179.36
     - east end of PD less the halo, one above the other 40 um apart
   * - LLR0, LLR1
     - FS
     - 383.46, 109.62 and 1267.62, 109.62
     - strip plus the halo, east end 100 um west of PD's east border
   * - POST0, POST1
     - N
     - 383.46, 438.48 and 1267.62, 438.48
     - 140 um channel above LLR0 and LLR1

The log tables stand side by side only where the outline leaves 593.6 um for them (two tables of
236.8 um, the 100 um gap and two halos) between the count store's halo and the east border of PD. At
this outline it leaves 335.6 um, so they stand one above the other, and LT0's pins face a 40 um
channel. The logic band between the two macro blocks runs from y 512.84 to 859.60.

Both channels open at both ends. The count store channel is 122.4 um high and has 100.3 um to the
west of the block, the LLR and posterior channel is 137.5 um high and has 99.7 um to the east, toward
the ports. Their widths and the gaps between macros come from the global routes (see Routing).

Pins
----

Signal pins are on Metal3 at the west and east edges and on Metal2 at the south edge, at least
1.68 um apart and 20 um from the corners.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Range
   * - West
     - ``cnt_*``
     - height of the logic band
   * - West
     - ``tag_in_*``
     - from the south edge to 20 um below the band
   * - East
     - ``llr_*``, ``post_*``
     - from the top of LLR0 to the top of the band
   * - East
     - ``tag_out_*``
     - from the south edge to 20 um below the top of LLR0
   * - South
     - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``
     - 200 um about the middle
   * - South
     - AXI4-Lite, ``irq``, power control, test and scan ports
     - full width

Pins are placed in the floorplan, again after the first global placement and once more after the
scan chains are stitched, each time toward the cells that they meet.

Placement
---------

The feed-through stages stand at the ends of the strip, stage 1 at the west and stage 2 at the east,
in columns ordered as their pins, and they are held there while the timed placement runs. The
strip's cell density is capped at 30% while it is placed, since the always-on logic otherwise
crowds into the middle of the strip and its wires overflow there. Nets of 200 loads and more get a
tree of buffers by location ahead of repair.

Each port buffer of the switched domain is placed at that domain's edge nearest its port before
legalization. Left to the placer, the scan inputs' buffers stood up to 360 um inside PD, near their
chains, and their long pin wires then needed antenna diodes that an always-on port net may not have
in PD.

Spare cells and revision cells
------------------------------

Spare clusters let a later revision change the logic by the metal and via layers alone. They are
placed after the first legalization, by the legal places of the flip-flops, and held FIRM, so that
no later step moves, resizes or removes them. The datapath's clusters stand on a grid of 135 um
pitch turned by 45 degrees, on whose points the row and column numbers add up to an even number.
No point of the plane is further than one pitch (Manhattan) from such a point. A grid point
becomes a cluster where a datapath flip-flop lies within 135 um of it, and the cluster takes the
nearest free place clear of the SRAMs and their halos. A flip-flop that no cluster reaches within
135 um after that gets a cluster of its own beside it, in one row where the rows between two SRAMs
are too short for a block. The margin of 15 um to the 150 um that the ECO plan allows is left for
the later legalizations. The strip's clusters stand along its middle every 160 um, and each holds
every gate kind twice and four flip-flops, so that a change that takes its cells from two
neighbouring clusters, as release 1.6 did, still leaves a free spare of every kind within 150 um of
every always-on flip-flop (``make spare-reserve`` with ``tests/cases/strip_use_release_1.6.txt``).
At 200 um and one of each kind, release 1.6 had left the strip's farthest flip-flops 316 and 322 um
from a free NOR2 and AOI21.

.. list-table::
   :header-rows: 1

   * - Domain
     - Cells of a cluster
   * - VDD_PD, even clusters
     - sg13g2_nand2_1, nor2_1, inv_1, mux2_1, a21oi_1, sdfrbpq_1
   * - VDD_PD, odd clusters
     - sg13g2_and2_1, or2_1, buf_1, xor2_1, xnor2_1, o21ai_1, sdfrbpq_1
   * - VDD_AO
     - sg13g2_nand2_1 (2), nor2_1 (2), and2_1 (4), or2_1 (4), inv_1 (2), buf_1 (2), mux2_1 (2),
       xor2_1 (2), xnor2_1 (2), a21oi_1 (2), o21ai_1 (2), sdfrbpq_1 (4)

Half of the strip's sg13g2_and2_1 and sg13g2_or2_1 spares are for the clamps. Every input
of a spare, the flip-flops' clock pins included, is tied low by an sg13g2_tielo of its cluster, with
at most 8 inputs on each tie, and every output is open. Spares are named ``spare_pd_N_K`` and
``spare_ao_N_K``, their ties ``spare_pd_N_tie_K`` and ``spare_ao_N_tie_K``, and no other cell
matches ``spare_*``. They stand outside the scan chains, which are stitched before they exist.
Release 1.6 uses 23 spares of release 1.5's layout, four flip-flops among them, which it joins into
chains 2, 5 and 14 (PPMD integration, ECO by metal).

A spare flip-flop can join a clock tree by metal only where a leaf has a free load, since the kit's
fanout limit of 8 holds on clock nets and the leaves are built in clusters of 8. While the trees are
built, each spare flip-flop is therefore a sink of an ungated root of its domain: of the datapath
tree in VDD_PD, and in the strip one of ``clk_core`` and the other of ``clk_cfg``. Leaves span at
most 100 um. When the trees stand, the flip-flops are tied again, and the leaf that was built around
each keeps a free load beside it. ``make spares`` checks the result on the final layout.

``ID``'s low byte comes from eight revision cells in the register block (``ppmd_revision_cell``).
Each holds an sg13g2_tielo, an sg13g2_tiehi and an sg13g2_buf_1 side by side in one row of the
strip, the tie-low mirrored so that both tie outputs face the buffer. Synthesis keeps all three
cells, and the flow keeps them, their places and their nets. The flow draws the wiring of each bit:
a Via1 and a vertical Metal2 pad on each tie cell's output and on the buffer's input, and a Metal2
wire from the buffer's pad to the pad of the selected tie cell. The nets are kept from both routers,
and Metal2 over the cells is kept free of other wires while the detailed router runs, so that the
other wire can be drawn there later. The unused tie cell's pad is on a net of its own
(``..._open``). The integration notes give the nets and the change for each bit.

Clock trees
-----------

``clk_core`` enters at the middle of the south edge. The root gate ``u_datapath.u_clock_gate``
stands just inside PD above the port, and the always-on sinks of ``clk_core`` get a root buffer of
their own beside the port. The tree builder then builds the trees from the clocks' own roots. It
takes each clock gate below the root gate, and the always-on root buffer, as a sink with the
insertion delay of the branch behind it, and hangs it that much higher in the tree, so that the
registers behind a bank gate and the free registers arrive together. Leaves drive at most 8 pins,
the kit's fanout limit, and skew is bounded at 0.1 ns. A chain of sg13g2_buf_2 at the root of
``clk_cfg``, grown one buffer at a time while the mismatch shrinks at both corners, brings that tree
to the mean insertion delay of the datapath tree; the always-on ``clk_core`` branch gets the same
chain where the builder leaves it early. These chains are grown on the placement's estimates, which
read the datapath tree's long gated branches about 0.17 ns slower at slow than extraction does, so
the ECO round on the routed layout moves each always-on tree again on the extracted routes, by
bypassing single-load buffers in front of its root or adding delay. The datapath reset and the always-on ``clk_core`` reset get
balanced trees from the same builder, and repair keeps off their nets.

The bank gates are instances of ``ppmd_clock_gate`` in the RTL, not gates that synthesis infers, so
that each gate's test enable, domain and bank of at least 8 registers are fixed in the source and
seen by the bench and the equivalence checks (PPMD specification, Clocks and resets). The flow finds
them by their cell, sg13g2_slgcp_1. They are placed by the global placer among their registers. Where a gate's registers
spread, the flow clones the gate before the tree is built: the registers are halved across their
longer side until a group spans at most 150 um or holds fewer than 16, and each group gets a copy
of the gate at its centre, on the same clock, enable and test enable. Every copy still drives at
least 8 registers. Each gate's test enable is tied to the ``scan_en`` port net, as the scan
flip-flops' enables are, and the enable's tree is built with theirs.

The last stage of the datapath reset's synchronizer, ``u_power.u_datapath_rst.stage2``, is clocked
from the ``clk_core`` port net ahead of the trees. Its reset tree takes about 1.8 ns at slow,
and the registers that it clears drive their loads through their clear arcs, which are timed as
data. Launched at the end of the always-on tree, these paths were the worst of the layout at 8.0 ns.
The early clock moves the launch ahead, as a tree's root stands ahead of its leaves, and hold and
removal on its paths are repaired as on any other.

The insertion delays on the final layout, with extracted parasitics, are given by ``make clocks``
and stand in the run record of the clock trees. After the tree the constraints are read again with
``::clock_tree_built`` set, so that port budgets count from the tree's mean arrival, and setup and
hold are repaired at the slow and fast corners together.

Routing
-------

Signals use Metal2 to Metal5. Global routing holds back 40% of Metal2, 25% of Metal3, 10% of Metal4
and none of Metal5, and the stage stops if any gcell edge is over its capacity. At 50% on Metal2 one
vertical edge by the south-west corner of the means memory ``MEAN0`` had 21 tracks in use for 20.
With the bank gates, the horizontal layers overflowed by one or two tracks on a dozen edges of the
always-on strip beside the register block at 35% on Metal3 and 10% on Metal5, where the feed-through
bus, the register block's outputs into VDD_PD and the via stacks of two TopMetal1 straps meet. The track use where
the routes leave the macro channels and cross the gaps between macros is written at global route
(``reports/channel_ends.txt``).

Decoupling cells (sg13g2_decap_8 and sg13g2_decap_4) are placed in a step of their own before
detailed routing, so that the router sees them. In each stretch of free sites of each domain, 4
sites are kept free at both ends, beside the cells, and the rest takes the mix of decoupling cells
that covers the most sites, with the wider cell on a tie (a decap_8 is 7 sites and a decap_4 is 4, so
any stretch of 18 sites or more is covered whole). The free sites take antenna diodes and the buffers of later repairs, and after routing
the rest is filled with sg13g2_fill cells. After detailed routing, antenna violations get diodes and
the router runs again on their nets. A diode's well is on its rail's supply, so a diode on an
always-on net that stands in VDD_PD is moved into the strip, while one on a switched net stays
where the router put it, beside the pin that it guards, in either domain, since no rail is ever
below a switched net. Moving those into VDD_PD as well had taken the clamps' diodes away from
their pins, and the router's loop could then end with a diode outside its domain. The ECO stage extracts the routed design as sign-off does and
rebalances the always-on clock trees, and repairs setup to a margin of 0.05 ns, hold to 0.02 ns and
every slew, load or fanout miss, with every placed cell locked while it repairs, so that only new
and resized cells are legalized, and the wires of the touched nets rerouted. Ahead of that repair it clocks later each register with under 0.15 ns of setup whose own
launches keep 0.15 ns, whose hold keeps 0.05 ns and whose clock stays within 0.25 ns of its clock's
mean arrival, by up to two buffers on its own clock pin (useful skew). The target lies above the
repair's margin for the load that the metal fill adds after the layout, on the SRAMs' read paths
and the long port paths that end on such registers. Delay cells are not used there, since their
slow edge broke sign-off's 150 ps clock-pin slew. It removes and restores only the fill: the decoupling cells stay FIRM, the round's new
cells take the free sites beside them, and the round stops if a domain's count of decoupling cells
differs from the routed stage's. The revision cells' wiring is taken out while the round places and
routes, and drawn again after it.

From the tree on, every repair holds the paths between ``clk_core`` and ``clk_cfg`` to 0.35 ns more
hold uncertainty from ``clk_cfg`` to ``clk_core`` and 0.55 ns more from ``clk_core`` to ``clk_cfg``,
and to the same more setup uncertainty the other way, on top of the constraints' own. The chip was
given a window of 0.306 ns lead and 0.507 ns lag for the phase of ``clk_cfg`` at the pins at every
corner at release 1.5, and the repairs aim at that window with about 0.045 ns more on each edge for
the fill's load. Until release 1.6 they aimed at 0.15 and 0.40 ns. Hold repair inserts its delay only where setup on the
other paths through the pin allows it, so the padding lands on the short branches. The GDS is merged by KLayout from the final DEF, the kit's cell layouts and the SRAM
layouts, with pins on the kit's pin datatype.

.. image:: layout.png
   :alt: floorplan of the final layout of ppmd, north up, with the fences, the SRAMs, the pins and the cells

The picture shows the final layout's floorplan without wires: the die and core, the VDD_PD fence and
the VDD_AO fences outlined, every SRAM with its short name, the signal pins on their edges, the
supply taps and the placed cells in grey. ``make layout-picture`` draws it from the final DEF
(``flow/floorplan_picture.py``) into ``reports/layout.png``, from which ``doc/layout.png`` is copied.
A routed view with the signal wires on Metal2 to Metal5 (``make layout-picture-routed``) is kept as
``runs/layout_routed.png``.

Fill
----

The fill is a stage of its own after the final GDS (``make fill``, ``flow/fill.py`` with
``flow/settings/fill.tcl``). It draws its shapes into the design's top cell on each layer's filler
datatype and writes the fill alone (``fill/fill.gds``) beside the filled layout
(``final_filled.gds``), which sign-off, the own checks that read the GDS and the hand-off take.

Metal fill takes the free ground of Metal1, Metal4 and Metal5 in cells of at most 4.6 um, 0.6 um
apart, and that of Metal2 and Metal3 in cells of 4.8 um, 0.42 um apart. It drops every piece that the
kit's least fill width (1 um) or space (0.42 um) marks. It keeps 0.6 um (Metal2 and Metal3) or
1.0 um from other wires, 2.0 um from clock wires and 1.6 um from
the wires of the paths with under 0.3 ns of setup or 0.1 ns of hold on their own layer, and 0.5 um
beyond clock wires on the layers above and below. ``flow/fill_nets.tcl`` lists those wires from the
final database. Activ fill takes its free ground in cells of 4.8 um, 0.42 um apart, and drops
pieces in the same way. It stands 1.1 um clear of every cell's bounding box, the kit's space from
Activ fill to GatPoly and contacts, and that box takes in the NWell that overhangs a cell. It fills
the SRAMs' halos, the channels and the core's margin. The routing's vias do not hold it off, and no
filler cell is removed for it. ``make activ-estimate`` places the decoupling cells, filler and Activ fill on a stage
before detailed routing (``10_groute.odb`` unless ``ACTIV_STAGE`` names another) and fails when
Activ over the die or in any 800 um window is under ``ACTIV_LEAST`` (35.5%). Activ and
Metal1 to Metal4 fill keep 1 um off the SRAM outlines, whose own layouts meet the density rules up to
Metal4, and Metal5 fill stands over them. All fill keeps 5 um from the block's pins and 1 um from
the die's edge. TopMetal1 and TopMetal2 take no fill (Power grid). The Metal2 and Metal3 spaces are
the smallest, since those layers had the least density without fill.

The fill's load is not in sign-off's parasitics, which come from the database. ``make fill-timing``
estimates it on every net and times every endpoint again (PPMD integration, Metal fill and density).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width and pitch (um)
     - Nets and place
   * - Metal1
     - horizontal
     - 0.44, every row edge
     - VSS everywhere, VDD_PD in PD, VDD_AO in the strip and columns
   * - Metal5
     - horizontal
     - 2.0 every 25 for each net
     - over the SRAMs only, across their Metal4 pins VDD!, VDDARRAY! and VSS!
   * - TopMetal1
     - vertical
     - 14.0 every 100 for each net
     - VDD_PD and VSS over PD, VDD_AO and VSS over the strip
   * - TopMetal1
     - vertical
     - 18.16, one in each column
     - VDD_AO from the strip up the columns
   * - TopMetal2
     - horizontal
     - 16.0 every 112 for each net
     - VDD_PD and VSS over PD below the northern pair
   * - TopMetal2
     - horizontal
     - 10.0, one of each net
     - the northern pair over PD (VSS at y 1396.64, VDD_PD at y 1446.64) and the strip's pair (VSS at
       y 17.56, VDD_AO at y 57.56), which carry the taps

The straps leave the free widths between them that the chip was given for its own routing over the
block (36 um on TopMetal1, 40 um on TopMetal2), and are as wide as the kit's 25% density on each of
these layers asks, with no fill: 28% of the switched region on TopMetal1 and 28.6% on TopMetal2,
since the die's margins and the strip carry less. The two pairs that carry the taps stay as they
were at release 1.5, where the chip joins them. Until release 1.6 each net took a tenth of each
layer (9.0 um every 90 um and 10.0 um every 100 um). TopMetal2 lines wider than 5 um that run side by
side for over 50 um stand at least 5 um apart (TM2.bR), which the floorplan check measures on the
placed design and ``make tm2-spacing`` on the final GDS. The closest such lines stand 30 um apart.

The via stacks from the rails up to TopMetal1 are two cuts wide. Stacks as wide as the straps took
every Metal2 and Metal4 track under them, a fifth of the core.

The Metal5 straps over the SRAMs start with VDD_PD 5 um above each macro's edge, so that every
VDDARRAY! pin of the 64x64 macros, which are 18.9 um long, is crossed by one.

Supply pins are TopMetal2 taps only, 10 um long, spread evenly along the outermost full-length strap
of their net at their edge. The short straps of the always-on columns take none. The power grid
stage writes the tap centres for the sign-off's drop analysis (``reports/supply_sources.toml``).

.. list-table::
   :header-rows: 1

   * - Net
     - Taps
     - Strap (y, um)
   * - VDD_PD
     - six along the north edge
     - 1441.64
   * - VSS
     - three along the north edge
     - 1391.64
   * - VDD_AO
     - four along the south edge
     - 52.56
   * - VSS
     - three along the south edge
     - 12.56

Scan
----

Every flip-flop becomes its mux-D twin after the floorplan. After the first global placement the
flip-flops are split by clock and domain and stitched by location into 16 chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Length at release 1.5
     - Length at release 1.6
   * - 0 to 12
     - clk_core, PD
     - 456 to 457
     - 456 to 457, chains 2 and 5 one longer
   * - 13
     - clk_core, AO
     - 263
     - 263
   * - 14, 15
     - clk_cfg, AO
     - 78, 79
     - 80, 79

Each chain covers a slab of its domain and walks up one half and down the other, so that both of
its ends lie near the south edge. No chain ends on the first stage of a synchronizer (a register
``stage1`` inside the synchronizer wrappers). A datapath chain ends on the data input of its bit of
the clamp ``u_iso_scan_out``, where the RTL ties it low, so that no datapath net reaches a port
unclamped. The always-on chains 13 to 15 go to their ports directly.

Revision 1.2 has four flip-flops more than revision 1.1, two of them in the datapath, and its
chains are stitched anew, so their ends differ from those of release 1.1 and of its ECO.
