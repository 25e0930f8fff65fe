PPMD integration
================

``ppmd`` is a flat hard block in IHP SG13G2 that sits between the photon slot
binner on its west side and the SCPPM decoder on its east side. One layout is
signed off at two speed grades, 115 MHz and 125 MHz on ``clk_core``, with an
AXI4-Lite register block on ``clk_cfg`` at half that rate. The grades differ
only in the clock period, and the operating port budgets are the same in ns at
both. The block contains 12 SRAMs, a power grid up to TopMetal2 and the
isolation clamps of its outputs. The datapath and the SRAMs are on VDD_PD,
which the board switches off between passes. The register block, the power
control, the clamps and a 129-bit time-tag feed-through are on VDD_AO. Both
supplies share VSS.

This manual gives what the chip needs to place, power, time and test the
block. The function, the registers and the software sequences are specified in
the PPMD interface manual, the speed grades in the PPMD specification, and the
grid and clock trees are described in PPMD floorplan and power grid.

Every figure names the run that made it. Unless a section says otherwise, the
figures come from the release 1.12 run (commit 92ea70d) and its hand-off.
Release 1.12 is a new layout of release 1.11's logic in the same outline, rows,
pins, pin order and supply taps. It differs only in the supply grid of the two
always-on columns, whose TopMetal1 straps now run the core's full height, down
through the always-on strip to its TopMetal2 pair (Releases). Sign-off takes
one final layout, filled, at 115 MHz (``signoff/ppmd.toml``) and at 125 MHz
(``signoff/ppmd_125.toml``). The section on the change by metal of release 1.6
(ECO by metal, Release 1.6, and its subsections) describes release 1.6 and
names the release 1.5 and 1.6 runs that made its figures. Places and sizes are
read from the final DEF of the run named. They move with the layout and are to
be taken again after each sign-off run.

Outline
-------

The block is a rectangle, long west to east, with its origin at the lower left
corner. The pins keep release 1.2's edges and order in a smaller outline. The
places in this section are read from release 1.12's final DEF. The outline and
the pins are those of release 1.8, as the ``frozen`` checks of both grades
found.

.. list-table::
   :header-rows: 1

   * - Item
     - Place (um)
   * - Die
     - 2029.44 x 1353.24
   * - Core
     - 2019.84 x 1338.12, from (4.80, 7.56)
   * - Always-on strip, VDD_AO
     - full width, y 7.56 to 98.28
   * - Always-on columns, VDD_AO
     - x 4.80 to 24.00 (west) and x 1985.76 to 2024.64 (east), y 98.28 to
       1345.68
   * - Switched region, VDD_PD
     - x 26.88 to 1982.88, y 98.28 to 1345.68

Signal pins are on the die edge, 0.2 um wide and 0.72 um deep. They are on
Metal3 at the west and east edges, at least 1.68 um apart, and on Metal2 at the
south edge, at least 1.92 um apart. The north edge has no signal pin. The
ranges give the pins' centres. The pin list, which comes with this
manual, gives every signal pin's layer, place and shape in database units.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Range (um)
   * - West
     - Metal3
     - ``cnt_valid``, ``cnt_last``, ``cnt_data``, ``cnt_ready``
     - y 514.08 to 771.12
   * - West
     - Metal3
     - ``tag_in_valid``, ``tag_in_data``
     - y 20.58 to 235.62
   * - East
     - Metal3
     - ``tag_out_valid``, ``tag_out_data``
     - y 20.58 to 235.62
   * - East
     - Metal3
     - ``llr_valid``, ``llr_last``, ``llr_data``, ``llr_ready``
     - y 301.14 to 412.02
   * - East
     - Metal3
     - ``post_valid``, ``post_data``, ``post_ready``
     - y 413.70 to 630.42
   * - South
     - Metal2
     - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``
     - x 923.04 to 1066.56
   * - South
     - Metal2
     - AXI4-Lite, ``irq``, ``pwr_pd_req``, ``pwr_pd_good``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - x 19.20 to 2009.28

Ports
-----

The budget is the part of the clock period that belongs to the chip, counted
from the clock edge at the block's registers (see Clocks). An input may take
that long to arrive at its pin, and the chip's path from an output pin to its
capturing register may take that long, setup included. Every minimum delay is
0. Every port was timed with an sg13g2_buf_2 driving it and a load of 20 fF.
Budgets are those of the ``func`` mode and the same at both grades, but for the
scan ports, which get half a period of their chain's clock. Where the table
gives two budgets, the first is that of the 115 MHz grade and the second that of
the 125 MHz grade. In scan shift every port gets 20 ns each way.

.. list-table::
   :header-rows: 1
   :widths: 26 6 14 12 10 32

   * - Port
     - Dir
     - Edge, layer
     - Clock
     - Budget (ns)
     - Cells at the pin
   * - ``cnt_valid``, ``cnt_last``
     - in
     - west, Metal3
     - ``clk_core``
     - 3.5
     - VDD_PD cells
   * - ``cnt_data[127:0]``
     - in
     - west, Metal3
     - ``clk_core``
     - 3.5
     - VDD_PD cells
   * - ``cnt_ready``
     - out
     - west, Metal3
     - ``clk_core``
     - 3.9
     - clamp on VDD_AO, 0 while clamped
   * - ``tag_in_valid``
     - in
     - west, Metal3
     - ``clk_core``
     - 4.7
     - VDD_AO cells
   * - ``tag_in_data[127:0]``
     - in
     - west, Metal3
     - ``clk_core``
     - 4.7
     - VDD_AO cells
   * - ``tag_out_valid``
     - out
     - east, Metal3
     - ``clk_core``
     - 4.3
     - VDD_AO register
   * - ``tag_out_data[127:0]``
     - out
     - east, Metal3
     - ``clk_core``
     - 4.3
     - VDD_AO register
   * - ``llr_valid``, ``llr_last``
     - out
     - east, Metal3
     - ``clk_core``
     - 3.9
     - clamp on VDD_AO, 0 while clamped
   * - ``llr_data[63:0]``
     - out
     - east, Metal3
     - ``clk_core``
     - 3.9
     - clamp on VDD_AO, 0 while clamped
   * - ``llr_ready``
     - in
     - east, Metal3
     - ``clk_core``
     - 3.9
     - VDD_PD cells
   * - ``post_valid``
     - in
     - east, Metal3
     - ``clk_core``
     - 3.9
     - VDD_PD cells
   * - ``post_data[127:0]``
     - in
     - east, Metal3
     - ``clk_core``
     - 3.9
     - VDD_PD cells
   * - ``post_ready``
     - out
     - east, Metal3
     - ``clk_core``
     - 3.9
     - clamp on VDD_AO, 0 while clamped
   * - ``clk_core``, ``clk_cfg``
     - in
     - south, Metal2
     - clock
     -
     - VDD_AO cells
   * - ``rst_core_n``, ``rst_cfg_n``
     - in
     - south, Metal2
     - asynchronous
     -
     - VDD_AO cells
   * - ``axi_awvalid``, ``axi_awaddr[11:0]``, ``axi_wvalid``,
       ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bready``,
       ``axi_arvalid``, ``axi_araddr[11:0]``, ``axi_rready``
     - in
     - south, Metal2
     - ``clk_cfg``
     - 7.0
     - VDD_AO cells
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp[1:0]``,
       ``axi_arready``, ``axi_rvalid``, ``axi_rdata[31:0]``,
       ``axi_rresp[1:0]``
     - out
     - south, Metal2
     - ``clk_cfg``
     - 7.0
     - VDD_AO register
   * - ``irq``, ``pwr_pd_req``
     - out
     - south, Metal2
     - ``clk_cfg``
     - 7.0
     - VDD_AO register
   * - ``pwr_pd_good``
     - in
     - south, Metal2
     - asynchronous
     -
     - VDD_AO cells
   * - ``test_mode``, ``scan_en``
     - in
     - south, Metal2
     - static
     -
     - VDD_AO cells
   * - ``scan_in[12:0]``
     - in
     - south, Metal2
     - ``clk_core``
     - 4.35, 4.0
     - VDD_PD cells
   * - ``scan_in[13]``
     - in
     - south, Metal2
     - ``clk_core``
     - 4.35, 4.0
     - VDD_AO cells
   * - ``scan_in[15:14]``
     - in
     - south, Metal2
     - ``clk_cfg``
     - 8.695, 8.0
     - VDD_AO cells
   * - ``scan_out[12:0]``
     - out
     - south, Metal2
     - ``clk_core``
     - 4.35, 4.0
     - clamp on VDD_AO, 0 while clamped
   * - ``scan_out[13]``
     - out
     - south, Metal2
     - ``clk_core``
     - 4.35, 4.0
     - VDD_AO register
   * - ``scan_out[15:14]``
     - out
     - south, Metal2
     - ``clk_cfg``
     - 8.695, 8.0
     - VDD_AO register

A clamped output is driven by an AND gate on VDD_AO whose enable is
``POWER.CLAMP``, and it is 0 while that bit is 1 outside test mode. Every
other output leaves a VDD_AO register through VDD_AO buffers and keeps working
while VDD_PD is off. The feed-through is one of them: ``tag_out_*`` repeats
``tag_in_*`` two ``clk_core`` cycles later in both power states.

The inputs marked VDD_PD cells end on port buffers inside the switched region,
at its edge nearest the port. No port net has an antenna diode, so these nets
have no diode into VDD_PD, and the chip may leave them at either level or let
them toggle while VDD_PD is off. Nothing is accepted on them then, since
``cnt_ready``, ``post_ready`` and ``llr_valid`` are clamped low. Every other
input ends on VDD_AO cells. Those that also serve the datapath, such as
``clk_core``, ``scan_en`` and ``rst_core_n``, reach it through VDD_AO buffers.

The asynchronous inputs need no timing relation to either clock. The block
times each one from its pin to the first stage of its synchronizer within one
``clk_core`` period, 8.695 ns at 115 MHz and 8.0 ns at 125 MHz.

Supplies
--------

VDD_PD and VDD_AO are 1.2 V supplies, signed off at 1.08 V (slow corner) and
1.32 V (fast corner). VDD_PD is switched on the board, so the block has no
power switch. The UPF of the block has two supply states, ``run`` with both
supplies on and ``datapath_off`` with VDD_PD off. It describes the clamps as
isolation located in ``ppmd``, so that no isolation cell is added. The chip
loads it in the block's scope and adds no isolation on the block's outputs,
since each output already leaves from VDD_AO cells.

Each supply enters on TopMetal2 taps of 10 x 10 um, placed on the outermost
full-length 10 um strap of its net at its edge. The taps of a strap are spread
evenly, each in the middle of an equal share of its length. The north straps
run over the switched region (x 26.88 to 1982.88) and the south straps over the
whole core (x 4.80 to 2024.64). The table gives the centres from release
1.12's final DEF, which are those of release 1.8.

