Strict antenna check
====================

The kit's antenna deck counts a net as protected once any source or drain diffusion is on it with
all layers joined, and then allows a ratio of 20,000. A gate whose driver is joined only by a
higher metal therefore passes, although the lower metal was etched while the gate had no discharge
path. The stricter form given in the sign-off command's notes on closing (section ihp-sg13g2) counts diffusion
over 0.16 um2 only from the layer that joins it, and holds every gate to 200 on the cumulative
metal ratio (Ant.b) and 20 on the cumulative via ratio (Ant.d).

``make antenna-strict`` writes that deck into ``$(BUILD_DIR)/antenna/strict.drc`` from the installed
kit's ``antenna.drc`` with the notes' three sed edits, runs it on ``$(FINAL).gds`` and reads its
report with ``scripts/check_antenna_strict.py``. It has no prerequisite, so it never restarts the
flow, and ``layout-checks`` (part of ``make signoff``) runs it. A ratio up to 1.1 times a rule's
limit may stand (220 on metal, 22 on vias), as the notes allow. The check fails on:

- any ratio over that allowance,
- any marker without a ratio (Ant.a, Ant.c and Ant.g to Ant.i report none),
- a deck that lacks one of the three edits, which a changed kit deck would cause,
- a deck that exits with an error or whose log does not reach its last rule (Ant.i),
- a report that is missing, cannot be read, or lacks a rule.

Each marker is a transistor gate, and the report gives it the net's ratios as values named after
the deck's variables (``m2_ratio``, ``sum_m1_m2`` and so on). The check reads the cumulative value
that the marker's rule compared, for example ``sum_m1_m4`` for Ant.b_Metal4. Because the sum is
carried upwards, a net that breaks the rule on one layer is reported again on every layer above it.

Results
-------

The final GDS is ``build/flow/final.gds``, built by the flow of 75b3483. RTL, constraints and flow
scripts are unchanged from there up to 8966cf3, and the check ran from the working tree at 8966cf3.

.. list-table::
   :header-rows: 1

   * - Layout
     - Run
     - Markers
     - Worst ratio
     - Time
   * - final GDS
     - deck run by hand before the target existed
     - 0
     -
     - 7 min 5 s, 2.1 GB
   * - final GDS
     - ``make antenna-strict``
     - 0
     -
     - 10 min 18 s, 2.0 GB
   * - final GDS without the 41 router diodes
     - ``make antenna-strict``
     - 28 on 8 gates, all over 220
     - 611.3 (Ant.b_Metal5)
     - 9 min 45 s, 2.0 GB
   * - three wired inverters
     - ``make antenna-strict``
     - 24 on 4 gates, all over 220
     - 413.5 (Ant.b_Metal2)
     - 4 s
   * - three wired inverters
     - the kit's deck as installed
     - 12 on 2 gates
     - 413.5 (Ant.b_Metal2)
     - 3 s

The two runs of the final GDS with the target ran at the same time with ``THREADS=2`` each. The deck
works hierarchically and kept about one core busy (102% to 106% where measured), so the thread count
changes little.

Summary lines::

    antenna-strict: 0 markers on 0 gates, 0 over 1.1 times the limit, 0 without a ratio; no ratio reported
    antenna-strict: 28 markers on 8 gates, 28 over 1.1 times the limit, 0 without a ratio; worst ratio 611.3 against 200 on Ant.b_Metal5 at 2065.16 101.05
    antenna-strict: 24 markers on 4 gates, 24 over 1.1 times the limit, 0 without a ratio; worst ratio 413.5 against 200 on Ant.b_Metal2 at 0.72 0.96

Positive controls
-----------------

``tests/cases/antenna_probes.py`` reads the kit's cell GDS and places three ``sg13g2_inv_1``, each
with a Metal2 wire 200 um long and 0.5 um wide on its input (ratio 413.5): one floating, one whose
driving inverter is joined through Metal3 only, and one with an ``sg13g2_antennanp`` on the wire.
The strict check flags the first two and passes the third. The kit's deck as installed flags only
the floating one. It passes the inverter whose driver is joined late, which is the case the
stricter form exists for::

    python3 tests/cases/antenna_probes.py $FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds build/antenna-dev/probes.gds
    make antenna-strict BUILD_DIR=build/antenna-dev/probes ANTENNA_GDS=build/antenna-dev/probes.gds ANTENNA_TOP=antenna_probes

``tests/faults/antenna_no_diodes.py`` copies the final GDS without the 41 ``sg13g2_antennanp``
that the router placed. Four nets then break the rule, the same four that 4 of the diodes
protected: ``scan_in[8]``, ``scan_in[9]`` and ``scan_in[10]``, which have no driver inside the
block (251.0, 559.7 and 611.3), and ``_0043_`` from ``st_overrun[3]`` to its isolation cell. The
driver of ``_0043_`` is joined only through Metal5, while 250 of its ratio of 454.9 is on Metal3.
This copy serves as the planted fault of the check.

The check was also seen to fail on a missing GDS, on a file that is no GDS (the deck stops), on a
missing and on a truncated report, on the kit's deck without the edits, on a log cut short, and
on a report with the ratio taken out of its 4 Ant.b_Metal2 markers.

Why the final layout passes
---------------------------

The SRAM layouts are in the merged GDS in full: each of the 12 instances holds between 2.1 and 15.4
million shapes flat, and the deck sees their gates. The kit's SRAM abstracts do carry antenna values,
unlike the abstracts of hardened blocks that the notes have in mind. Every one of the 652 signal
inputs of the three macros has an ``ANTENNAGATEAREA`` and every one of the 144 outputs an
``ANTENNADIFFAREA``, so the router's own check counts them. Extracted from the SRAM layouts, each
input reaches one gate of 0.201 um2 and no diffusion, with up to 15 um2 of its own metal (a ratio
of 74 before any wire of the block). Each output has 0.988 um2 of diffusion and no gate.

Two more runs of the strict deck, on the final GDS and on the copy without diodes, with the limits
lowered to 50 and 5 in a copy of the kit's rule values (8 and 9 minutes), give the ratios that
stand below the limit:

.. list-table::
   :header-rows: 1

   * - Gates
     - Gate shapes at 50 or more
     - Worst ratio, final GDS
     - Worst ratio, without the router diodes
   * - SRAM inputs
     - 316
     - 169.0
     - 169.0
   * - gates driven by an SRAM output
     - 56
     - 173.1
     - 173.1
   * - all others
     - 2,889
     - 180.0
     - 611.3

The worst ratio anywhere is 180, the router's target of 200 less its margin of 10%, so the router's
repair already holds every net to the stricter rule. Of its 41 diodes, 37 stand on nets from the
SRAM data outputs, where the strict deck also counts the SRAM's output diffusion and finds no need
for them. The 2,699 nets into SRAM inputs are 16 um long at the median and 926 um at most, with 132 um
below Metal5 at the 95th percentile and 573 um at most. The 672 nets from SRAM outputs are 120 um
long at the median and 482 um at most. No diode was added to the flow.

Not checked
-----------

The deck reads drawing shapes only, so the pin shapes of the block's ports (datatype 2) are left
out of the ratios. Ports are judged as the block sees them: a net from a port has no driver here,
and the chip's own check must judge it with the chip's wiring. The check's allowance on vias was
never reached, since no via ratio reached 5 on the final GDS. Gates in thick oxide are not told
apart by the deck.
