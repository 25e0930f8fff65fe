PPMD floorplan and power grid
=============================

The block is a rectangle with a 1.5:1 aspect ratio, long west to east. From release 1.3 to release
1.7 its core was sized so that release 1.3's synthesized cells (505,218 um2) and the twelve SRAMs
(1,158,825 um2) filled 52% of it. Release 1.8 gives the chip 15% of that area back: the die is at most
2,755,000 um2, and the floorplan below is derived from release 1.7's layout as measured
(``make region-use``, ``runs/region_use_release_1.7.txt``).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value (um)
   * - Die
     - at most 2,755,000 um2 at 1.5:1, on the row and site grid
     - 2029.44 x 1353.24 (2,746,321 um2)
   * - Core
     - die less 4.80 east and west, 7.56 north and south
     - 2019.84 x 1338.12 (354 rows, 4208 sites)
   * - Site and row
     - ``CoreSite``
     - 0.48 x 3.78

At 1.5:1 the limit gives a die 1355.2 um high. The core takes two rows less than that, an even
number of rows (354), and the width follows from the aspect ratio on the site grid. The core margin
is one site grid step in x and two rows in y, so that the core starts on the row grid.

Release 1.7's layout holds 726,440 um2 of logic cells (the synthesized netlist with the cells that
the flow adds, without decoupling cells and filler) and the SRAMs, 1,885,265 um2 together. In the
smaller core they fill 69.8%, under the 70% that the floorplan check allows at placement, where the
cells are fewer than after the tree and repair. The SRAMs, their 10 um halos and the gaps between
them take the same area as before, so the rows lose all of the 490,842 um2 that the core gives up.

.. list-table:: Row area and its use (um2)
   :header-rows: 1

   * - Item
     - Release 1.7
     - Release 1.8
   * - Core
     - 3,193,634
     - 2,702,788
   * - SRAMs
     - 1,158,825
     - 1,158,825
   * - Halos and gaps between SRAMs
     - 264,451
     - 260,991
   * - Rows
     - 1,745,123 (41.6% logic)
     - 1,254,507 (58.3% logic)
   * - Decoupling cells and filler in them
     - 763,875 and 254,807
     - 349,740 and 172,783

The rows outside the strip held release 1.7's datapath at 46 to 52% (band 49.8%, count store
channel 51.2%, LLR and posterior channel 52.0%), and the ground east of the count store and west of
the LLR buffer at 28 to 39%. In the smaller core every region of PD is at 62 to 72% after routing.
The figures of both layouts are in the area recovery record (``runs/area_recovery.rst``).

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
     - x 4.80 to 24.00
     - ``u_iso_cnt_ready`` and its port buffer
   * - AO east column
     - x 1985.76 to 2024.64
     - ``u_iso_llr_*``, ``u_iso_post_ready`` and their port buffers
   * - PD
     - x 26.88 to 1982.88, from the strip to the north edge
     - datapath and SRAMs

The strip keeps its 24 rows at the shorter length. Its logic took 28.2% of its rows at release 1.7
and takes 30.9% now, with the feed-through's columns at both ends at 62 to 67% as before, since they
keep their width. The strip ends on a VSS rail, so the two domains share only ground at that border, and the wells of
the two rows that meet there stand over 3 um apart. Rows are split 2.88 um wide at the west and east
borders of PD, so that no VDD rail runs from one domain into the other and the wells of VDD_AO and
VDD_PD, which reach up to 0.30 um past the cells' edges, keep at least 2.28 um of PWell between them,
over the kit's 1.8 um for wells of different nets (NW.b1). The columns give up that width; PD, the
SRAMs and the pins keep their places. ``make border-drc`` runs the kit's main and extra DRC decks on
24 windows cut from the filled layout along every border between PD and an always-on fence, 30 um to
each side of it, and fails on any marker more than 20 um inside a window; markers nearer a window's
edge come from the cut. The decks' connectivity takes a transistor's Activ as conducting, which joins
both supplies to the shared VSS, so that the two supplies' wells count as one net on the whole layout
and in some windows, and NW.b1 can't fire between them there. The well rules therefore run once more
on the same windows with Activ cut away under GatPoly.

Macros
------

Macros are not rotated. Every macro has a halo of 10 um, kept free by a placement blockage and by the
rows cut around it. The gaps between macros side by side hold no rows, so that neither cells nor
rails and their vias take the tracks of the wires that cross the blocks there. The 64x64 SRAMs of
the means stand 20 um below the lower count store row.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Rule
   * - CS0, CS1
     - N
     - 127.14, 1145.34 and 931.62, 1145.34
     - north edge less the halo, west end 100 um east of PD, 20 um apart
   * - CS2, CS3
     - FS
     - 127.14, 854.28 and 1011.78, 854.28
     - 100 um channel below CS0 and CS1, 100 um apart
   * - MEAN0, MEAN1
     - N
     - 127.14, 767.34 and 1011.78, 767.34
     - 20 um below CS2 and CS3, back to back with them
   * - LLR0, LLR1
     - FS
     - 164.58, 109.62 and 1089.06, 109.62
     - strip plus the halo, east end 110 um west of PD's east border, 140 um apart
   * - POST0, POST1
     - N
     - 164.58, 438.48 and 1089.06, 438.48
     - 140 um channel above LLR0 and LLR1
   * - LT0, LT1
     - FS
     - 310.50, 521.64 and 567.30, 521.64
     - on POST0, centred over it, pins up into the band, 20 um apart