.. list-table::
   :header-rows: 1

   * - Net
     - Taps
     - Centres x (um)
     - Centre y (um)
   * - VDD_PD
     - 6, north
     - 189.88, 515.88, 841.88, 1167.88, 1493.88, 1819.88
     - 1325.68
   * - VSS
     - 3, north
     - 352.88, 1004.88, 1656.88
     - 1275.68
   * - VSS
     - 3, south
     - 341.44, 1014.72, 1688.00
     - 17.56
   * - VDD_AO
     - 4, south
     - 257.28, 762.24, 1267.20, 1772.16
     - 57.56

The currents are at each grade's workload, summed from the
branch currents at each tap in the static IR analysis of that grade's sign-off
run, as ``make handoff`` reports them (``ppmd_ir.txt`` at 115 MHz,
``ppmd_ir_125.txt`` at 125 MHz). The currents of a rail add up to its power
divided by 1.2 V within 0.05 mA. The taps of each row are given from west to
east.

.. list-table::
   :header-rows: 1

   * - Net
     - Taps
     - Current a tap at 115 MHz (mA)
     - Current a tap at 125 MHz (mA)
     - Rail current at 115 and 125 MHz (mA)
   * - VDD_PD
     - 6, north
     - 5.061, 4.354, 4.181, 4.594, 4.922, 4.264
     - 5.501, 4.732, 4.544, 4.993, 5.348, 4.634
     - 27.38 and 29.75
   * - VSS
     - 3, north
     - 5.576, 4.646, 5.510
     - 6.061, 5.049, 5.989
     - 32.45 and 35.27 (both edges)
   * - VSS
     - 3, south
     - 6.604, 4.965, 5.153
     - 7.176, 5.397, 5.601
     -
   * - VDD_AO
     - 4, south
     - 2.406, 0.875, 0.419, 1.378
     - 2.615, 0.951, 0.456, 1.499
     - 5.08 and 5.52

Seen from its edge, the north VSS taps lie behind the VDD_PD strap (y 1320.68
to 1330.68), and the VDD_AO taps lie behind the south VSS strap (y 12.56 to
22.56). Those taps cannot be reached straight from their edge on TopMetal2.
They can be reached along their strap from its east or west end, or from
TopMetal1 in a gap between the block's TopMetal1 straps.

Power
~~~~~

The power of each grade is that of the testbench's workload run at the grade's
clock, at the typical corner in ``func``, from the power analysis of the
grade's sign-off run (``ppmd_power.txt``), counted over the run's traffic:
from the first accepted count beat to the last LLR beat, cycles 3,739 to
45,349. That window is the block's peak, and the chip should budget its
power. Power-up, table loads and drain before and after it draw less. The
energy in the window is the same at both grades, so the power scales with the
clock.

.. list-table::
   :header-rows: 1

   * - Item
     - 115 MHz (mW)
     - 125 MHz (mW)
   * - Total
     - 38.97
     - 42.35
   * - VDD_PD
     - 32.8
     - 35.7
   * - VDD_AO
     - 6.10
     - 6.62
   * - Clock network
     - 9.62
     - 10.45
   * - Registers and clock gates
     - 13.56
     - 14.74
   * - Logic
     - 4.30
     - 4.67
   * - SRAMs
     - 11.49
     - 12.49
   * - Leakage
     - 0.034
     - 0.034

The rows of VDD_PD and VDD_AO give each supply's power as the static IR
analysis of the same run counts it, to three significant figures
(``ppmd_ir.txt``, ``ppmd_ir_125.txt``), and their sum falls a little short of
the power analysis's total. The window lasts 361.8 us at 115 MHz and 332.9 us at
125 MHz, and uses 14.1 uJ at both. Release 1.11 drew 40.82 and 44.37 mW in
the same window, release 1.10 40.77 and 44.31 mW, release 1.8 38.95 and
42.33 mW, and release 1.3, without the bank gates, 63.22 and 68.71 mW.

IR drop
~~~~~~~

The specification's limit for the block is 1.6% of the supply at the peak
workload, which is 2% at 1.25 times that workload. That is the whole of the
chip's 2% on each rail, so the limit as written leaves no share to the chip.
The chip's drop from its supplies to the taps adds to the block's drop. Static
drop is proportional to current, so the block's share of the chip's 2% at 1.25
times the workload is 1.25 times the drop measured.

The drops are those of each grade's sign-off run, static, with ideal supplies
at the taps and the activity of the workload run at the grade's clock. The
places are the same at both grades.

.. list-table::
   :header-rows: 1

   * - Rail
     - Grade
     - Worst drop at the workload
     - Place of the worst drop (um)
     - At 1.25 times the workload
     - Share of the chip's 2%
     - Left to the chip
   * - VDD_PD
     - 115 MHz
     - 0.31% (3.73 mV)
     - 141.50, 276.11, at a logic cell in the south-west of the switched region
     - 0.39% (4.7 mV)
     - 19%
     - 1.61% (19.3 mV)
   * - VDD_PD
     - 125 MHz
     - 0.34% (4.06 mV)
     - as at 115 MHz
     - 0.42% (5.1 mV)
     - 21%
     - 1.58% (18.9 mV)
   * - VDD_AO
     - 115 MHz
     - 0.20% (2.41 mV)
     - 338.84, 56.25, at a buffer in the strip
     - 0.25% (3.0 mV)
     - 13%
     - 1.75% (21.0 mV)
   * - VDD_AO
     - 125 MHz
     - 0.22% (2.62 mV)
     - as at 115 MHz
     - 0.27% (3.3 mV)
     - 14%
     - 1.73% (20.7 mV)
   * - VSS
     - 115 MHz
     - 0.24% (2.88 mV)
     - 116.27, 930.13, at an inverter near the west edge of the switched region
     - 0.30% (3.6 mV)
     - 15%
     - 1.70% (20.4 mV)
   * - VSS
     - 125 MHz
     - 0.26% (3.13 mV)
     - as at 115 MHz
     - 0.33% (3.9 mV)
     - 16%
     - 1.67% (20.1 mV)

VDD_PD at 125 MHz leaves the chip the least, 1.58% of the supply for its own
drop to the block's taps. VSS at 125 MHz leaves 1.67%, against 0.42% at
release 1.11, 0.68% at release 1.10 and 1.13% at release 1.8.

Current density
~~~~~~~~~~~~~~~

The supply grid is held to the average DC current limits of the kit's
technology LEF. The currents are those of every segment and via in the static
IR analysis of each grade's sign-off run, which runs at the power of the
workload itself, so the currents are scaled by 1.25, the specification's
condition for the drop. A segment is judged on the width of the wire under it,
where the supply pins of the cells and SRAMs count as wires, and a via on its
number of cuts. The table gives the worst ratio of current to limit on each
layer as ``make current-density`` prints it for each grade's sign-off run, at
115 MHz and at 125 MHz. At both grades none of the 829,467 segments and vias
is over its limit.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
     - VDD_PD
     - VDD_AO
     - VSS
   * - Metal1
     - 1 mA per um
     - 0.220, 0.239
     - 0.371, 0.403
     - 0.426, 0.463
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.087, 0.095
     - 0.082, 0.089
     - 0.081, 0.088
   * - Metal4 (SRAM pins)
     - 2 mA per um
     - 0.023, 0.025
     - no wire
     - 0.021, 0.023
   * - Metal5
     - 2 mA per um
     - 0.029, 0.031
     - no wire
     - 0.026, 0.028
   * - TopVia1
     - 1.4 mA a cut
     - 0.025, 0.027
     - 0.023, 0.025
     - 0.023, 0.025
   * - TopMetal1
     - 15 mA per um
     - 0.011, 0.012
     - 0.006, 0.007
     - 0.012, 0.013
   * - TopVia2
     - 10 mA a cut
     - 0.008, 0.009
     - 0.005, 0.006
     - 0.008, 0.008
   * - TopMetal2
     - 16 mA per um
     - 0.024, 0.026
     - 0.011, 0.012
     - 0.028, 0.031

Metal2 and Metal3 carry only via stacks. The always-on columns' TopMetal1
straps run down through the strip to its TopMetal2 pair, with a via stack on
every Metal1 rail that they cross, so the columns' current reaches the south
taps on those straps and not along the strip's Metal1 rails (PPMD floorplan and
power grid, Power grid). The worst ratio of all lies in the strip, in the VSS
supply pin of a cell on Metal1 (0.26 um wide),
``u_regs.clamp$_DFFE_PP1P_`` at 429.17, 22.92, with 0.111 mA at 115 MHz and
0.121 mA at 125 MHz after scaling, which is 0.426 and 0.463 of the limit.

The worst Metal1 ratios of VDD_PD and VDD_AO also lie in cell supply pins,
``decap_26900`` (0.26 um wide) at 1093.20, 381.44 and ``decap_7077``
(0.27 um wide) at 1901.44, 72.16. The analysis passes rail current through such
pins as well. On TopMetal2 the worst ratio is in the 10 um VSS strap that
carries the north taps, at 347.32, 1275.68 beside the tap at 352.88, with
4.56 mA at 115 MHz and 4.95 mA at 125 MHz after scaling.

The analysis does not tell which cuts of a large via array carry which part of
its current, so the cuts of a via share its current evenly.

Clocks
------

Both grades run ``clk_cfg`` at half the rate of ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_core``
     - ``clk_cfg``
   * - 115 MHz
     - 115 MHz (8.695 ns)
     - 57.5 MHz (17.39 ns)
   * - 125 MHz
     - 125 MHz (8.0 ns)
     - 62.5 MHz (16.0 ns)

Both clocks enter at the middle of the south edge and are timed with a 50%
duty cycle. The chip divides ``clk_cfg`` from ``clk_core`` by two and must
deliver it in phase at the boundary: each rising edge of ``clk_cfg`` at its pin
falls on a rising edge of ``clk_core`` at its pin. The block's constraints
generate ``clk_cfg`` from the ``clk_core`` pin with no offset, and the paths
between the two clocks are timed as synchronous paths without a synchronizer. A
phase error between the two pins comes out of the slack of those paths. A
late ``clk_cfg`` takes hold slack from the paths of ``clk_core`` to
``clk_cfg`` and setup slack from those of ``clk_cfg`` to ``clk_core``, an
early one the other two. The layout's repairs hold those paths to a window of
0.35 ns lead and 0.55 ns lag at every corner (PPMD floorplan and power grid,
Routing). The worst slacks below are those that ``make phase-window`` reports
for each grade of release 1.12, from the grade's ``func`` constraints on the
final layout, with the parasitics that sign-off extracted from it, in the
flow's timer. The hand-off's phase reports (``ppmd_clock_phase.txt``,
``ppmd_clock_phase_125.txt``) are made by the same script from the same
inputs. Release 1.11's figures are in parentheses.

