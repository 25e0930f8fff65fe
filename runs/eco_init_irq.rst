INIT_DONE interrupt by metal (release 1.6)
==========================================

Revision 1.4 of the interface adds bit 5, ``INIT_DONE``, to ``IRQ_STATUS`` and ``IRQ_ENABLE``. It
is set in the cycle in which ``STATUS.INIT_DONE`` rises, behaves like the other interrupt bits, and
``ID`` reads 0x50504D14. The change was made on the routed database of release 1.5 from the spare
cells that release placed, on Via1 to Via4 and Metal2 to Metal5 alone. Release 1.5's RTL, testbench
and flow scripts stay as they are, and ``make signoff`` checks that its rebuilt final DEF still has
the SHA-256 of row ``1.5/final.def`` in ``runs/release_layouts.sha256`` before the change is made.

The RTL and testbench changes are the patches ``eco/init_irq_rtl.patch`` and
``eco/init_irq_tb.patch``, which ``make eco-copy`` applies to a copy in ``build/eco/src``. The
layout change is one stage, ``make eco-layout`` (``eco/layout.mk``): ``flow/eco_init_irq.tcl``
joins the spares, ``flow/eco_route.tcl`` routes the changed nets in a scratch session,
``flow/eco_splice.py`` splices their wiring into the patched DEF, and ``flow/eco_finish.tcl``
extracts and times the result. Its sign-off configurations are ``signoff/ppmd_eco.toml`` and
``signoff/ppmd_eco_125.toml``. The figures below come from the recorded runs of both at commit
9d34f74 (``--record``), whose final DEF is the one that the later commits build.

.. image:: eco_init_irq.png

The picture (``make eco-picture``) shows the patch's routed nets in green and the used spare cells in
yellow, from the strip (bottom) across the SRAM ``LLR0`` to the first VDD_PD rows above it.

Logic
-----

The patch is written for the spare mix, with the registers of the RTL change and the nets that
the released bits 0 to 4 already use. Those nets were found in the released netlist and their
functions checked by evaluating their cones over the address and strobe registers: ``_0253_`` and
``net58529`` are the read decodes of ``IRQ_ENABLE`` and ``IRQ_STATUS``, ``_0233_`` is ``execute``,
``_0723_``/``_0724_`` the ``IRQ_ENABLE`` write select of the gated settings bank, ``_0832_`` with
``net58527`` (``write_strobe[0]``) the ``IRQ_STATUS`` clear select, ``net46613`` a buffered
``write_data[5]``, ``_0261_`` the settings gate's enable, ``net58539`` a leaf of the clamp enable,
``_0897_`` and ``net57621`` the old D inputs of ``irq`` and ``axi_rdata[5]``, ``_0175_`` and
``net49058`` the Q and D of ``st_init_done``.

``irq_enable[5]`` stands on an ungated ``clk_cfg`` leaf, as every spare flip-flop does, so it holds
its value unless the settings gate is open and the write selects it. Bit 5 of both registers reads 0
in the released logic and neither address is a datapath access, so the new read data is the old D
input of ``axi_rdata[5]`` ORed with the selected bit while an access executes. The clear reaches the
datapath through an inverter and a NAND2 wired as an inverter in the VDD_PD cluster nearest the
strip, because the next free flip-flop lies over 300 um from the strip.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Function
   * - ``spare_ao_3_13``
     - sdfrbpq_1
     - ``u_regs.irq_enable[5]``, chain 14
   * - ``spare_ao_3_9``, ``spare_ao_3_6``
     - a21oi_1, mux2_1
     - its hold and next value
   * - ``spare_ao_3_14``
     - sdfrbpq_1
     - ``u_regs.cfg_irq_clear[5]``, chain 14
   * - ``spare_ao_3_0``, ``spare_ao_3_1``
     - nand2_1, nor2_1
     - its write-1-to-clear pulse
   * - ``spare_ao_3_11``
     - and2_1
     - clamp of ``IRQ_STATUS[5]``, enable on ``net58539``
   * - ``spare_ao_3_2``, ``spare_ao_3_12``
     - and2_1, or2_1
     - ``irq`` with bit 5
   * - ``spare_ao_4_2``, ``_4_9``, ``_4_4``, ``_4_1``, ``_4_3``
     - and2_1, a21oi_1, inv_1, nor2_1, or2_1
     - read data bit 5 into ``axi_rdata[5]``
   * - ``spare_pd_4_5``
     - sdfrbpq_1
     - ``u_datapath.st_irq[5]``, chain 5
   * - ``spare_pd_4_4``, ``spare_pd_4_1``
     - a21oi_1, nor2_1
     - its next value
   * - ``spare_pd_4_2``, ``spare_pd_4_0``
     - inv_1, nand2_1
     - the clear in the datapath
   * - ``spare_pd_11_6``
     - sdfrbpq_1
     - ``u_datapath.irq_clear_seen[5]``, chain 2
   * - ``spare_pd_11_1``, ``_11_4``, ``_11_0``
     - or2_1, xnor2_1, and2_1
     - no clear this cycle; the rise of ``STATUS.INIT_DONE``

