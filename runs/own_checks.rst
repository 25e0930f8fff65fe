Own checks of the layout on bad inputs
======================================

``make layout-checks`` runs the project's three checks of the final layout: ``make clocks``
(``scripts/clock_report.tcl``, both corners in one session, through the clock gates), ``make tm2-spacing``
(``scripts/check_tm2_spacing.py`` in KLayout on the final GDS) and ``make antenna-strict`` (the kit's
antenna deck in its stricter form, with ``scripts/check_antenna_strict.py`` reading its report, see
the stricter antenna check's record). Each exits 1 when it fails. Every full sign-off run also plants
one fault for each of them, and for the three gate-level simulations, in a copy of the build
(``tests/faults/README.rst``), and its ``faults`` check fails unless every one is caught.
``make current-density`` (``scripts/check_current_density.py``) runs after them in ``make signoff`` and
judges the DC current density of the supply grid.

The runs below were made on the final layout of the build of 75b3483 with the checks at 286e557 and
98790c5. The current density runs read the final DEF and the IR currents of the release run of
Release 1.0 (9c49b06).

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Final layout
     - Faulty copy
   * - ``tm2-spacing``
     - a TopMetal2 line 100 um long and 6 um wide drawn 3 um above the lowest wide strap
       (``tests/faults/tm2_close_strap.py``)
     - 0 pairs, closest pair beside a wide line 30.000 um
     - exit 1, 1 pair at 3.000 um
   * - ``clocks``
     - a limit of 0.001 ns between trees (``TREE_BALANCE_LIMIT=0.001``)
     - every tree within 0.15 ns of the datapath tree, 0.107 ns at slow
     - exit 1, 2 trees off the datapath tree
   * - ``antenna-strict``
     - the router's 41 diodes taken out of the GDS (``tests/faults/antenna_no_diodes.py``)
     - 0 markers
     - exit 1, 28 markers on 8 gates, worst ratio 611.3
   * - ``current-density``
     - the north VSS TopMetal2 strap drawn 0.5 um wide instead of 10 um in a copy of the final DEF
     - 0 of 475,897 segments and vias over the limit, worst ratio 0.505 (VSS, Metal1)
     - exit 1, 12 segments over, worst ratio 1.464 beside the tap at 381.04

Lines from the final layout and the faulty runs::

    tm2: 0 wide line pairs closer than 5.0 um over more than 50 um; closest pair beside a wide line 30.000 um (4.800 22.560 2193.600 52.560)
    tm2: 1 wide line pairs closer than 5.0 um over more than 50 um; closest pair beside a wide line 3.000 um (104.800 22.560 204.800 25.560)
    clocks: every tree within 0.15 ns of the datapath tree at slow
    clocks: 2 trees off the datapath tree by over 0.001 ns at slow
    current-density: 0 of 475897 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.505 on VSS Metal1 at 2169.93 98.49
    current-density: over the limit: VSS TopMetal2 at 386.46 1396.64, 11.7113 mA on 0.50 um (limit 8.0000 mA), ratio 1.464
    current-density: 12 of 475897 segments and vias over the limit at 1.25 times the run's currents; worst ratio 1.464 on VSS TopMetal2 at 386.46 1396.64

The spacing check merges drawing and pin shapes of TopMetal2, takes the parts of lines wider than
5 um, and measures every pair of edges within 60 um that run side by side for over 50 um with one
edge on the side of such a part. It fails on any such pair closer than 5 um, and its figure is the
closest pair of that same set, with its box. An earlier version took the figure from pairs of wide
lines only, so a narrow line 3 um from a strap failed the check while the figure still read 30 um.

The clock check judges the insertion delay, skew and balance of the three trees at each corner,
with 0.15 ns allowed between a tree's mean arrival and the datapath tree's. The spread of the
registers on port paths around their mean is the sign-off command's own ``clocks`` item, so the
check no longer measures it.

There is no own check of clock slew: the constraints set no ``set_max_transition -clock_path``.

The current density check takes the current of every segment and via from the sign-off command's IR
analysis of VDD_PD, VDD_AO and VSS. That analysis runs at the power of the workload itself (57.7 mW,
the power check's figure), so the check scales the currents once, by 1.25, to the specification's
condition. A segment's width is the narrower of the widest wires under its two ends. The wires are
the special wires, the metal of the vias and the supply pins of the DEF, and the supply pins of the
placed cells and SRAMs, since the analysis merges nodes that lie a few um apart and so joins one wire
to the next. A via row goes to the via of the DEF whose cuts lie nearest to its ends (within 10 um),
and the cuts of a via share the sum of its rows evenly. Before the check, ``check_signoff_run.py``
makes sure that the final DEF is the one that the run read and that its ``ir`` check passed.

The damaged DEF was made and judged with::

    sed 's/+ ROUTED TopMetal2 10000 + SHAPE STRIPE ( 26880 1396640 )/+ ROUTED TopMetal2 500 + SHAPE STRIPE ( 26880 1396640 )/' \
        build/flow/final.def > narrow.def
    python3 scripts/check_current_density.py build/signoff/full/ir --def narrow.def \
        --tech-lef $PLATFORM_DIR/lef/sg13g2_tech.lef --lef <cell and SRAM LEFs> --nets VDD_PD VDD_AO VSS --scale 1.25

At 2 um, the layer's minimum width, the same strap passes at a ratio of 0.366, so every legal width
of the taps' straps holds their current. Through ``make current-density``, the damaged DEF stops at
the first step (``build/flow/final.def is not the file that the run read``). The check also failed,
each time with exit 1, on a current file that was missing, empty or only a header, on a row with an
unreadable current, on a segment moved off the metal (``has its end at 272.900 70.560 on no wire of
the layout``), on a via row moved away from every via and on a technology LEF without the limit of
TopMetal2.

The sign-off run plants no fault for this check. Its ``faults`` check copies a sign-off run's folder
with its report only, and the run empties its own folder first, so no copy holds the current files,
and the check cannot pass on a clean copy as a planted fault requires.

Spare cells
-----------

``make spares`` (``scripts/check_spares.tcl``, run in ``make layout-checks``) reads the final DEF and
fails unless every flip-flop lies within 150 um of a spare cluster of its domain, every spare stands
in its domain on its rail with its inputs on a tie of that domain and its outputs open, and every
spare flip-flop has the free clock leaves and a chain net of its domain within 150 um. Three faults
edit a copy of the final DEF (``tests/faults/spare_*.py``). Lines of the faulty runs in the
``faults`` check of the recorded 115 MHz run on the release 1.5 layout (``build/signoff/r15``):

.. list-table::
   :header-rows: 1

   * - Fault
     - Line of the faulty run
   * - ``spare_ao_0`` removed with its ties and tie nets
     - ``FAIL u_feedthrough.stage1_data\[100\]$_DFF_PP0_: nearest ao spare cluster spare_ao_1 is
       325.3 um away, over 150 um`` (129 such lines)
   * - ``spare_pd_78`` moved 52.92 um down into the strip, still in group PD
     - ``FAIL spare_pd_78_0: at 1194.7 47.2 um, outside the region of its group PD`` and ``supply pin
       VDD on VDD_AO, not VDD_PD`` (16 lines)
   * - the free ``clk_cfg`` leaf beside ``spare_ao_0_13`` filled to 8 loads
     - ``FAIL spare_ao_0_13: no clk_cfg leaf with at most 7 sinks within 150 um, the nearest, at
       10.0 um, has 8 sinks``, and the same for ``spare_ao_0_14``

The first layout with spares failed the check on 10 spare flip-flops, whose leaves the tree builder
had put up to 273 um away (``runs/eco_readiness.rst``); it was a real fault, not one of the check.