.. list-table::
   :header-rows: 1

   * - Grade
     - Corner
     - ``clk_core`` to ``clk_cfg``, setup and hold (ns)
     - ``clk_cfg`` to ``clk_core``, setup and hold (ns)
     - ``clk_cfg`` may lead by (ns)
     - ``clk_cfg`` may lag by (ns)
   * - 115 MHz
     - slow, 1.08 V, 125 C
     - 1.872, 1.810 (1.700, 1.904)
     - 0.954, 1.140 (0.946, 1.370)
     - 1.140 (1.370)
     - 0.954 (0.946)
   * - 115 MHz
     - typical, 1.2 V, 25 C
     - 4.456, 1.105 (4.343, 1.161)
     - 2.199, 0.709 (2.139, 0.768)
     - 0.709 (0.768)
     - 1.105 (1.161)
   * - 115 MHz
     - fast, 1.32 V, -40 C
     - 5.886, 0.696 (5.813, 0.745)
     - 2.872, 0.436 (2.817, 0.460)
     - 0.436 (0.460)
     - 0.696 (0.745)
   * - 125 MHz
     - slow, 1.08 V, 125 C
     - 1.177, 1.810 (1.005, 1.904)
     - 0.607, 1.140 (0.599, 1.370)
     - 1.140 (1.005)
     - 0.607 (0.599)
   * - 125 MHz
     - typical, 1.2 V, 25 C
     - 3.761, 1.105 (3.648, 1.161)
     - 1.851, 0.709 (1.791, 0.768)
     - 0.709 (0.768)
     - 1.105 (1.161)
   * - 125 MHz
     - fast, 1.32 V, -40 C
     - 5.191, 0.696 (5.118, 0.745)
     - 2.525, 0.436 (2.469, 0.460)
     - 0.436 (0.460)
     - 0.696 (0.745)

Release 1.5 published a window of 0.306 ns lead and 0.507 ns lag at every
corner of both grades, the bounds of its fast corner, and the chip may have
been built to it: the chip must keep ``clk_cfg`` within 0.306 ns ahead of and
0.507 ns behind ``clk_core`` at the pins, and every later release must meet that
window (``make phase-window`` in the sign-off run). Release 1.12 meets it at
every corner of both grades. The least it allows is 0.436 ns of lead, at the
fast corner, and 0.607 ns of lag, at the slow corner of the 125 MHz grade. The
hold slacks are the same at both grades, and the setup slacks are smaller at
125 MHz. At the slow corner of that grade the 0.607 ns of setup from
``clk_cfg`` to ``clk_core`` bounds the lag, and the lead of 1.140 ns is bounded
by the hold from ``clk_cfg`` to ``clk_core``, just under the 1.177 ns of setup
from ``clk_core`` to ``clk_cfg``. With the fill's estimated load (``make
fill-timing``, Metal fill and density) the least lead is 0.430 ns at the fast
corner and the least lag 0.617 ns at the slow corner of the 125 MHz grade,
where the lead falls from 1.140 to 0.809 ns.
The slacks already include the block's uncertainty of 0.25 ns for setup and
0.05 ns for hold.

Port budgets count from the mean arrival of the clock at the block's
registers, each register's arrival taken midway between early and late, and
carry no credit for clock paths inside the block. The chip balances the
registers on its side of each interface to that arrival, which is the
insertion delay of the block's clock pin, and covers the variation of its own
clock tree. The arrivals are those of the sign-off runs, which read one layout
and give the same figures at both grades. The registers on port paths lie
within 0.219 ns of their clock's mean at the slow corner (sign-off's port
register figure), useful skew included (PPMD floorplan and power grid,
Routing).

.. list-table:: Mean clock arrival at the registers
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk_core``
     - 2.061
     - 1.332
     - 0.907
   * - ``clk_cfg``
     - 2.020
     - 1.266
     - 0.854

The block's constraints give each port delay a reference pin, the clock pin
of the register nearest the mean. Sign-off's timer counts such a delay from
that register's late arrival in a setup check and from its early arrival in a
hold check, so the port slacks that sign-off reports are half the register's
early-to-late spread away from the budgets. Against the budgets, every output
has that much less slack than sign-off reports and every input that much
more. ``rst_core_n``, ``rst_cfg_n`` and ``pwr_pd_good`` have no reference pin
and are not affected, and neither are the reset bounds that end at the
outputs in ``shift``. The spreads are those of the reference registers in the
hand-off's port timing.

.. list-table:: Half the early-to-late spread at the reference register
   :header-rows: 1

   * - Clock
     - Slow, setup and hold (ns)
     - Fast, setup and hold (ns)
   * - ``clk_core``
     - 0.103, 0.103
     - 0.045, 0.045
   * - ``clk_cfg``
     - 0.101, 0.101
     - 0.043, 0.043

The worst port slacks of ``func`` against the budgets are those of the
standalone constraints timed in sign-off's timer by ``make handoff``, with the
inputs counted as sign-off lists them (Hand-off views). Setup is at the slow
corner and hold at the fast corner.

.. list-table:: Worst port slack against the budgets, with sign-off's figure in parentheses
   :header-rows: 1

   * - Check
     - 115 MHz (ns)
     - 125 MHz (ns)
   * - Input setup
     - +1.080 (+0.978), ``post_*``
     - +0.385 (+0.283), ``post_*``
   * - Input hold
     - +0.128 (+0.083), ``post_*``
     - +0.128 (+0.083), ``post_*``
   * - Output setup
     - +0.998 (+1.101), ``scan_out``
     - +0.377 (+0.479), ``tag_*``
   * - Output hold
     - +0.130 (+0.172), ``axi_*``
     - +0.130 (+0.172), ``axi_*``

Inside the block, ``clk_core`` feeds the datapath tree behind the root clock
gate and its bank gates, and an always-on tree, and ``clk_cfg`` feeds the
register block and its bank gates. The always-on trees are built to the
insertion delay of the datapath tree. The last stage of the datapath reset's
synchronizer, ``u_power.u_datapath_rst.stage2``, is clocked from the
``clk_core`` port net ahead of the trees, about 2 ns early at the slow corner, so that the paths through the clears of the registers
that it resets start early (PPMD floorplan and power grid, Clock trees). The
means and skews below come from ``make clocks`` on the final layout, which
reads the layout flow's extraction. They include the useful skew of the
layout's last repair round (PPMD floorplan and power grid, Routing). The 132
spare flip-flops stand on no tree (ECO by metal).

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers
     - Mean, slow (ns)
     - Skew, slow (ns)
     - Mean, fast (ns)
     - Skew, fast (ns)
   * - datapath, behind the root gate and through the bank gates
     - 5,932 and 12 SRAMs
     - 2.071
     - 0.421
     - 0.913
     - 0.172
   * - ``clk_core``, always-on
     - 262
     - 2.126
     - 0.054
     - 0.864
     - 0.024
   * - ``clk_cfg``, through its bank gates
     - 159
     - 2.036
     - 0.047
     - 0.858
     - 0.021

In the sign-off runs the worst slew at a clock pin was 102 ps at the typical
corner (limit 150 ps), at the early reset register on the port net, and the
registers of the trees see less. The clock skew that sign-off reports, 2.233 ns,
takes in that register. Setup slack at the slow corner in ``func`` and
``pdoff`` was +0.788 ns at 115 MHz and +0.093 ns at 125 MHz, and hold slack at
the fast corner +0.058 ns at both grades. The mean arrival of each of the 387
gated branches lies between 0.115 ns before and 0.117 ns after that of the
datapath tree at the slow corner, and between 0.056 ns before and 0.075 ns
after it at the fast corner, within the 0.15 ns that ``make clocks`` allows.

Clock gates
~~~~~~~~~~~

Behind the root gate, the banks of registers that load in few cycles have
clock gates of their own: 220 instances of ``ppmd_clock_gate`` in the RTL,
each an sg13g2_slgcp_1, and 167 copies that the layout added where a gate's
registers spread, so 387 bank gates in all. They sit in VDD_PD among their
registers (the weight bank, posterior buffer, count store, LLR buffer,
estimator, weight unit, the SRAM wrappers' read registers and the datapath's
access and event registers), except six on ``clk_cfg`` in the register block
on VDD_AO. Each drives between 8 and 54 registers through a small tree. Every
gate's test enable is the ``scan_en`` port, so the gates are open while the
chains shift and every flip-flop is clocked then. In capture and in operation
they follow their enables, which come from registers of their own domain; the
datapath's gates also open while the datapath reset is asserted. The gates'
enable checks are timed in every mode; their worst slacks are in the release
record. No gate stands on the power control, the reset synchronizers or the
``pwr_pd_good`` synchronizer. The chip needs to do nothing for them.

Power-down and power-up
-----------------------

The board takes part through two ports. ``pwr_pd_req`` asks for VDD_PD, and
``pwr_pd_good`` reports that VDD_PD is within its range. Software moves the
block through the steps by writes to ``POWER``, one bit a write, and the
register refuses any other order (PPMD interface, Power control).

.. list-table::
   :header-rows: 1
   :widths: 6 36 28 30

   * - Step
     - Software
     - Block
     - Board
   * - Up 1
     - ``POWER.PD_REQ`` = 1
     - ``pwr_pd_req`` rises, datapath clock gate opens
     - switches VDD_PD on, raises ``pwr_pd_good`` when it is in range
   * - Up 2
     - waits for ``STATUS.PD_GOOD``
     -
     -
   * - Up 3
     - ``POWER.PD_RESET`` = 0, waits for ``STATUS.PD_IN_RESET`` = 0
     - datapath reset released, initial pass starts
     -
   * - Up 4
     - ``POWER.CLAMP`` = 0
     - clamped outputs follow the datapath
     -
   * - Up 5
     - loads ``LOG_TABLE``, waits for ``STATUS.INIT_DONE``
     -
     -
   * - Up 6
     - ``CTRL.ENABLE`` = 1
     - ``cnt_ready`` may rise
     -
   * - Down 1
     - ``CTRL.ENABLE`` = 0, waits for ``STATUS.STOPPED``
     - drains the LLR buffer, takes the owed posteriors
     -
   * - Down 2
     - ``POWER.CLAMP`` = 1
     - clamped outputs go to 0
     -
   * - Down 3
     - ``POWER.PD_RESET`` = 1
     - datapath reset asserted
     -
   * - Down 4
     - ``POWER.PD_REQ`` = 0
     - ``pwr_pd_req`` falls, datapath clock gate closes
     - may switch VDD_PD off at once, lowers ``pwr_pd_good`` when it leaves its
       range

``pwr_pd_req`` leaves a ``clk_cfg`` register and changes at the ``clk_cfg``
edge that takes the write. The root clock gate of the datapath follows it one
``clk_core`` cycle later, so the datapath is clocked, held in reset and
clamped while VDD_PD comes up. ``pwr_pd_good`` passes two ``clk_cfg``
flip-flops, so ``STATUS.PD_GOOD`` follows it at the second rising edge of
``clk_cfg``. The block sets no bound on the time from ``pwr_pd_req`` to
``pwr_pd_good``, because software waits for it. The datapath reset is
released, or asserted, at the second ``clk_core`` edge after ``PD_RESET``
changes. The initial pass then takes 64 ``clk_core`` cycles (0.56 us at 115
MHz, 0.51 us at 125 MHz) and may overlap the loading of the log tables. The
stop in Down 1 lasts until the decoder has taken the buffered LLRs and returned
every owed posterior.