23 spares are used (4 flip-flops): every cell ahead of the clamp is a VDD_PD spare and every cell
behind it a strip spare.
Each flip-flop joins the clock, reset and scan-enable leaves that the base's spare list names for
it, each with a free load, and is stitched ahead of a chain member near it, so chains 2 and 5 grow
from 456 to 457 and chain 14 from 78 to 80. The farthest load of any used spare is 279.3 um away
(``reports/eco_reach.txt``); the stage stops beyond 300 um. Two nets reach the fanout limit of 8:
``net58539`` and ``clknet_leaf_163_u_datapath__00813_``. The revision bits 0 and 1 move to their
tie-low cells and bit 2 to its tie-high cell on Metal2.

Routing
-------

The stage removes the wiring of the 68 nets whose pins changed and routes 58 of them. The 6 nets
of the three revision bits are drawn again by the script on Metal2, and 4 tie nets are left with no
load. In the scratch session read from the patched DEF, the other 36,881 nets become special with
their 610,197 shapes as special wiring, so the router treats them as fixed and moves none. It
routes on Metal2 to Metal5 with each Via1 inside its pin and mends antennas by metal alone::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length on LAYER Metal1 = 0 um.
    Total wire length on LAYER Metal2 = 101 um.
    Total wire length on LAYER Metal3 = 153 um.
    Total wire length on LAYER Metal4 = 3672 um.
    Total wire length on LAYER Metal5 = 8047 um.
    [INFO ANT-0002] Found 0 net violations.

The total wire length grows from 3,390,245 to 3,395,426 um. The router's check of the whole spliced
layout finds 32 markers (24 dead ends, 8 overlaps) at the pads of the script-drawn revision wiring,
the same 32 as on release 1.5's final layout.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Both configurations
   * - ``base_layers``, ``outline``, ``pins``, ``pin_order``
     - 0 changes
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0 (goals of 0)
   * - ``nets_rerouted``
     - 68 (goal at most 68, the nets of ``reports/eco_nets.txt``)
   * - ``layer/TopVia1``, ``TopMetal1``, ``TopVia2``, ``TopMetal2``
     - 0 changes
   * - ``layer/Metal1``
     - 55 changes, each a new Via1 (pending)

The check counts a Via1 on Metal1 too, so no change on Via1 and above can pass it: a spare's output
has no Via1 until a change joins it. The item stands in ``signoff/pending`` with a reason that starts
with ``tool:``, and ``make eco-masks`` stands in for it. It compares the merged Metal1, TopVia1,
TopMetal1, TopVia2 and TopMetal2 shapes of the two GDS::

    Metal1: 0 shapes differ, 0.0000 um2 (1662447 shapes before, 1662447 after)
    TopVia1: 0 shapes differ, 0.0000 um2 (21532 shapes before, 21532 after)
    TopMetal1: 0 shapes differ, 0.0000 um2 (98 shapes before, 98 after)
    TopVia2: 0 shapes differ, 0.0000 um2 (14395 shapes before, 14395 after)
    TopMetal2: 0 shapes differ, 0.0000 um2 (84 shapes before, 84 after)
    masks: pass, every kept layer is unchanged