The heights follow from the stack of macro rows in PD, which is 1247.40 um high above the strip.
The north block takes 588.34 um (two count store rows of 191.34 um, the channel, the means row of
64.36 um, the 20 um between them and the halos), the south block 414.56 um (the LLR row, the channel,
the posterior row and the halos), and the logic band between them the remaining 245.80 um, from y
512.84 to 757.34 (346.76 um at release 1.7).

The channels are sized from release 1.7's global routes, where the count store channel's ends used
31 to 39% of their Metal3 and Metal5 tracks at 122.4 um and the LLR and posterior channel's ends 41
to 47% at 137.5 um. The count store channel is now 100 um high, and its ends use 57 to 67% of Metal3.
The LLR and posterior channel stays at 137.5 um: at 110 um the global route overflowed on 23 gcell
edges at the west side of the posterior gap, where the channel's horizontal wires meet the wires
that cross into the band. The cells in the channels are the SRAMs' own registers and stand there
either way, so a channel's height moves rows between it and the band and costs no area.

The gaps between macros side by side are the band's vertical passages to the channels. No route
crossed the gap between CS0 and CS1 at release 1.7, since the count store's upper row has only the
die's edge above it, so that gap is the two halos alone and the upper row ends 80 um west of the
lower one. The lower row's gap stays at 100 um (73 Metal2 and 86 Metal4 routes at release 1.7,
53 and 60 now). The south block's gaps are 140 um: at 100 um the posterior gap used 94% of its
Metal2 tracks with one gcell edge over, at 120 um 89% with one edge over at its corner, and at
140 um 64%.

The escapes are the columns beside the blocks where routes turn between the channels and the band.
The count store keeps 100 um at its west end, where the count words come up from the ingress
(release 1.7 had 67 Metal3 and 108 Metal5 routes there), and the LLR and posterior block keeps 110
um at its east end toward the ports. Release 1.7's estimate that a two-table column needs 256.8 um
east of the count store no longer holds at this width: 176.6 um is left there beside the lower row.

The log tables therefore stand on the posterior row, pins up, where the weight unit reads them. The
weight unit takes the means from the estimator and writes the weight banks across the band, and the
register block loads the tables from the strip, so a place at the band's south edge is as near to
each of those as the north-east corner was. Over POST1 the tables took the band's east half, the
posterior buffer's and count store's logic then crowded the LLR and posterior channel's east end
(21,000 um2 of the count store's logic in the escape by the ports), and the global route overflowed
on 3 gcell edges there. Over POST0 it ended without overflow, with 0.2% of the die above 100% of what
detailed routing can fill. The band keeps 116.8 um above the tables.

Pins
----

Signal pins are on Metal3 at the west and east edges and on Metal2 at the south edge, at least
1.68 um (Metal3) and 1.92 um (Metal2) apart. Every edge keeps its ports in release 1.7's order, which
is release 1.2's: the flow places them from release 1.2's pin list (``flow/pins_release_1.2.txt``).
Pins of the west and east edges below the band keep their height, the count stream's pins move with
the band, and the south edge's pins close up in proportion to its length, each then pushed along
to the least pitch from its neighbour.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Range (um)
   * - West
     - ``cnt_*``
     - y 514.08 to 771.12, from the band's foot to 13.8 um above its top
   * - West
     - ``tag_in_*``
     - y 20.58 to 235.62
   * - East
     - ``llr_*``, ``post_*``
     - y 301.14 to 630.42, from the top of LLR1
   * - East
     - ``tag_out_*``
     - y 20.58 to 235.62
   * - South
     - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``
     - x 923.04 to 1066.56, about the middle
   * - South
     - AXI4-Lite, ``irq``, power control, test and scan ports
     - x 19.20 to 2009.28

The south edge's first pin (``scan_in[0]``) stands 19.20 um from the west corner, where release 1.7
kept 20 um. The integration notes give every pin's place.

Placement
---------

The feed-through stages stand at the ends of the strip, stage 1 at the west and stage 2 at the east,
in columns ordered as their pins, and they are held there while the timed placement runs. The
strip's cell density is capped at 30% while it is placed, since the always-on logic otherwise
crowds into the middle of the strip and its wires overflow there. The LLR and posterior channel's
crossing with the two south gaps (the gaps' span and 100 um on each side, between the rows' halos)
is capped at 40% in the same way. The gaps' vertical wires and the channel's horizontal ones meet
there, and with the posterior buffer's 16-bit held numbers the cells packed at the crossing
overflowed five horizontal Metal3 edges beside it. Nets of 200 loads and more get a tree of buffers
by location ahead of repair.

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
the later legalizations. The strip's clusters stand along its middle every 160 um, centred on the strip, and each holds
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

In the smaller outline the reset's tree reached the registers at fast 0.22 ns before the removal
checks allowed, and hold repair padded the tree's root with delay cells, which take about three times
as long at slow as at fast: 1.2 ns at slow on every path through the clear arcs. The clock tree stage
therefore grows a chain of sg13g2_buf_2 at the reset tree's root, one buffer at a time, until the
removal checks at fast keep the repair's hold margin of 0.1 ns (9 buffers on the final layout, from -0.223 to
+0.130 ns), and marks the chain's nets for repair to keep off.