``pwr_pd_good`` only gates the steps of power-up. The block does not act when
it falls, so VDD_PD must stay within its range for as long as ``pwr_pd_req``
is high, and ``pwr_pd_good`` must be low whenever VDD_PD is out of range.

Resets
------

Both reset pins are active low and asserted asynchronously. Each passes two
flip-flops on the clock of its side, which register the assertion as well as
the release, so both clocks must run while a reset is held. The resets may be
used alone or together, in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Acts at
     - Clears
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles (139 ns at 115 MHz, 128 ns at 125 MHz)
     - second rising ``clk_core`` edge after the pin falls, the datapath at the
       fourth
     - feed-through, datapath, ``CTRL.ENABLE``
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` cycles (139 ns at 115 MHz, 128 ns at 125 MHz)
     - second rising ``clk_cfg`` edge after the pin falls
     - every register, so that the datapath is isolated, in reset and
       unpowered and ``pwr_pd_req`` is low

A reset ends at the second rising edge of its clock after the pin rises. A
shorter low pulse, a glitch included, is outside the specification. After
``rst_core_n`` falls alone, the datapath's clock keeps running and its ports
work as before until the datapath reset acts at the fourth edge, so the
decoder never sees an LLR beat twice. Until the
resets have acted after the chip powers up, the flip-flops of each side hold
unknown values, the ``POWER`` register included. The chip must assert both
resets from power-up with both clocks running, and the board must ignore
``pwr_pd_req`` until ``rst_cfg_n`` has acted. What each reset keeps is given
in the PPMD interface manual, section Resets.

Test mode
---------

``test_mode`` and ``scan_en`` must be 0 in operation. In test, ``test_mode``
is held at 1 throughout. The reset pins then reach the flip-flops directly,
the datapath reset follows ``rst_core_n`` alone and the clamps pass their
inputs. ``scan_en`` at 1 selects shift on every scan flip-flop and forces the
root clock gate of the datapath open. The chip must bypass its divider in test
mode, so that ``clk_cfg`` equals ``clk_core``, and both clocks shift at 25
MHz.

Every flip-flop of the block is a rising-edge mux-D scan flip-flop, 6,354 in
16 chains, besides the 132 spare flip-flops, which stand on no chain (ECO by
metal). Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, all on the
south edge. The lengths come from the scan report of the final layout. The
chains are stitched anew at every layout, so their contents and ends differ
from release to release. The bank clock gates are open while ``scan_en`` is 1,
so every flip-flop shifts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock and edge
     - Domain
     - Length
   * - 0, 1, 2, 4, 5, 7, 8, 10, 11
     - ``clk_core``, rising
     - VDD_PD
     - 456
   * - 3, 6, 9, 12
     - ``clk_core``, rising
     - VDD_PD
     - 457
   * - 13
     - ``clk_core``, rising
     - VDD_AO
     - 263
   * - 14
     - ``clk_cfg``, rising
     - VDD_AO
     - 79
   * - 15
     - ``clk_cfg``, rising
     - VDD_AO
     - 80

Release 1.6's chains, on release 1.5's layout, are given in ECO by metal,
Release 1.6. A load of the longest chain takes 457 cycles, 18.28 us at
25 MHz. The chains of
the datapath leave through the clamp of ``scan_out[12:0]``, which passes in
test mode. The tester must hold both resets high while the chains shift.

VDD_PD must be on for the whole test. The register block's flip-flops shift
like the rest, so ``pwr_pd_req`` and ``irq`` follow the shifted data, and the
board must not switch VDD_PD by ``pwr_pd_req`` while ``test_mode`` is 1.

The ``shift`` mode is the same at both grades. In the sign-off runs it had
+12.707 ns of setup slack at the slow corner and +0.058 ns of hold slack at the
fast corner. Capture has no separate mode. Its data paths are those of
``func``, and the paths that ``test_mode`` changes (the reset bypass and the
open clamps) are timed in ``shift``. Sign-off holds ``scan_en`` constant in all
three modes, and its changes were timed only in the layout flow, at 8.0 ns from
a ``clk_cfg`` edge.

Routing over the block
----------------------

The block routes its signals on Metal2 to Metal5, over the whole core, and
fills Metal1 to Metal5 (Metal fill and density). The chip may not route or
fill on Metal1 to Metal5 over it. TopMetal1 and TopMetal2 carry only the
block's straps, with no fill, and the chip may route over the block on both
between them. The straps are wide enough for each layer to meet the kit's 25%
density by itself, and the free widths between them are those published for
earlier releases. The positions are from release 1.12's final DEF. Those of
TopMetal2 are release 1.8's. On TopMetal1 the straps over the switched region
are release 1.8's and those over the strip release 1.11's. The columns'
straps run the core's full height from the strip's south edge, at y 7.34
(VDD_AO) and 6.93 (VSS), and join the strip's TopMetal2 strap of their net
(Releases).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps of the block
     - Free width between straps
   * - TopMetal1
     - vertical
     - 14.0 um wide, VSS and VDD_PD in turn every 50 um with centres from x
       36.88 to 1936.88 over the switched region, VSS and VDD_AO in turn every
       50 um from x 44.00 to 1944.00 over the strip, and the straps of the
       columns over the core's full height (VDD_AO and VSS 4.30 um wide at x
       8.48 and 17.60 in the west column, VDD_AO 17.20 um wide at x 1996.60
       and VSS 8.60 um wide at x 2014.88 in the east column)
     - 36 um
   * - TopMetal2
     - horizontal
     - 16.0 um wide, VSS and VDD_PD in turn every 56 um with centres from y
       158.68 to 1222.68; the northern pair of 10.0 um straps, VSS at y 1275.68
       and VDD_PD at y 1325.68, which carries the north taps; VSS at y 17.56
       and VDD_AO at y 57.56 over the strip, 10.0 um wide, which carry the
       south taps; and short straps over the columns
     - 40 um over the switched region (88.12 um between the strip's VDD_AO
       strap and the first switched strap)

The columns' straps cross the strip at both of its ends, so the chip's own
TopMetal1 wiring over the strip must keep off them as well. Beside the columns
the free widths are narrower than 36 um: 10.13 um between the west column's
VSS strap and the first strap over the switched region, 17.25 um between that
strap and the strip's first strap, and 5.38 um between the east column's two
straps. The abstract obstructs the straps on both layers, with 102
obstructions on TopMetal1 and 90 on TopMetal2.

The straps are wider than 5 um, so a chip line on TopMetal2 that runs beside
one for over 50 um must stand at least 5 um from it (the kit's TM2.bR). The
block's check of that rule covers the block's lines only, and the block was
signed off with nothing above it.

Metal fill and density
----------------------

The block is filled. Its GDS holds fill on Activ and on Metal1 to Metal5, on
each layer's filler datatype (1/22, 8/22, 10/22, 30/22, 50/22 and 67/22), in
the block's top cell, and it meets the kit's density rules (Activ, GatPoly,
Metal1 to Metal5, TopMetal1 and TopMetal2, over the die and in every 800 um
window) by itself. The SRAM layouts count in the windows. Metal1 to Metal4 and
Activ fill stay off the SRAM outlines, and Metal5 fill stands over them between
their straps. TopMetal1 and TopMetal2 reach their density with the straps
alone. No filler cell was removed for the fill, so the free sites for later
changes are as the layout left them. The fill is not tied to any net.

The chip must not fill or route over the block on Metal1 to Metal5, and must
not place device fill (Activ, GatPoly) inside its outline. It may fill and
route on TopMetal1 and TopMetal2 between the straps. The chip's density run
then counts the block as delivered: the abstract closes Metal1 to Metal5 over
the whole outline, and the block's own figures are in ``ppmd_fill.txt``. A
chip window that takes in part of the block and part of the chip is for the
chip's fill to balance. The density rules are judged by the kit's KLayout
deck (``density.drc``), which the chip runs on its merged GDS. The figures
below are those of release 1.12, its final GDS before and after the fill
counted as ``make density-figures`` counts them, in each layer's own windows of
800 um every 400 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Without fill
     - With fill, over the die
     - Windows with fill
     - Kit's limits
   * - Activ
     - 33.65%
     - 41.72%
     - 40.70 to 45.04%
     - 35 to 55%, windows 25 to 65%
   * - GatPoly
     - 19.62%
     - 19.62%
     - 17.01 to 21.35%
     - at least 15%
   * - Metal1
     - 34.14%
     - 41.89%
     - 40.77 to 44.21%
     - 35 to 60%, windows 25 to 75%
   * - Metal2
     - 19.88%
     - 38.48%
     - 34.49 to 39.44%
     - 35 to 60%, windows 25 to 75%
   * - Metal3
     - 25.16%
     - 37.46%
     - 32.80 to 39.75%
     - 35 to 60%, windows 25 to 75%
   * - Metal4
     - 24.09%
     - 39.65%
     - 36.56 to 40.33%
     - 35 to 60%, windows 25 to 75%
   * - Metal5
     - 14.59%
     - 48.06%
     - 40.40 to 51.55%
     - 35 to 60%, windows 25 to 75%
   * - TopMetal1
     - 28.27%
     - 28.27%
     - 27.48 to 29.48%
     - 25 to 70%
   * - TopMetal2
     - 26.23%
     - 26.23%
     - 25.96 to 28.00%
     - 25 to 70%

The fill keeps 2.0 um from clock wires and from the wires of the paths with the
least slack on their layer, and 0.5 um beyond clock wires and 1.0 um beyond
those critical wires on the layers above and below. It stands 0.6 um (Metal2
and Metal3) or 1.0 um (Metal1, Metal4 and Metal5) from other wires, 5 um from
the block's pins and 1 um from the die's edge. The block's parasitics, Liberty,
power and phase reports come from sign-off's extraction of the database, which
holds no fill, so they do not carry the fill's load. The fill's cost was
estimated on every net (the fill taken as grounded, added to sign-off's
parasitics of each corner) and every endpoint timed again in ``func``,
``pdoff`` and ``shift`` at every corner of both grades (``make fill-timing`` on
both grades' sign-off parasitics). The fill adds 51.0 pF before each corner's
scaling to 36,070 nets, 3.3 pF of it on clock nets. No endpoint has negative
slack with the fill in any mode or corner of either grade, and the phase window
holds (Clocks). ``ppmd_fill.txt`` gives the worst slack of each port group
without and with the fill's load at both grades, and the phase window with the
fill. The chip should take the port groups' figures with the fill from that
file, or subtract the change from the views' figures. The table gives the
hand-off's worst slacks in ``func`` with the fill, and in brackets the change
that the fill made, which is the difference of the file's two figures.

.. list-table::
   :header-rows: 1

   * - Port group, ``func``
     - Setup with fill, 115 MHz
     - Setup with fill, 125 MHz
     - Hold with fill, both grades
   * - ``cnt_*`` inputs
     - 0.994 ns (-134.8 ps)
     - 0.299 ns (-134.8 ps)
     - 0.162 ns (+7.4 ps)
   * - ``cnt_*`` outputs
     - 1.286 ns (-182.3 ps)
     - 0.591 ns (-182.3 ps)
     - 0.592 ns (+23.4 ps)
   * - ``tag_*`` inputs
     - 2.606 ns (-39.5 ps)
     - 1.911 ns (-39.5 ps)
     - 0.126 ns (+18.0 ps)
   * - ``tag_*`` outputs
     - 1.188 ns (+13.2 ps)
     - 0.493 ns (+13.2 ps)
     - 0.203 ns (-6.5 ps)
   * - ``llr_*`` inputs
     - 1.348 ns (-62.2 ps)
     - 0.653 ns (-62.2 ps)
     - 0.173 ns (+9.2 ps)
   * - ``llr_*`` outputs
     - 1.196 ns (-226.3 ps)
     - 0.501 ns (-226.3 ps)
     - 0.272 ns (+1.6 ps)
   * - ``post_*`` inputs
     - 0.972 ns (-6.0 ps)
     - 0.277 ns (-6.0 ps)
     - 0.090 ns (+7.8 ps)
   * - ``post_*`` outputs
     - 1.551 ns (+6.1 ps)
     - 0.856 ns (+6.1 ps)
     - 0.496 ns (+12.7 ps)
   * - ``axi_*`` inputs
     - 7.303 ns (-109.4 ps)
     - 5.913 ns (-109.4 ps)
     - 0.112 ns (+4.6 ps)
   * - ``axi_*`` outputs
     - 7.412 ns (-43.7 ps)
     - 6.022 ns (-43.7 ps)
     - 0.180 ns (+7.4 ps)
   * - ``scan_*`` inputs
     - 2.183 ns (-116.5 ps)
     - 1.836 ns (-116.5 ps)
     - 0.128 ns (+9.2 ps)
   * - ``scan_*`` outputs
     - 0.862 ns (-239.4 ps)
     - 0.514 ns (-239.4 ps)
     - 0.195 ns (+3.6 ps)
   * - ``irq``, ``pwr_*`` inputs
     - 7.985 ns (-34.3 ps)
     - 7.290 ns (-34.3 ps)
     - -
   * - ``irq``, ``pwr_*`` outputs
     - 7.674 ns (-95.3 ps)
     - 6.284 ns (-95.3 ps)
     - 0.205 ns (+5.7 ps)
   * - ``rst_*`` inputs
     - 7.148 ns (-22.8 ps)
     - 6.453 ns (-22.8 ps)
     - -
   * - every endpoint
     - 0.788 ns (+0.0 ps)
     - 0.093 ns (+0.0 ps)
     - 0.057 ns (-1.4 ps)

The hold figures are the fast corner's and the same at both grades. The fill
loads data and clock nets alike. Among the port groups, hold lost 6.5 ps on the
``tag_*`` outputs and gained on the others. Setup gained on the ``tag_*`` and
``post_*`` outputs and lost on every other group, most on the ``scan_*``
outputs (239.4 ps) and the ``llr_*`` outputs (226.3 ps). With the fill the
worst endpoint at both grades is still that of sign-off's worst path,
``u_datapath.u_count_store.CS2.read_data[15]``, a read register of a count
store SRAM, whose slack the fill does not change. At 125 MHz the ``post_*``
inputs keep the least setup slack of the port groups, 0.277 ns with the fill.

DRC and LVS
-----------

The sign-off runs of both grades checked the same filled GDS, merged from the
block's layout and fill, the kit's cell layouts and the SRAM layouts, with the
same results. Their DRC ran the kit's deck with its density rules (590 rules).
A release run leaves the kit's extra rules out for a block of this size, so
they ran on the same GDS in a run of each grade of its own (``--only drc``,
862 rules).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Scope
   * - DRC, the kit's KLayout deck with its density rules, and with its extra
       rules in a run of its own, at both grades
     - 0 markers of 862 rules and the density rules
     - SRAMs as black boxes
   * - DRC along the domain borders (``make border-drc``), the kit's main and
       extra decks on 24 windows cut along every border between the switched
       region and an always-on fence, and the well rules again on the same
       windows with Activ cut away under GatPoly
     - 0 markers inside the windows
     - markers within 20 um of a window's edge come from the cut and are not
       counted
   * - Router's check, antenna check
     - 0 and 0 violations
     -
   * - The kit's antenna deck in its stricter form (``make antenna-strict``)
     - 0 markers
     - whole GDS, SRAM layouts included; ratios up to 1.1 times a rule's
       limit may stand
   * - LVS
     - pass, 100,649 instances, 37,648 nets and 749 ports compared
     - SRAMs as black boxes, their pins checked at the macro's edge

The drc check of the sign-off command runs the kit's deck on the whole layout,
and there it cannot judge rule NW.b1 between the wells of VDD_AO and VDD_PD.
The deck's connectivity takes a transistor's Activ as conducting, which joins
both supplies to the shared VSS, so the wells of the two supplies count as one
net. That item stands as a pending row of both sign-off configurations
(``signoff/pending``), and ``make border-drc`` stands in for it. The chip's run
of the same deck on its merged GDS has the same limit at the block's domain
borders.

The SRAMs are the kit's RM_IHPSG13_1P_512x64_c2_bm_bist (six),
RM_IHPSG13_1P_64x64_c2_bm_bist (four) and RM_IHPSG13_1P_256x16_c2_bm_bist
(two). The chip's DRC covers their layouts and the density rules. Its LVS
takes the SRAMs as black boxes too, or brings their netlists.

ECO by metal
------------

The block is laid out so that a later revision can change its logic by the
metal and via layers alone. Such a change may touch Via1 to Via4 and Metal2 to
Metal5. It leaves the base layers, Metal1 (the cells' pins and the supply
rails), TopVia1, TopMetal1, TopVia2 and TopMetal2 (the straps and taps) as they
are. Every cell that such a change can use already stands in the layout.

Spare cells stand in clusters of their own domain, held where they are placed.
The datapath's clusters are on a grid of 135 um pitch turned by 45 degrees. The
strip's 13 clusters stand every 160 um along it, with centres from x 54.72 to
1974.72, each 24 um wide and eight rows high about the strip's middle (y 37.80
to 68.04). Every flip-flop of the design lies within 150 um (Manhattan) of a
cluster of its domain, which ``make spares`` checks on the final layout. The
spare list (``ppmd_spares.txt``) gives every spare's instance, cell, domain and
place, and for each spare flip-flop the leaves and the chain net that it can
join. The counts and distances below are those of ``make spares`` on release
1.12's final DEF.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clusters
     - Spare cells
     - Flip-flops among them
     - Tie cells
     - Mix
   * - VDD_PD
     - 80
     - 520
     - 80
     - 200
     - NAND2, NOR2, inverter, 2:1 mux, AOI21 and a scan flip-flop (40
       clusters), or AND2, OR2, buffer, XOR2, XNOR2, OAI21 and a scan
       flip-flop (40 clusters), in turn
   * - VDD_AO
     - 13
     - 390
     - 52
     - 130
     - two each of NAND2, NOR2, inverter, buffer, 2:1 mux, XOR2, XNOR2, AOI21
       and OAI21, four each of AND2 and OR2 (half of them for clamps), and four
       scan flip-flops

The farthest flip-flop from a cluster of its domain is 129.2 um away in
VDD_PD, of 5,932 flip-flops, and 115.3 um in VDD_AO, of 422. In the strip a
spare of every kind lies within 127.0 um of every always-on flip-flop. In
VDD_PD, where the clusters alternate two mixes, a spare flip-flop lies within
129.8 um of every datapath flip-flop and a spare gate of a given kind within
298.5 to 391.3 um. A change that takes its cells from two neighbouring clusters
of the strip, as release 1.6 did, still leaves a free spare of every kind
within 129.2 um of every always-on flip-flop, wherever in the strip it is made
(``make spare-reserve``, 13 cases).

The cells are the kit's sg13g2 cells of drive 1, and the flip-flops are
sg13g2_sdfrbpq_1, the scan flip-flop with asynchronous clear that the design
uses. Each spare input, the flip-flops' clock, data, scan and clear pins
included, is tied low by an sg13g2_tielo of its cluster (``spare_*_tie_*``,
driving ``spare_*_tied_*``), and each output is open. A spare takes part in a
change when the Via1 on each of its used pins is joined to the new net instead
of the tie's wire, and its output is wired to its loads. A switched signal that
reaches an always-on cell passes a spare clamp of the strip first, as every
such signal of the design does.

A spare flip-flop joins the clock and the scan chain of its domain by metal
alone:

- Clock. Each spare flip-flop has an ungated ``clk_core`` leaf of its domain
  with at most 7 loads, within 68.1 um in VDD_PD and 24.0 um in the strip, and
  in the strip also a ``clk_cfg`` leaf within 48.3 um. Its clock pin is cut
  from the tie and joined to that leaf, which then drives at most 8 loads, the
  kit's fanout limit, without a new buffer. The spare list names the leaves.
- Scan. A chain net of the same domain lies within 14.4 um in VDD_PD and 142.5
  um in the strip (spare list). The net from one chain flip-flop's output to
  the next one's scan input is cut, and the spare is joined between them: the
  first one's output to the spare's scan input, the spare's output to the
  second one's scan input. The chain grows by one, which the chip's test
  program must know.
- Scan enable and clear. The spare's scan enable and clear are joined to the
  nearest leaves of the scan enable and reset trees of its domain, whose loads
  the change must count against the fanout limit. A scan enable leaf with a
  free load lies within 44.3 um in VDD_PD and 101.2 um in the strip. Of the
  1,046 leaves of the datapath reset tree, 928 have a free load, and the
  nearest lies within 238.5 um of every spare flip-flop of VDD_PD. In the
  strip only 8 of the 34 leaves of the ``clk_core`` reset tree have a free
  load, and the nearest can be 753.6 um from a spare flip-flop. Every spare
  flip-flop of the strip has a reset leaf with a free load within 96.6 um on
  the tree of one of the two clocks.

The timing, the trees and the checks of the block are run again on the changed
layout.

Revision cells
~~~~~~~~~~~~~~

``ID`` bits 7:0 name the interface revision (PPMD interface, Register block). Each
bit comes from a revision cell of the register block in the strip: an
sg13g2_tielo, an sg13g2_tiehi and an sg13g2_buf_1 side by side in one row,
with Via1 and a Metal2 pad on each tie cell's output and on the buffer's
input. A Metal2 wire joins the buffer's pad to the pad of one tie cell, and the
other tie cell's pad is on a net of its own. The eight cells stand in one row
of the strip at y 52.92 um, 7.68 um apart. The table gives them as release
1.12 builds them for revision 1.4, which reads 0x14, so ``ID`` reads
0x50504D14.
Each cell's place is the origin of its tie-low, its leftmost cell.

.. list-table::
   :header-rows: 1

   * - Bit
     - Value
     - Net of the buffer's input
     - Joined to
     - Net of the other tie cell
     - Place x, y (um)
   * - 0
     - 0
     - ``_0304_``
     - ``u_low``
     - ``_0898_``
     - 725.28, 52.92
   * - 1
     - 0
     - ``_0344_``
     - ``u_low``
     - ``_0903_``
     - 732.96, 52.92
   * - 2
     - 1
     - ``_0368_``
     - ``u_high``
     - ``_0905_``
     - 740.64, 52.92
   * - 3
     - 0
     - ``_0385_``
     - ``u_low``
     - ``_0899_``
     - 748.32, 52.92
   * - 4
     - 1
     - ``_0402_``
     - ``u_high``
     - ``_0904_``
     - 756.00, 52.92
   * - 5
     - 0
     - ``_0420_``
     - ``u_low``
     - ``_0900_``
     - 763.68, 52.92
   * - 6
     - 0
     - ``_0441_``
     - ``u_low``
     - ``_0902_``
     - 771.36, 52.92
   * - 7
     - 0
     - ``_0462_``
     - ``u_low``
     - ``_0901_``
     - 779.04, 52.92

The cells are ``u_regs.g_revision[N].u_cell.u_low``, ``.u_high`` and
``.u_buffer``. To flip bit N, the buffer's input is joined to the other tie
cell's net, the Metal2 wire from the buffer's pad is drawn to that tie cell's
pad and taken from the one it reached, and the nets keep their names. Only the
Metal2 mask changes, since the Via1 on every pad stays. The tie-low's pad lies
3.84 um left of the buffer's and 1.24 um lower, the tie-high's 0.96 um left
and 0.44 um higher, in rows of the same orientation as these. Metal2 over the
three cells is kept free of other wires for that. ``ppmd_revision.txt`` lists
the bits as built, and ``make handoff`` holds it to the RTL's ``REVISION``
(0x14).

Release 1.6
~~~~~~~~~~~

Release 1.6 is interface revision 1.4 (the ``INIT_DONE`` interrupt, PPMD
interface, Register block) made on release 1.5's routed layout by the metal
and via layers alone. At that release the RTL and testbench changes were
patches applied to a copy of the sources, and the layout change was one
scripted stage that read release 1.5's routed database. No cell was added,
removed, resized or moved, no fill or decoupling cell was touched and no diode
was added. Ports, pins, outline, clocks, modes, port budgets and the
workload's power window are those of release 1.5.

Revision 1.4 is now in the RTL and the testbench themselves, and the patches,
the copy and the stage are gone from the tree. ``make release-1.6`` rebuilds
release 1.5's layout and the change on it from commit 87485f9 with that
commit's scripts, and checks both final DEFs against rows ``1.5/final.def``
and ``1.6/eco.def`` of ``runs/release_layouts.sha256`` (Releases). The
section below describes the layout of release 1.6 as that commit built it.

The figures below come from the release 1.6 run (``make signoff
SIGNOFF_FLAGS=--release ECO_FLAGS=`` on a fresh clone of commit 87485f9,
``runs/release_1.6.rst``): the stage's reports (``build/eco/flow/reports``),
the own checks on the change's layout and the sign-off runs of the change's
two configurations (``signoff/ppmd_eco.toml`` at 115 MHz and
``signoff/ppmd_eco_125.toml`` at 125 MHz), which end in SIGNOFF OPEN with the
``frozen`` Metal1 item pending. Release 1.6 is therefore not signed off.

The change uses 23 spares, four of them flip-flops. Fourteen come from the
strip's clusters ``spare_ao_3`` and ``spare_ao_4`` and nine from the
datapath's clusters ``spare_pd_4`` and ``spare_pd_11``. The stage takes each
one from release 1.5's spare list, the free spare of its cell nearest the
logic that it joins, and lists them with their functions (``eco_spares.txt``).
``IRQ_STATUS[5]`` leaves VDD_PD through a spare AND2 of the strip used as a
clamp (``spare_ao_3_11``), whose enable pin joins the clamp enable at the
nearest existing clamp cell with a free load (``net58539``).

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Domain
     - Function
   * - ``spare_ao_3_13``
     - sg13g2_sdfrbpq_1
     - VDD_AO
     - register ``u_regs.irq_enable[5]``, chain 14
   * - ``spare_ao_3_9``
     - sg13g2_a21oi_1
     - VDD_AO
     - ``IRQ_ENABLE[5]`` keeps its value unless the settings gate is open and
       the write selects it
   * - ``spare_ao_3_6``
     - sg13g2_mux2_1
     - VDD_AO
     - ``IRQ_ENABLE[5]`` next value, ``write_data[5]`` or kept
   * - ``spare_ao_3_14``
     - sg13g2_sdfrbpq_1
     - VDD_AO
     - register ``u_regs.cfg_irq_clear[5]``, chain 14
   * - ``spare_ao_3_0``
     - sg13g2_nand2_1
     - VDD_AO
     - ``write_data[5]`` and ``write_strobe[0]``
   * - ``spare_ao_3_1``
     - sg13g2_nor2_1
     - VDD_AO
     - ``IRQ_STATUS[5]`` write-1-to-clear pulse
   * - ``spare_ao_3_11``
     - sg13g2_and2_1
     - VDD_AO
     - clamp of ``IRQ_STATUS[5]`` to 0 while the datapath is isolated
   * - ``spare_ao_3_2``
     - sg13g2_and2_1
     - VDD_AO
     - ``IRQ_STATUS[5]`` and ``IRQ_ENABLE[5]``
   * - ``spare_ao_3_12``
     - sg13g2_or2_1
     - VDD_AO
     - ``irq`` next value with bit 5
   * - ``spare_ao_4_2``
     - sg13g2_and2_1
     - VDD_AO
     - ``IRQ_STATUS`` read of bit 5
   * - ``spare_ao_4_9``
     - sg13g2_a21oi_1
     - VDD_AO
     - bit 5 of ``IRQ_STATUS`` or ``IRQ_ENABLE``, inverted
   * - ``spare_ao_4_4``
     - sg13g2_inv_1
     - VDD_AO
     - register access not executing
   * - ``spare_ao_4_1``
     - sg13g2_nor2_1
     - VDD_AO
     - bit 5 of a register read
   * - ``spare_ao_4_3``
     - sg13g2_or2_1
     - VDD_AO
     - ``axi_rdata[5]`` next value with bit 5
   * - ``spare_pd_4_5``
     - sg13g2_sdfrbpq_1
     - VDD_PD
     - register ``u_datapath.st_irq[5]``, chain 5
   * - ``spare_pd_4_2``
     - sg13g2_inv_1
     - VDD_PD
     - ``cfg_irq_clear[5]`` inverted in the datapath
   * - ``spare_pd_4_0``
     - sg13g2_nand2_1
     - VDD_PD
     - ``cfg_irq_clear[5]`` again, for ``irq_clear_seen[5]``
   * - ``spare_pd_11_6``
     - sg13g2_sdfrbpq_1
     - VDD_PD
     - register ``u_datapath.irq_clear_seen[5]``, chain 2
   * - ``spare_pd_11_1``
     - sg13g2_or2_1
     - VDD_PD
     - no clear of ``IRQ_STATUS[5]`` this cycle
   * - ``spare_pd_11_4``
     - sg13g2_xnor2_1
     - VDD_PD
     - ``STATUS.INIT_DONE`` inverted
   * - ``spare_pd_11_0``
     - sg13g2_and2_1
     - VDD_PD
     - initial pass ends this cycle
   * - ``spare_pd_4_4``
     - sg13g2_a21oi_1
     - VDD_PD
     - ``IRQ_STATUS[5]`` next value, inverted
   * - ``spare_pd_4_1``
     - sg13g2_nor2_1
     - VDD_PD
     - ``IRQ_STATUS[5]`` next value

The two register-block flip-flops stand on the ``clk_cfg`` leaf
``clknet_leaf_13_clk_cfg``, with their clears on the register block's reset
nets (``rst_cfg_n``) and their scan enables on the strip's ``scan_en`` net.
The two datapath flip-flops stand on ungated ``clk_core`` leaves of the
datapath tree (``clknet_leaf_142_u_datapath__00813_`` and
``clknet_leaf_163_u_datapath__00813_``), with their clears on leaves of the
datapath reset tree and their scan enables on VDD_PD's ``scan_en`` nets. Every
net of the change has at most 8 loads. The unused inputs of the 23 spares stay
on their ties.

Nets and layers
^^^^^^^^^^^^^^^

The change touches 68 nets (``reports/eco_nets.txt`` of the stage, which
names each net with the pins that join or leave it):

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Wiring
   * - new nets of the change (``eco_*``)
     - 23
     - routed
   * - existing logic nets that gain a spare's input (10), hand a flip-flop's
       data input to a spare (2) or feed the spare clamp's enable (1)
     - 13
     - removed and routed again
   * - scan nets cut for the four flip-flops
     - 3
     - removed and routed again
   * - clock leaves (3), reset nets (4) and scan-enable nets (3)
     - 10
     - removed and routed again
   * - spare tie nets that keep other loads
     - 9
     - removed and routed again
   * - revision-bit nets
     - 6
     - drawn again on Metal2 by the stage
   * - spare tie nets left without a load
     - 4
     - removed

The 58 routed nets are routed in a scratch session on the patched layout, in
which every other net is held as special wiring, and their new wiring is then
spliced into the patched DEF. The router used Metal2 to Metal5 and no other
layer, with 1,005 vias:

.. list-table::
   :header-rows: 1

   * - Layer
     - New wire (um)
   * - Metal1
     - 0
   * - Metal2
     - 101
   * - Metal3
     - 153
   * - Metal4
     - 3,672
   * - Metal5
     - 8,047
   * - TopMetal1, TopMetal2
     - 0
   * - Total
     - 11,976

The router's own check and the antenna check found 0 violations, and no diode
or buffer was added. Each net comes up from the cells' Metal1 pins through
Via1 cuts, 260 in the routed nets, whose Metal1 lies inside the pins.
Sign-off's ``frozen`` check counts the 55 new ones among them as changes of
Metal1 as well as of Via1, so its Metal1 item fails for any such change and
stands pending in both configurations of the change (``signoff/pending``). As
masks, Metal1, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged. ``make
eco-masks`` compared the merged shapes of each of these layers in the change's
GDS with those of release 1.5 and found 0 shapes that differ on each. The
``frozen`` check of ``signoff/ppmd_eco.toml`` found 0 cells added, removed,
resized or moved and 68 nets rerouted, and every other item of the check
passed.

The revision byte goes from 0x13 to 0x14 by Metal2 alone. The buffers of bits
0 and 1 now take the tie-low's net and that of bit 2 the tie-high's, and the
Via1 on every pad stays. The nets keep their names, so a buffer's input net is
the other one of its bit:

.. list-table::
   :header-rows: 1

   * - Bit
     - Value at release 1.5
     - Value at release 1.6
     - Net of the buffer's input at release 1.6
     - Joined to
   * - 0
     - 1
     - 0
     - ``_0905_``
     - ``u_low``
   * - 1
     - 1
     - 0
     - ``_0904_``
     - ``u_low``
   * - 2
     - 0
     - 1
     - ``_0899_``
     - ``u_high``

Scan chains
^^^^^^^^^^^

Each new flip-flop joins a chain of its clock and domain, ahead of a
flip-flop near it: ``spare_ao_3_13`` and then ``spare_ao_3_14`` ahead of
``u_regs.write_data[6]$_DFFE_PP0P_`` in chain 14, ``spare_pd_11_6`` ahead of
``u_datapath.u_combiner.u_adder_tree.group_sums[15]$_DFF_PN0_`` in chain 2 and
``spare_pd_4_5`` ahead of ``u_datapath.u_posterior_buffer.phase[3]$_DFF_PN0_``
in chain 5. The datapath chains that grew were 456 long, so the longest chain
stays at 457. The lengths come from the stage's scan report
(``reports/scan_chains.txt``), and the gate-level scan flush on the change's
netlist passed on all 16 chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock and domain
     - Release 1.5
     - Release 1.6
   * - 0, 7, 10
     - ``clk_core``, VDD_PD
     - 456
     - 456
   * - 2, 5
     - ``clk_core``, VDD_PD
     - 456
     - 457
   * - 1, 3, 4, 6, 8, 9, 11, 12
     - ``clk_core``, VDD_PD
     - 457
     - 457
   * - 13
     - ``clk_core``, VDD_AO
     - 263
     - 263
   * - 14
     - ``clk_cfg``, VDD_AO
     - 78
     - 80
   * - 15
     - ``clk_cfg``, VDD_AO
     - 79
     - 79

Timing and phase window
^^^^^^^^^^^^^^^^^^^^^^^

Sign-off's timing of the change's layout gave +0.596 ns of setup at 115 MHz
(+0.626 ns at release 1.5) and +0.071 ns at 125 MHz (unchanged), and +0.059 ns
of hold at both grades (unchanged). In the flow's timer, at both corners, the
pins of the four new flip-flops and of the flip-flops whose inputs moved have
at least 1.370 ns of setup and 0.159 ns of hold slack
(``reports/eco_flop_pins.txt``). The clock check on the change's layout found
the four used spare flip-flops on their trees, the other 119 on none, and
every tree and gated branch within 0.15 ns of the datapath tree at slow and
fast.

The chip may have been built to the ``clk_cfg`` phase window that release
1.5 published, 0.306 ns lead and 0.507 ns lag at every corner (Clocks).
``make phase-window`` times the paths between the clocks on the change's
layout at both grades and every corner, with the parasitics that sign-off
extracted from it, and fails if either bound is not met. The fast corner
still sets both bounds, now 0.317 ns and 0.539 ns.

.. list-table::
   :header-rows: 1

   * - Grade
     - Corner
     - Lead at release 1.5 (ns)
     - Lag at release 1.5 (ns)
     - Lead at release 1.6 (ns)
     - Lag at release 1.6 (ns)
   * - 115 MHz
     - slow
     - 0.802
     - 1.315
     - 0.824
     - 1.268
   * - 115 MHz
     - typical
     - 0.478
     - 0.873
     - 0.494
     - 0.894
   * - 115 MHz
     - fast
     - 0.306
     - 0.507
     - 0.317
     - 0.539
   * - 125 MHz
     - slow
     - 0.802
     - 0.720
     - 0.824
     - 0.673
   * - 125 MHz
     - typical
     - 0.478
     - 0.873
     - 0.494
     - 0.894
   * - 125 MHz
     - fast
     - 0.306
     - 0.507
     - 0.317
     - 0.539

Spare reach after the change
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make spares`` on the change's layout, with the list of used spares, left
those out of the free spares and passed. The worst distance from a flip-flop
to a cluster of its domain is unchanged, 135.6 um in VDD_PD over 5,938
flip-flops and 133.4 um in VDD_AO over 422, the four used spare flip-flops
among them. 119 spare flip-flops are free, none of them lost its nearest free
leaf, and the change filled 2 nets to 8 loads. The table gives, for each kind
of spare, the farthest flip-flop of the domain from a free spare of that kind.

.. list-table::
   :header-rows: 1

   * - Cell
     - VDD_PD (um)
     - VDD_AO (um)
   * - sg13g2_and2_1
     - 369.9
     - 239.8
   * - sg13g2_or2_1
     - 367.5
     - 135.6
   * - sg13g2_buf_1
     - 365.3
     - 139.2
   * - sg13g2_xor2_1
     - 362.5
     - 143.5
   * - sg13g2_xnor2_1
     - 358.6
     - 141.4
   * - sg13g2_o21ai_1
     - 355.5
     - 135.9
   * - sg13g2_inv_1
     - 300.1
     - 229.3
   * - sg13g2_nor2_1
     - 300.1
     - 316.1
   * - sg13g2_nand2_1
     - 299.7
     - 234.7
   * - sg13g2_mux2_1
     - 299.0
     - 242.4
   * - sg13g2_a21oi_1
     - 295.4
     - 322.0
   * - sg13g2_sdfrbpq_1
     - 161.2
     - 230.8

At release 1.5 the farthest flip-flop was 135.8 um from a spare flip-flop and
295 to 370 um from a spare gate in VDD_PD, since the clusters alternate two
mixes, and 130 to 145 um from a spare of every kind in VDD_AO. In VDD_PD only
the spare flip-flops' reach grows, from 135.8 to 161.2 um. In the strip,
clusters 3 and 4 gave up 14 of their 30 cells, their NOR2 and AOI21 among
them, so a later change near them finds those two kinds over 300 um away and
must reach them through a spare buffer.

Checks for the chip
^^^^^^^^^^^^^^^^^^^

The chip team can check release 1.6 against release 1.5 as follows:

- Kept masks. An XOR of the two ``ppmd.gds`` views on Metal1, TopVia1,
  TopMetal1, TopVia2 and TopMetal2, merged by layer with the drawing and pin
  datatypes together, must be empty (``make eco-masks`` at commit 87485f9).
  Via1 to Via4 and Metal2 to Metal5 differ.
- Frozen items. The outline, the pins and their order, and every instance
  with its cell and place are those of release 1.5, as the ``frozen`` check
  of both configurations of the change compares them.
- Revision. ``ppmd_revision.txt`` reads 0x14, and ``ID`` reads 0x50504D14.
- Spares. The function column of ``ppmd_spares.txt`` names the 23 spares of
  the table above and no other.
- Scan. ``ppmd_scan_chains.txt`` gives the lengths of release 1.6 (chains 2
  and 5 at 457, chain 14 at 80), which the test program must take.
- Views. Release 1.6's views are made by ``make handoff`` at commit 7d0f62c,
  in ``build/handoff-eco`` (Hand-off views).


Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` after ``make signoff``, from the final
layout and the sign-off runs of both grades. It checks each view and ends with an error where one is
wrong. Views that do not depend on the clock period serve both grades.

