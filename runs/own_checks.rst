Own checks of the layout on bad inputs
======================================

``make layout-checks`` runs the project's two checks of the final layout: ``make clocks``
(``scripts/clock_report.tcl``, one session a corner) and ``make tm2-spacing``
(``scripts/check_tm2_spacing.py`` in KLayout on the final GDS). Each exits 1 when it fails. Each was
run once on the final layout of the flow at f5a8371 and once on a faulty copy made in a scratch folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Final layout
     - Faulty copy
   * - ``tm2-spacing``
     - a TopMetal2 line 100 um long and 2 um wide drawn 3 um above the lowest wide strap
     - 0 pairs, closest wide lines 30 um apart
     - exit 1, 1 pair at 3.000 um
   * - ``clocks``
     - the 9 balance buffers of the always-on ``clk_core`` tree taken out of the path
     - trees within 0.107 ns of the datapath tree, port registers within 0.095 ns of their mean
     - exit 1, the tree 0.861 ns early and a port register 0.832 ns from the mean

Lines from the faulty runs::

    tm2: 1 wide line pairs closer than 5.0 um over more than 50 um; closest wide pair 30.000 um
    104.800 22.560 204.800 25.560 3.000
    clocks: 2 trees off the datapath tree by over 0.15 ns, or clocks with port registers over 0.5 ns from their mean, at slow

The spacing check merges drawing and pin shapes of TopMetal2, takes the parts of lines wider than
5 um and fails on any pair of edges closer than 5 um that run side by side for over 50 um with one
of them on such a part. The clock check's limits are 0.15 ns between trees and 0.5 ns, sign-off's
bound with macros, for port registers.

There is no own check of clock slew: the constraints set no ``set_max_transition -clock_path``.