It was seen to fail on a Metal1 box drawn into the GDS (the planted fault ``kept_mask_changed``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5, 115 MHz
     - Release 1.6, 115 MHz
     - Release 1.5, 125 MHz
     - Release 1.6, 125 MHz
   * - Setup slack, slow (ns)
     - +0.626
     - +0.596
     - +0.071
     - +0.071
   * - Hold slack, fast (ns)
     - +0.059
     - +0.059
     - +0.059
     - +0.059
   * - Power in the traffic window (mW)
     - 40.42
     - 40.45
     - 43.92
     - 43.96
   * - Clock network, registers, logic, SRAMs (mW)
     - 11.03, 13.62, 4.28, 11.49
     - 11.05, 13.63, 4.28, 11.49
     - 11.99, 14.80, 4.64, 12.49
     - 12.01, 14.82, 4.65, 12.49
   * - IR drop, worst (VSS)
     - 1.19%
     - 1.19%
     - 1.29%
     - 1.29%
   * - Current density, worst of the limit
     - 0.878
     - 0.878
     - 0.954
     - 0.954
   * - Gating slack, setup and hold (ns)
     - 1.489, 0.308
     - 1.488, 0.308
     - 0.794, 0.308
     - 0.793, 0.308

The new flip-flops' pins keep at least 1.370 ns of setup and 0.159 ns of hold slack in the flow's
constraints (``reports/eco_flop_pins.txt``), so no hold buffer was needed. The 115 MHz setup slack
moves from +0.626 to +0.596 ns on the path that binds in both layouts, ``u_core_rst.stage2`` to
``scan_out[13]``, whose launch clock arrives later. On its way the clock net
``clknet_3_3__f_clk_core_ao`` has 106.3 fF in the change's extraction against 85.6 fF before, with
its own wiring unchanged, so the rise is coupling to the new wires beside it. The 125 MHz grade binds
elsewhere and keeps +0.071 ns.

Before the spares were chosen, the free spares within 150 um of the cells of each crossing path were
counted from the spare list, for hold repair if it were needed. Beside the clear's path from
``clk_cfg`` to ``clk_core`` stand one buffer and two inverters of VDD_PD and one buffer, one inverter
and one OR2 of the strip; beside the status path from ``clk_core`` to ``clk_cfg`` one inverter of
VDD_PD and two buffers, one inverter, one AND2 and two OR2 of the strip. The crossing paths' hold
slack left none of them needed.

Phase window
------------

The window that release 1.5 published, 0.306 ns lead and 0.507 ns lag of ``clk_cfg`` at every
corner, holds (``make phase-window``, which fails below those figures, on the ECO layout with each
grade's recorded parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.5, lead and lag (ns)
     - Release 1.6, 115 MHz
     - Release 1.6, 125 MHz
   * - slow
     - 0.802, 1.315 (125 MHz: 0.802, 0.720)
     - 0.824, 1.268
     - 0.824, 0.673
   * - typ
     - 0.478, 0.873
     - 0.494, 0.894
     - 0.494, 0.894
   * - fast
     - 0.306, 0.507
     - 0.317, 0.539
     - 0.317, 0.539

Checks
------

Both configurations passed every check but the pending ``frozen`` item: the bench (12 runs),
coverage (100%, 98.9%), mutants (30 of 30, 18 of 20), both equivalence checks against the
resynthesised revision 1.4 RTL, structure, crossings, timing, electrical, placement, grid, IR,
power, routing, antenna, DRC and LVS. In the 115 MHz run 12 of the 13 planted faults were caught.
``spare_leaf_filled`` was not: it had taken its registers from far leaves, among them the two used
spare flip-flops, so that the check took the filled leaf as one that the change filled. The fault now
leaves used spares alone, and the spare check fails on it again (``FAIL spare_ao_0_13: no clk_cfg leaf
with at most 7 sinks within 150 um``).

On the ECO layout, the own checks passed: the clock check with exactly the four listed spares on
their trees, the spare check (cluster reach 135.6 and 133.4 um, unchanged), the gate-level scan
flush of all 16 chains at their new lengths, the reset and isolation simulations with the new clamp,
current density, gating slack, timer agreement (8.5 ps setup, 2.3 ps hold) and the phase window.

Not run
-------

No spare buffer was needed as a new leaf, and no hold repair was made, so neither was exercised.
Density and fill, dynamic IR drop and DRC/LVS inside the SRAMs stay not run, as at release 1.5.