At release 1.6 the same target also wrote the change's views into ``build/handoff-eco``, with the
same names and checks, from the change's layout and the sign-off runs of its two configurations. Its
supply taps were those of release 1.5, its revision view read 0x14, and its spare list gave the
function of each spare that the change used. That part went with the change's stage, and those views
are made at their own commit (Releases).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - GDS
     - ``ppmd.gds``
     - the signed-off filled GDS, copied as it is: the final layout with the fill in its top cell
   * - LEF abstract
     - ``ppmd.lef``
     - the final database: the signal pins on their layers and edges, one supply port at each tap on
       TopMetal2, Metal1 to Metal5 obstructed over the whole outline and the straps obstructed on
       TopMetal1 and TopMetal2
   * - Liberty, ``func``
     - ``lib/ppmd_slow.lib``, ``ppmd_typ.lib``, ``ppmd_fast.lib``
     - the final database with the sign-off parasitics of the corner and the standalone ``func``
       constraints at 115 MHz without driving cells, one corner a session
   * - Liberty, ``shift``
     - ``lib/ppmd_shift_slow.lib``, ``ppmd_shift_typ.lib``, ``ppmd_shift_fast.lib``
     - the same with the standalone ``shift`` constraints
   * - Netlists
     - ``ppmd.v``, ``ppmd_supplies.v``
     - the final database without filler cells; the second has the supply pins of every cell and SRAM
       connected to VDD_PD, VDD_AO and VSS
   * - SPEF
     - ``ppmd_rcmax.spef``, ``ppmd_rcmin.spef``
     - the sign-off extraction at the slow and fast corners
   * - SDC, 115 MHz
     - ``sdc/ppmd_MODE_CORNER.sdc``
     - the constraints of ``func``, ``pdoff`` and ``shift``, each standing alone, with each port delay
       written as a number that counts from the mean clock arrival of the corner
   * - SDC, 125 MHz
     - ``sdc/ppmd_MODE_125_CORNER.sdc``
     - the same for ``func`` and ``pdoff``; ``shift`` is the same at both grades and written once
   * - UPF
     - ``ppmd.upf``
     - the block's power intent for the flat netlist, generated from the final layout
   * - IR drop
     - ``ppmd_ir.txt``, ``ppmd_ir_125.txt``
     - the static analysis of each grade's sign-off run: the worst drop of each supply, its place and
       the current of each tap
   * - Power
     - ``ppmd_power.txt``
     - the power analysis of both sign-off runs, side by side by group
   * - Clock phase
     - ``ppmd_clock_phase.txt``, ``ppmd_clock_phase_125.txt``
     - the worst paths between ``clk_core`` and ``clk_cfg`` on the final layout at each corner, in each
       grade's ``func`` constraints
   * - Spare list
     - ``ppmd_spares.txt``
     - every spare cell and tie with its cell, domain and place, and for each spare flip-flop the
       clock leaves and the chain net that it can join (ECO by metal)
   * - Revision cells
     - ``ppmd_revision.txt``
     - each bit of ``ID``'s revision byte as built: its value, its net and the tie cell it is joined
       to (ECO by metal)
   * - Scan chains
     - ``ppmd_scan_chains.txt``
     - the scan report of the layout: for each chain its number, clock and domain, length, and first
       and last flip-flop
   * - Fill
     - ``ppmd_fill.txt``
     - the fill's layers and each layer's density over the die and in the kit's windows before and
       after the fill, its keep-outs, the layers that the abstract closes, and each grade's port
       groups timed in ``func`` without and with the fill's estimated load, and the ``clk_cfg``
       phase window at every corner without and with it (Metal fill and density)

