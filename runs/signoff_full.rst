Full sign-off of the routed design
==================================

``make signoff`` at 00f07dd emptied ``build/flow``, built the flow from synthesis to the GDS, ECO
stage included (a no-op on this layout, since nothing failed), and ran
``signoff run signoff/ppmd.toml -j 8 --out build/signoff/full``, then ``make layout-checks`` and
``make gate-checks GATE_STAGE=final``. The flow took about 2 minutes and the sign-off 31. The
verdict was SIGNOFF FAIL, with 27 checks passed::

    SIGNOFF FAIL ppmd (not signed off): 27 passed; failed: structure, crossings, record; not applicable: frozen, rebuilt, levels, faults
    FAIL  structure    7 of 8 items passed, 24 s
            fail pending/*: nothing fails under the pending row ppmd:structure: remove the row
    FAIL  crossings    6 of 7 items passed, 113 s
            fail pending/*: nothing fails under the pending row ppmd:crossings: remove the row
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ppmd: run once with --record, and commit it

Every check of the layout, the timing and the decks passed. The three that failed have no fault in
the design. ``structure`` and ``crossings`` fail only on their pending rows, which were written
while the flow ended at placement and are no longer needed. ``record`` fails because the project
had no recorded figures yet. A second run on the same build with ``--record`` wrote them to
``runs/signoff.csv``. It gave the same figures and failed only on the two pending rows::

    SIGNOFF FAIL ppmd (not signed off): 27 passed; failed: structure, crossings; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Worst setup slack, func and pdoff at slow (ns)
     - +0.296, datapath reset synchronizer to ``u_estimator.s2_posterior[4]``
     - 0
   * - Worst hold slack, at fast (ns)
     - +0.029
     - 0
   * - Registers on port paths from their mean (ns)
     - 0.082 (``clk_core``), 0.012 (``clk_cfg``)
     - 0.5
   * - Clock skew, latency (ns)
     - 0.151, 2.006
     -
   * - Clock-pin slew at typical (ps)
     - 53.5
     - 150
   * - Static IR drop at the workload (%)
     - VDD_AO 0.42, VDD_PD 0.55, VSS 0.97 (11.6 mV)
     - 1.6
   * - Power at the workload (mW)
     - 57.7, of it 12.1 in the clock trees
     -
   * - Router violations, antenna violations, DRC markers
     - 0, 0, 0 (862 KLayout rules)
     - 0
   * - LVS
     - pass, SRAMs as black boxes
     -
   * - Cell area, utilization
     - 683,013 um2 in 36,674 cells, 57.7%
     -
   * - Wire length (um)
     - 3,321,632, on Metal2 to Metal5
     -

The own checks and the gate-level checks of the same build::

    tm2: 0 wide line pairs closer than 5.0 um over more than 50 um; closest wide pair 30.000 um
    gate-scan: PASS on build/flow/final.v, 2 s
    gate-reset: PASS on build/flow/final.v, 0 s
    gate-isolation: PASS on build/flow/final.v, 7 s

``make clocks`` passed at both corners (run record of the clock trees).

Notes of the run that leave something unchecked: DRC ran without the density rules and with the
SRAMs as black boxes, IR drop is static with ideal supplies at the taps, and the activity for power
comes from a run without cell delays, so glitch power is left out. The kit's antenna deck, in the
stricter form that the kit's notes give, was not run.

Earlier runs
------------

Two sign-off runs on earlier layouts were made in scratch copies of the project, so that the flow
could go on in ``build/flow`` meanwhile. On the layout of ``route_base`` (``--only
timing,layout,decks``) every check of the layout and the decks passed, and slack failed by 0.42 ns
(setup), 0.73 ns (ports) and 0.024 ns (hold at fast), all on the datapath reset's paths and on one
hold path into ``u_datapath.st_irq[1]``; three pins of repair buffers carried over 300 fF. On the
layout of ``route_overflow_count`` the whole run passed every check but the pending rows and the
record, with +0.110 ns of setup and +0.017 ns of hold slack.
