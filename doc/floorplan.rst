PPMD floorplan and power grid
=============================

The block is a rectangle with a 1.5:1 aspect ratio, long west to east. Its core is sized so that the
cells of the synthesized netlist and the twelve SRAMs fill 52% of it. The floorplan script derives
every place below from that outline, so the numbers move with the netlist. The figures in this
manual are those of the netlist with ``LANES`` = 64 (490,011 um2 of cells and 1,158,825 um2 of
macros).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value (um)
   * - Core area
     - (cells + macros) / 0.52, height rounded to two rows
     - 2177.28 x 1451.52
   * - Die
     - core plus 4.80 east and west, 7.56 north and south
     - 2186.88 x 1466.64
   * - Site and row
     - ``CoreSite``
     - 0.48 x 3.78

The core margin is one site grid step in x and two rows in y, so that the core starts on the row grid.

Domains
-------

Cells of ``u_datapath`` and the SRAMs are on VDD_PD. All other cells are on VDD_AO. Each domain is a
fence. The script assigns every cell to its fence by name before each legalization, and every cell
that the flow adds takes the fence of its loads. A cell that drives any always-on cell other than a
clamp is always-on, so that no always-on cell depends on the switched supply. A net from the
always-on side that also reaches the datapath gets a buffer of its own in PD for those loads, so
repair never builds one tree for both domains.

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
     - x 2142.24 to 2182.08
     - ``u_iso_llr_*``, ``u_iso_post_ready`` and their port buffers
   * - PD
     - x 26.88 to 2140.32, from the strip to the north edge
     - datapath and SRAMs

The strip ends on a VSS rail, so the two domains share only ground at that border. Rows are split
1.92 um wide at the west and east borders of PD, so that no VDD rail runs from one domain into the
other.

Macros
------

Macros are not rotated. Every macro has a halo of 10 um, kept free by a placement blockage and by the
rows cut around it. Macros side by side stand 20 um apart.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Rule
   * - CS0, CS1
     - N
     - 127.14, 1258.74 and 931.62, 1258.74
     - north edge less the halo, west end 100 um east of PD
   * - CS2, CS3
     - FS
     - 127.14, 967.68 and 931.62, 967.68
     - 100 um channel below CS0 and CS1
   * - MEAN0, MEAN1
     - N
     - 127.14, 880.74 and 931.62, 880.74
     - 20 um below CS2 and CS3, back to back with them
   * - LT0, LT1
     - N
     - 1894.02, 1330.56 and 1894.02, 1171.80
     - east end of PD less the halo, one above the other 40 um apart
   * - LLR0, LLR1
     - FS
     - 451.62, 109.62 and 1256.10, 109.62
     - strip plus the halo, east end 100 um west of PD's east border
   * - POST0, POST1
     - N
     - 451.62, 400.68 and 1256.10, 400.68
     - 100 um channel above LLR0 and LLR1

The log tables stand side by side only where the outline leaves 513.6 um for them (two tables of
236.8 um, the 20 um gap and two halos) between the count store's halo and the east border of PD. At
this outline it leaves 404.2 um, so they stand one above the other, and LT0's pins face a 40 um
channel. The logic band between the two macro blocks runs from y 475.04 to 872.04.

Both channels are 100 um wide and open at both ends. The count store channel has 100 um to the west
of the block, the LLR and posterior channel 100 um to the east, toward the ports.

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
     - clocks, resets, AXI4-Lite, ``irq``, power control, test and scan ports
     - full width

Pins are placed in the floorplan, again after the first global placement and once more after the
scan chains are stitched, each time toward the cells that they meet.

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
     - 9.0 every 90 for each net
     - VDD_PD and VSS over PD, VDD_AO and VSS over the strip
   * - TopMetal1
     - vertical
     - 18.16, one in each column
     - VDD_AO from the strip up the columns
   * - TopMetal2
     - horizontal
     - 10.0 every 100 for each net
     - VDD_PD and VSS over PD, one VDD_AO and one VSS strap in the strip

Each net takes a tenth of TopMetal1 and of TopMetal2, in place of the platform's 2.2 um every
75.6 um, which drops too much at the peak workload. TopMetal2 lines wider than 5 um that run side by
side for over 50 um stand at least 5 um apart (TM2.bR), which the floorplan check measures.

The Metal5 straps over the SRAMs start with VDD_PD 5 um above each macro's edge, so that every
VDDARRAY! pin of the 64x64 macros, which are 18.9 um long, is crossed by one.

Supply pins are TopMetal2 taps only, 10 um long on the outermost strap of their net.

.. list-table::
   :header-rows: 1

   * - Net
     - Taps
     - Strap (y, um)
   * - VDD_PD
     - six, spread along the north edge
     - 1434.08
   * - VSS
     - three along the north edge
     - 1412.56
   * - VDD_AO
     - four, spread along the south edge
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
     - Length
   * - 0 to 12
     - clk_core, PD
     - 447 to 448
   * - 13
     - clk_core, AO
     - 263
   * - 14, 15
     - clk_cfg, AO
     - 77, 78

Each chain covers a slab of its domain and walks up one half and down the other, so that both of
its ends lie near the south edge. No chain ends on the first stage of a synchronizer (a register
``stage1`` inside the synchronizer wrappers). The scan outputs take the chains where the RTL ties
them low.