The kit and the flow's platform give one extraction model. Sign-off extracts once and scales the
capacitance by 1.12 at the slow corner and 0.88 at the fast one, without scaling resistance.
``ppmd_rcmax.spef`` and ``ppmd_rcmin.spef`` are those two files. Both grades' runs extracted the
same parasitics from the one layout. None of the timing views carries the fill's load, which
``ppmd_fill.txt`` gives. Each says so: the Liberty in its library comment, each SPEF in a comment
line after its header, and the power, IR drop and clock phase reports in their last line.

The ``func`` models cover ``pdoff`` as well, whose arcs are all among them but for the
clock-to-output arcs of the clamped outputs, which are constant while VDD_PD is off. The ``shift``
models add the paths of test mode, where the reset pins clear the registers directly: arcs from
``rst_core_n`` and ``rst_cfg_n`` through the clears to 254 outputs, and a setup check of each reset
against the other clock. The setup arcs of the asynchronous inputs include the clock latency of
their capture register, since their bound ignores it. An arc does not depend on the period, so the
``func`` models serve both grades, each with its own standalone constraints. ``make handoff`` times
the models in a wrapper against flat timing of the final layout, in ``func`` at both grades and in
``shift``, and fails when a port group differs by more than 50 ps from the slack that the model
should give. That slack is flat timing's, but for the setup arcs of the asynchronous inputs: where
an input reaches registers whose clocks arrive at different times, the model's arc is held to the
least, over those registers, of the slack plus the register's capture latency, less the latency of
the register that ends the worst path. Where useful skew leaves a spread of capture latency, this
makes an arc tighter than flat timing. In release 1.12's hand-off it gives flat timing's slack on
every asynchronous input in every mode and corner compared, but for ``rst_core_n`` to ``clk_core``
in ``shift`` at the fast corner, whose arc is held 14.4 ps tighter. The largest difference from the
expected slack was 34.0 ps at the slow corner and 10.2 ps at the fast corner, both on the
``scan_in`` group, where the model is the more pessimistic.

