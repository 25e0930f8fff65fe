Own checks of the layout on bad inputs
======================================

``make layout-checks`` runs the project's three checks of the final layout: ``make clocks``
(``scripts/clock_report.tcl``, one session a corner), ``make tm2-spacing``
(``scripts/check_tm2_spacing.py`` in KLayout on the final GDS) and ``make antenna-strict`` (the kit's
antenna deck in its stricter form, with ``scripts/check_antenna_strict.py`` reading its report, see
the stricter antenna check's record). Each exits 1 when it fails. Every full sign-off run also plants
one fault for each of them, and for the three gate-level simulations, in a copy of the build
(``tests/faults/README.rst``), and its ``faults`` check fails unless every one is caught.

The runs below were made on the final layout of the build of 75b3483 with the checks at 286e557 and
98790c5.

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

Lines from the final layout and the faulty runs::

    tm2: 0 wide line pairs closer than 5.0 um over more than 50 um; closest pair beside a wide line 30.000 um (4.800 22.560 2193.600 52.560)
    tm2: 1 wide line pairs closer than 5.0 um over more than 50 um; closest pair beside a wide line 3.000 um (104.800 22.560 204.800 25.560)
    clocks: every tree within 0.15 ns of the datapath tree at slow
    clocks: 2 trees off the datapath tree by over 0.001 ns at slow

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