The insertion delays on the final layout, with extracted parasitics, are given by ``make clocks``
and stand in the run record of the clock trees. After the tree the constraints are read again with
``::clock_tree_built`` set, so that port budgets count from the tree's mean arrival, and setup and
hold are repaired at the slow and fast corners together.

Routing
-------

Signals use Metal2 to Metal5. Global routing holds back 30% of Metal2 and 25% of Metal3, and none
of Metal4 and Metal5, which are each about a fifth used, and the stage stops if any gcell edge is
over its capacity. At 10% on Metal4 the gcell that POST0's east edge leaves only a sliver of, beside
the posterior gap, had 3 vertical tracks in use for 2. At 50% on Metal2 one
vertical edge by the south-west corner of the means memory ``MEAN0`` had 21 tracks in use for 20.
With the bank gates, the horizontal layers overflowed by one or two tracks on a dozen edges of the
always-on strip beside the register block at 35% on Metal3 and 10% on Metal5, where the feed-through
bus, the register block's outputs into VDD_PD and the via stacks of two TopMetal1 straps meet. In the
smaller outline the vertical passages beside the macros' corners, at the posterior gap and at the
LLR and posterior channel's east end, overflowed by one track on one edge at 40% on Metal2, and 30%
leaves every edge within its capacity. The track use where the routes leave the macro channels and
cross the gaps between macros is written at global route (``reports/channel_ends.txt``).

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
their pins, and the router's loop could then end with a diode outside its domain. Once a diode has
been moved, the router runs again with metal bridges as its only antenna cure, since its own cure
would put a new diode beside the same switched input of the always-on net, in VDD_PD again. The ECO stage extracts the routed design as sign-off does and
rebalances the always-on clock trees, and repairs setup to a margin of 0.05 ns, hold to 0.02 ns and
every slew, load or fanout miss, with every placed cell locked while it repairs, so that only new
and resized cells are legalized, and the wires of the touched nets rerouted. Ahead of that repair it clocks later each register with under 0.15 ns of setup whose own
launches keep 0.15 ns, whose hold keeps 0.05 ns and whose clock stays within 0.25 ns of its clock's
mean arrival, by up to two buffers on its own clock pin (useful skew), as long as the register's gated
branch keeps its mean within 0.13 ns of the datapath tree's at both corners, under the 0.15 ns that
``make clocks`` allows. The target lies above the
repair's margin for the load that the metal fill adds after the layout, on the SRAMs' read paths
and the long port paths that end on such registers. Delay cells are not used there, since their
slow edge broke sign-off's 150 ps clock-pin slew. Where the setup repair leaves a path under its margin at slow, the round sizes the inverters and buffers of drive 1 and 2 on it (dont_touch cells excepted) up to drive 4 in place and repairs again: the repair had left the clamp enable's last inverter, which drives four clamps, and the buffer before it on the LLR outputs' paths from the clamp register, which then missed the phase window's lag at 125 MHz by 8 ps in sign-off. It removes and restores only the fill: the decoupling cells stay FIRM, the round's new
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
1.0 um from other wires, and 2.0 um from clock wires and from the wires of the paths with under
0.3 ns of setup or 0.1 ns of hold on their own layer. On the layers above and below it keeps 0.5 um
beyond clock wires and 1.0 um beyond those critical wires, more than the 0.5 to 0.54 um between
neighbouring metals, so that it adds neither overlap nor fringe to them. ``flow/fill_nets.tcl`` lists those wires from the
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
     - 4.30 of each net in the west column (VDD_AO at x 8.48, VSS at 17.60), 17.20 (VDD_AO at
       1996.60) and 8.60 (VSS at 2014.88) in the east column
     - VDD_AO and VSS over the core's full height, down through the strip to its TopMetal2 pair
   * - TopMetal2
     - horizontal
     - 16.0 every 112 for each net
     - VDD_PD and VSS over PD below the northern pair
   * - TopMetal2
     - horizontal
     - 10.0, one of each net
     - the northern pair over PD (VSS at y 1275.68, VDD_PD at y 1325.68) and the strip's pair (VSS at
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

Each always-on column has one TopMetal1 strap of each of its nets over the core's full height. In
the strip they take a via stack on every rail and join their net's TopMetal2 strap, so that a
column's current reaches the south taps on its own straps and not along the strip's Metal1 rails.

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
     - 1320.68
   * - VSS
     - three along the north edge
     - 1270.68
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