The standalone constraints are written once for each corner, since the mean clock arrival differs
between corners. Each port delay is the budget moved by the mean arrival of its clock, which the
first lines of the file give, as the Clocks section describes. No delay carries a credit for the
clock path that a register of the block shares with the reference register, since no register of
the chip shares it. The comments of the block's constraint files, which give the reasons for the
exceptions, are not carried over.

``make handoff`` times each standalone file in sign-off's timer, on the final layout with the
sign-off parasitics, and compares the worst slack of each port group with that of its grade's
sign-off run, and the ``shift`` files with both runs. An input group counts as sign-off's report
lists it: that report gives the worst path of each endpoint, so an input counts only where such a
path starts from it. The slacks differ by half the reference register's spread, as described under
Clocks, and the target fails when a group is more than 10 ps from that difference. Every group came
within 0.4 ps of it.

The hand-off UPF (UPF 2.1) is written from the final layout by ``make handoff``, so every object
that it names is an instance, pin or net of ``ppmd.v``. The domain PD holds every cell that the
final DEF connects to VDD_PD, filler cells aside, and the twelve SRAMs, whose array supply pins are
connected to VDD_PD by name. The two isolation strategies name the clamps that the RTL already
places, with their cell pins, so that no tool adds another. The isolation signal of both is
``clamp_enable``, active high, the output of the cell ``u_clamp_enable`` that the RTL instantiates,
so its name is the same in every build. The RTL keeps its own UPF in ``power/ppmd.upf``. The view
check reads the file as commands and fails on any object that the netlist lacks, on a domain whose
cells differ from those on VDD_PD in the DEF, and on an isolation signal other than
``clamp_enable`` active high, such as a name made up by synthesis.

The GDS labels every supply tap with its net's name, ``VDD_PD``, ``VDD_AO`` or ``VSS``, as the
abstract, the netlists and the UPF name them. The view check fails on a tap without that label and
on a supply name or a tap's DEF pin name anywhere else.

Releases
~~~~~~~~

Release 1.12 (commit 92ea70d) lays release 1.11's logic out anew in the same
outline, rows, pins, pin order and supply taps. Only the always-on columns'
supply grid changed. Each column's TopMetal1 straps of VDD_AO and VSS now run
the core's full height, down through the strip, with a via stack on every
Metal1 rail of the strip that they cross and TopVia2 onto the strip's
TopMetal2 pair (Routing over the block). The west column's VDD_AO strap moved
from x 10.76 to 8.48. Both grades' sign-off runs passed, with rule NW.b1
pending and ``make border-drc`` standing in for it (DRC and LVS), and the
current-density check now passes at both grades (Current density). Its final
DEF is row ``1.12/final.def`` of ``runs/release_layouts.sha256``, which
``make release-1.12`` rebuilds from the commit. Its views replace release
1.11's for the chip, whose own TopMetal1 wiring over the strip must keep off
the columns' straps.

Release 1.11 (commit fdd90c2) laid release 1.10's logic out anew in release
1.8's outline, pins, pin order and supply taps. Its rows were split 2.88 um
wide at the west and east borders of the switched region, which left at
least 2.28 um of PWell between the wells of VDD_AO and VDD_PD against the
kit's 1.8 um for wells of different nets (rule NW.b1). Release 1.10 had split
them 1.92 um wide and left 1.44 um. At 125 MHz release 1.11 missed the
project's current-density check on three VSS segments of Metal1 at the east
end of the strip, the worst at 1.045 of the limit. Its views were the chip's
views until release 1.12.

Release 1.10 (commit 1d701b2) was release 1.9's layout with a wider fill
keep-out around the paths with the least slack. Its final DEF was that of
release 1.9, row ``1.9/final.def`` of ``runs/release_layouts.sha256``, so its
function, registers, ports, cells, places, routing, clock trees, scan chains,
spare cells, revision cells, UPF, power, IR drop and sign-off timing were those
of release 1.9. Its fill kept 2.0 um from the wires of those paths on their own
layer and 1.0 um beyond their footprint on the layers above and below, as
the later releases' fill does, and the 125 MHz grade met setup with the fill's estimated
load by 0.072 ns. The 125 MHz grade's testbench also ran the three cases of
release 1.9's mended datapath. Its views were the chip's views until release
1.11.

Release 1.9 (commit 228fb7a) mended three faults of release 1.8's datapath (a
posterior is taken only once its symbol's 16 count beats are in, held-symbol
numbers are exact for every lag, and the datapath clock runs through
``rst_core_n`` until the datapath reset acts; PPMD interface manual, Posterior
ingress and Resets) and laid the block out anew in release 1.8's outline with
the same pin shapes, as both grades' ``frozen`` checks found, and with the same
taps and straps. Its cells, clock trees, clock gates, scan chains, spare cells
and UPF were new. Both grades' sign-off runs passed, but at 125 MHz the timing
with the fill's estimated load missed setup by 0.017 ns, so ``make handoff``
stopped at the fill summary and no views of release 1.9 were built. Its final
DEF is row ``1.9/final.def`` of ``runs/release_layouts.sha256``.

Release 1.8 (commit a68ccba) lays release 1.7's logic out anew in an outline 15% smaller, and the
chip takes its new outline, pins and taps. Its function, registers and ports are those of release 1.7, and its cells,
clock trees, clock gates, scan chains, spare cells, revision cells and UPF are new.

Release 1.7 (commit 3f9c473) is revision 1.4 laid out anew at 8.0 ns in the outline and with the
pins and pin order of release 1.5, filled on Activ and Metal1 to Metal5, with wider TopMetal1 and
TopMetal2 straps that keep the published free widths, and with the straps that carry the taps and
the taps themselves as at release 1.5. Both grades' sign-off runs compare it with release 1.5's
rebuilt layout (``make release-1.5``) in their ``frozen`` checks, which found the outline, pins and
pin order unchanged. Its final
DEF is row ``1.7/final.def`` of ``runs/release_layouts.sha256``. Its views were made by ``make
handoff`` after the release run, with the hand-off scripts of commit c0cb514. The chip can take
release 1.7 in place of release 1.5 or 1.6, with the views above; its function, registers and ports
are those of release 1.6, and its cells, clock trees, clock gates, scan chains, spare cells,
revision cells and UPF are new.

Release 1.6 (commit 87485f9) is revision 1.4, the ``INIT_DONE`` interrupt, made as a metal-only
change on the routed layout of release 1.5 (ECO by metal). Its cells, their places and the supply
taps are those of release 1.5. Revision 1.4 is now in the RTL, and release 1.7 lays it out anew.
``make release-1.6`` rebuilds release 1.5's layout and the change on it with the scripts of commit
87485f9 and holds the two final DEFs to rows ``1.5/final.def`` and ``1.6/eco.def`` of
``runs/release_layouts.sha256``. The views of release 1.6 are made by ``make handoff`` at commit
7d0f62c, which writes release 1.5's views into ``build/handoff`` and the change's into
``build/handoff-eco``.

Release 1.5 (commit deed4fc) is revision 1.3, ``ID`` naming the revision, on a new layout in
release 1.4's outline and pins, with spare cells, revision cells and decoupling cells. Both grades'
sign-off runs compare it with release 1.4's rebuilt layout in their ``frozen`` checks. ``make
release-1.5`` rebuilds it from its commit and checks its final DEF against row ``1.5/final.def``.

Release 1.4 (commit 816190b) is revision 1.2 with its register banks clock gated, a new
layout built at 8.0 ns in the outline and with the pins and pin order of release 1.3. Both grades'
sign-off runs compare them with release 1.3's rebuilt layout (``make release-1.3``) in their
``frozen`` checks, which found no change. The chip can take release 1.4 in place of release 1.3,
with the views above; its function, registers and ports are those of release 1.3, and its cells,
clock trees, clock gates, scan chains and UPF are new.

Release 1.3 (commit c8d42af) is a new layout of revision 1.2, which has the frame-error
interrupt, built at 8.0 ns in the outline and with the pins and pin order of release 1.2. The
125 MHz sign-off run compares them with release 1.2's rebuilt layout in its ``frozen`` check, which
found no change. The chip can take release 1.3 in place of release 1.2's layout, with the views
above. Its cells, clock trees, scan chains and UPF are new.

Releases 1.1 (commit deb2f69) and 1.2 (commit c103d7a, the frame-error ECO on release 1.1's
layout) are rebuilt from history by ``make release-1.2`` with the scripts of commit c103d7a. The
target checks both final DEFs against their recorded SHA-256. The views of those releases are made
by ``make handoff`` at their own commits.

Not run
-------

These were not run on the block, and the chip's checks cover them where it
needs them:

- dynamic IR drop (the drop above is static, with ideal supplies at the taps);
  the release record compares, as an estimate, the charge that one
  ``clk_core`` edge draws from each rail with the charge that the rail's
  decoupling cells hold at a 5% droop
- electromigration on signal and clock nets (only the supply grid's DC current
  density is checked, see Current density)
- glitch power (the activity for power comes from a run without cell delays)
- DRC inside the SRAMs, and LVS with the SRAMs as anything but black boxes
- crosstalk and noise, within the block and from chip wires over it
- separate RC corners (every corner took one extraction, with the
  capacitance scaled by 1.12 at slow and 0.88 at fast)
- a power-aware check of the netlist against the UPF
- the gate-level scan, reset and isolation simulations with cell delays

