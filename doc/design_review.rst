PPMD design review
==================

The plan was worked through against concrete cases for ordinary operation,
limits and mode changes, and timing, power and area budgets. Each fault below
was shown by a failing case, and the design carries the fix. The last column
names the testbench run (``+test=NAME``) or the flow or sign-off run that
shows the fix, and the result stands in the README's table of results.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The background was taken as (T - E) / 16 and the signal as E, so an
       off-spot pixel (s = 0, b = 0.05) got a weight of 1.05 and added its
       background to every slot LLR.
     - serious
     - b = (T - E) / 15 and s = E - b, clamped at zero (specification,
       Estimator).
     - model test; ``+test=means`` (dark pixels settle at weight 0, LLRs
       match the model)
   * - R2
     - With slots 0 to 7 in one LLR macro and 8 to 15 in the other, one macro
       was written every cycle at full rate and the egress could only keep
       pace, so a backlog never cleared and ``cnt_ready`` fell after 512
       stalled symbols in total.
     - serious
     - Even slots in LLR0 and odd slots in LLR1, egress reads in free cycles
       into a 128-bit register.
     - ``+test=stalls``
   * - R3
     - Back-to-back passes read one means macro for group 0 while the
       previous pass still wrote it for group 3.
     - minor
     - A pass starts after the previous pass's last write.
     - ``+test=workload`` with the single-access assertion in the SRAM
       wrappers
   * - R4
     - A zero background reached log2(0), the forgetting shift let low means
       sink to zero, and unnormalized posteriors overflowed the E
       accumulator after 22 held symbols.
     - serious
     - Saturating accumulators, rounded shift, floors of one LSB on b and
       s + b, saturated weight, K 0 to 8 and F 0 to 15.
     - model test; ``+test=means``
   * - R5
     - After a decoder stall longer than 64 x D symbols, a returning
       posterior found its count-store entry valid but holding a newer
       symbol and was paired with the wrong counts.
     - serious
     - Posteriors matched by held-symbol number, dropped and counted when
       the entry was overwritten. D written only while stopped.
     - ``+test=overrun``, ``+test=stalls``
   * - R6
     - A log-table access in flight when the clamps went on, or when
       ``rst_core_n`` was asserted alone, never completed.
     - serious
     - The register block completes it with SLVERR in the cycle it sees the
       clamp enable or the datapath reset.
     - ``+test=axi``, ``+test=resets``
   * - R7
     - The initial pass's done bit was clamped while it was needed to
       release the clamps, so power-up hung or released them unchecked.
     - serious
     - Clamps off after the datapath reset has acted, then the pass, and
       enable refused until done.
     - ``+test=power``; the isolation simulation
   * - R8
     - Register writes took effect at once: a scale change at slot 8 split
       a symbol, and lowering K in mid-batch overran T.
     - minor
     - Scale shift at symbol boundaries, K and F at batch starts.
     - ``+test=registers``
   * - R9
     - Single-cycle ``clk_core`` events counted on ``clk_cfg`` were seen on
       alternate edges only.
     - minor
     - Counters and interrupt status kept on ``clk_core``, read as held
       values.
     - ``+test=overrun`` (overrun events with random gaps, counted
       exactly)
   * - R10
     - A log-table write while enabled could meet a weight-unit read on the
       same single port.
     - minor
     - Table accesses refused with SLVERR while enabled or not stopped.
     - ``+test=axi``
   * - R11
     - The macro channels had no escape at their outer ends, so 240 to 400
       wires could leave only past the far ends of their rows.
     - serious
     - About 100 um of escape at the outer end of each block, halos of at
       least 10 um, outline sized with them.
     - floorplan check in CI; global route with no overflow, channels
       widened to 120 and 140 um (run record of the route congestion)
   * - R12
     - The datapath tree behind its root gate landed 0.6 to 1.0 ns after the
       always-on tree, putting the feed-through registers beyond the
       port-register spread allowed at sign-off.
     - serious
     - Every ``clk_core`` and ``clk_cfg`` tree built to the datapath tree's
       insertion delay.
     - sign-off clocks check at both corners (port registers within 82 ps
       of their mean) and the project's clock check (run record of the
       clock trees)
   * - R13
     - The platform's default TopMetal1 straps dropped about 25 mV at 1.25
       times the peak workload against 24 mV allowed.
     - serious
     - TopMetal1 and TopMetal2 straps at about 10% of the area per net.
     - sign-off ir check on every rail at the peak workload (0.97% on VSS,
       0.55% on VDD_PD, 0.42% on VDD_AO)

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - A disable or power-down with posteriors owed and LLRs buffered lost
       the buffered LLRs, and after the next enable the decoder's old
       posteriors were numbered as new symbols, so every later pairing was
       offset.
     - serious
     - A stop finishes the symbol in progress, drains the LLR buffer and
       takes every owed posterior before ``STOPPED`` rises. Enable, clamps
       and ``HOLD`` are refused until then. ``post_ready`` is low while no
       posterior is owed. ``CTRL.FLUSH`` serves a decoder reset by the
       system.
     - ``+test=stop``
   * - R15
     - A held posterior passed the intake check, and the ingress then
       overwrote its count-store entry while the pass was still reading it.
     - serious
     - The pass watches its entry until its last count read and is
       discarded if it was overwritten: means, batch and weights are left
       as they were, and the discard is counted. The pass also rechecks the
       entry when it starts, for a posterior that waited in the buffer.
     - ``+test=overwrite`` (the discard boundary at the buffer's head)
   * - R16
     - A swap armed for one batch and delayed by a stalled count stream
       could activate a bank that the next batch had partly rewritten.
     - serious
     - The first write of a new set cancels an armed swap, and a swap is
       armed only when a set is complete and its pass committed.
     - ``+test=swap``
   * - R17
     - A reset of one side alone, asserted asynchronously, cleared flops
       whose outputs changed inside the other side's setup window, so an
       in-flight handshake could be half cleared and hang.
     - serious
     - Each reset's assertion is registered on its own clock before it
       clears any flop, so it reaches the other side only through timed
       paths (outside test mode).
     - ``+test=resets``; the timing runs, which time the reset network
       and the clear-to-output arcs
   * - R18
     - With the clamp enable held constant in every mode, its transitions
       through the clamps to ports and always-on flops were never timed.
     - serious
     - In ``func`` only ``test_mode`` and ``scan_en`` are fixed, so the
       clamp enable's paths are timed. ``pdoff`` alone holds it at 1.
     - sign-off timing in ``func`` at both corners (constraints manual)

Findings on the sign-off evidence
---------------------------------

These were found by reading the sign-off records and the project's own
checks against the specification, after the block had signed off once.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The count-to-LLR-written limit of 8 cycles was shown only by the
       pipeline table. The one measured figure, 10 cycles, was taken at the
       egress port, which is a different quantity.
     - moderate
     - A harness around the testbench measures every count beat of the
       workload and stall runs from its acceptance at the port to its
       write at the LLR buffer's pins (6 cycles). One more pipeline
       register moves it to 7. The figure lies at the LLR buffer's write
       port, which no port of the block shows, so the harness holds the
       limit inside ``make signoff``, with a planted fault of three extra
       registers (9 cycles) that every sign-off run shows caught.
     - ``make latency`` (latency run record)
   * - R20
     - The SRAM abstracts could hide antenna faults on nets into or out of
       an SRAM, which the router's check and the sign-off command pass.
     - moderate
     - The kit's antenna deck in its stricter form runs on the final GDS
       in ``make signoff``. It finds no marker: the SRAM abstracts carry
       antenna values, so the router's repair already covers those nets.
     - ``make antenna-strict`` (stricter antenna check record)
   * - R21
     - The TopMetal2 spacing check printed a closest pair of 30 um on a
       layout that had a line 3 um from a strap, since its figure counted
       only pairs of wide lines.
     - minor
     - The figure is the closest pair of the same set that the check
       judges, with its place.
     - ``make tm2-spacing`` on the planted fault (own checks record)
   * - R22
     - The own clock check judged the spread of port registers, which the
       sign-off command's ``clocks`` check judges already.
     - minor
     - The item is dropped. The check keeps tree balance, skew and
       insertion delay.
     - ``make clocks`` (own checks record)
   * - R23
     - The own checks had no planted fault in the sign-off run, so a check
       that stopped catching its fault would go unseen.
     - moderate
     - Each own check has a ``[[fault]]`` entry that every full sign-off
       run plants in a copy of the build.
     - ``faults`` check of the full sign-off run

Findings on revision 1.2
------------------------

The frame-error interrupt was worked through the same way before its ECO:
a frame error in mid-traffic, both kinds of frame error, a clear in the
same cycle as an event, the enable, accesses while isolated, and a frame
error on the first beat after a datapath reset.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - ``ID`` reads the same in revisions 1.1 and 1.2, so a driver that
       enables ``FRAME_ERROR`` on a 1.1 block waits for an interrupt that
       never comes.
     - minor
     - None in the layout, since the change is held to the interrupt. The
       interface manual gives the probe: write ``IRQ_ENABLE`` bit 4 and
       read it back, which reads 0 on revision 1.1.
     - ``+test=registers`` on the patched copy (bit 4 reads back) and on
       the release (the new checks fail there)

Findings on the 125 MHz grade
-----------------------------

The grade was worked through before its layout: a release run from an
empty build folder, a regression of the 115 MHz grade while the faster one
is still open, the flow's slack against sign-off's on one layout, a release
of 1.3 at 115 MHz alone, and a rebuild of release 1.2 from history.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The grade's ``frozen`` check starts from release 1.2's final DEF,
       which no commit holds, so a release run from an empty build folder
       has nothing to compare with.
     - major
     - ``make release-1.2`` rebuilds release 1.1's flow and its ECO from
       the released commit, with its own scripts at its thread count, and
       checks both final DEFs against their recorded SHA-256. ``make
       signoff`` runs it first.
     - ``make release-1.2`` in the release run (both hashes match), and
       ``frozen`` of the 125 MHz sign-off run
   * - G2
     - Pending rows of the faster grade could stand over a failure of the
       115 MHz grade or of the function checks, and a release would not show
       it.
     - major
     - Open items stand only under ``ppmd_125`` and never name the
       function checks. The 115 MHz configuration is signed off with
       ``--release``, which fails on any pending row of its own.
     - the release run of ``ppmd`` with ``--release``, and CI's function
       checks of both grades at every landing
   * - G3
     - The flow read a routed layout about 0.3 ns kinder at slow than
       sign-off did, so a layout judged by the flow at 8.0 ns would have
       missed at sign-off.
     - major
     - The flow extracts with the technology LEF's cut resistances and
       takes sign-off's capacitance factors at slow and fast, in its
       estimates too.
     - ``make timer-agreement`` for each grade in ``make signoff``, within
       30 ps
   * - G4
     - Had the grade missed, a release at 115 MHz alone could not pass,
       since ``--release`` fails on any pending row.
     - moderate
     - ``make signoff`` takes the faster grade's flags apart
       (``GRADE_FLAGS``), so that a release run can hold ``ppmd`` to the
       release bars and run ``ppmd_125`` without them.
     - the ``signoff`` target; not needed in the release 1.3 run, where
       both grades passed with ``--release``
   * - G5
     - A sign-off of the rebuilt release 1.2 would compare it with today's
       lock, or with none, and so judge nothing.
     - minor
     - The rebuilt release is not signed off again. Its final DEFs must
       equal the released ones byte for byte, and its record stands.
     - the hash check of ``make release-1.2``

Findings on the power recovery
------------------------------

The clock gating of release 1.4 was worked through against release 1.3's records, RTL and scripts
before its layout.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The clock check followed only buffers and inverters and took any cell with a ``CLK`` pin
       for a register, so it measured a gate's pin and never the registers behind it. A gated
       branch 0.5 ns late would have passed, and the always-on trees were balanced to the wrong
       mean.
     - major
     - The check traces through clock gates, counts no gate pin as a register, reports each gated
       branch at both corners and fails on a branch more than 0.15 ns off the datapath tree or a
       gate under 8 registers. The flow balances on the same trace.
     - the planted fault ``clock_gate_late`` (0.51 ns on one gated branch, caught at slow and
       fast), and the branch table of ``make clocks`` in the release record
   * - P2
     - A 115 MHz power miss left pending would fail ``--release`` on ``ppmd``.
     - major
     - A 115 MHz miss after three attempts gives no signed release 1.4; the best run is recorded as
       SIGNOFF OPEN and release 1.3 stays the signed-off release. A 125 MHz miss alone runs
       ``ppmd_125`` without ``--release``. Function checks are never pending.
     - the release record's verdicts as printed; not needed, since both grades met their goals
   * - P3
     - Power was the mean of the whole workload run, 19% of which is power-up, table loads and
       drain, so gating the idle stretches would have lowered the figure with nothing saved at
       full rate, and the IR drop would not be that of the peak.
     - major
     - Both configurations count power from the first accepted count beat to the last LLR beat
       (cycles 3,739 to 45,349), found by ``make power-window``; the goals apply there.
     - attempt 0 (release 1.3 in the window: 63.22 and 68.71 mW) and the release record
   * - P4
     - A gate on the power control could not reach 8 registers, one on a reset synchronizer would
       hold the datapath reset released, and the root gate's enable is an always-on register.
     - major
     - No gate on the power control, the synchronizers or the root gate, which keeps its always-on
       enable.
     - the gate-level reset simulation and the bench's reset tests, unchanged and passing
   * - P5
     - ``make release-1.2`` checked every row of the hash file, so a row for release 1.3 would break
       it, and a release 1.3 target would fail on release 1.2's files.
     - minor
     - Each release target checks only its own rows.
     - both targets run; each failed on a changed hash of its own and passed on the other's
   * - E1
     - Nine of the twelve runs, the register and reset tests and the gate-level isolation bench
       expect ``ID`` = 0x50504D01, so a new revision byte would fail ``bench``, ``gatesim``,
       ``mutants``, the power run and the latency harness at both grades.
     - serious
     - Every test that reads ``ID`` takes the expected value from one revision constant in the
       model package; no other change to existing tests.
     - ``bench`` and ``gatesim`` at both grades, the gate-level isolation run, and an RTL copy with
       the revision byte 0x12, on which 11 runs fail on the ``ID`` read
   * - E2
     - The testbench has twelve runs, the most that sign-off allows, so a thirteenth fails
       ``design`` in both configurations and in CI.
     - serious
     - The new case goes into the ``overwrite`` run; the count stays at twelve.
     - ``design`` passing with twelve runs; ``committed_next`` stuck at 1 caught at both grades
   * - E3
     - The kit's decoupling cells are spacers. Placed after routing they meet the wires, and the
       ECO round's removal of every spacer would take them out and put back only fill.
     - serious
     - Decoupling cells in a step of their own before detailed routing, with 4 free sites kept at
       each end of every stretch; the ECO round removes and restores only ``sg13g2_fill_*`` and
       stops if a domain's decap count changes.
     - the routed and final DEF of the release with equal decap counts after an ECO round that
       acted; ``routing``, ``drc`` and ``antenna`` clean
   * - E4
     - The trees are built in clusters of 8 and the fanout limit of 8 holds on clocks, so a spare
       flip-flop could join no leaf by metal, and a spare buffer as a new leaf adds a stage.
     - serious
     - Each spare flip-flop is a sink of an ungated root while the trees are built and is tied
       after, so a leaf beside it keeps a free load; leaves span at most 100 um.
     - ``make spares`` on the final layout, and its planted fault that fills a leaf to 8
   * - E5
     - A lag of 0.5 ns at fast needs about 0.18 ns more on the ``clk_core`` to ``clk_cfg`` paths,
       and delay cells are about 2.3 times slower at slow, so the 125 MHz setup of those paths
       (0.461 ns) would fall to about 0.02 ns.
     - serious
     - Window goal 0.15 ns lead and 0.40 ns lag. The repairs behind the tree hold each direction to
       the window in hold and the opposite direction to it in setup, so hold delay goes only where
       setup allows it.
     - the clock-phase reports of both grades at three corners, and 125 MHz setup in sign-off
   * - E6
     - The release 1.4 record gives the final DEF's SHA-256 only as a 16-digit prefix, so a new hash
       row could only be taken from the rebuild itself.
     - minor
     - The rebuilt DEF was checked against the prefix before its full row was written; full hashes
       from now on.
     - ``make release-1.4``, and its failure on a wrong hash of its own

Findings on the INIT_DONE change
--------------------------------

Release 1.6 made interface revision 1.4 from the spares of release 1.5's routed layout. The cases
below concern what a metal-only change may touch, what the chip was promised at release 1.5, and how
the project's checks read a layout whose spares are in use.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Sign-off's ``frozen`` check takes each Via1 cut as a change of Metal1 as well as of Via1. A
       spare's output has no Via1 until a change joins it, so a change on Via1 to Via4 and Metal2 to
       Metal5 alone fails the Metal1 item whatever it does (55 new cuts, each inside its pin).
     - major
     - Both configurations of the change keep the ``frozen`` check of the base layers, outline, pins
       and pin order against release 1.5's DEF, with ``cells_added``, ``cells_removed``,
       ``cells_resized`` and ``cells_moved`` held at 0 and ``nets_rerouted`` at 68 at most. ``make
       eco-masks`` compares the merged Metal1, TopVia1, TopMetal1, TopVia2 and TopMetal2 masks of
       the change's GDS with release 1.5's. The Metal1 item stands pending in both configurations as
       a fault of the command (``signoff/pending``).
     - the ``frozen`` check of ``signoff/ppmd_eco.toml`` and ``signoff/ppmd_eco_125.toml`` in the
       release 1.6 run (0 cells changed, 68 nets rerouted, only the pending Metal1 item open);
       ``make eco-masks`` in the same run (0 shapes differ on each layer), with its planted fault
       ``kept_mask_changed``, caught
   * - M2
     - Release 1.5's spare check fails every spare whose inputs are not on a tie or whose output
       has a load, and its clock check fails every spare flip-flop on a tree, so both fail each
       spare that a change uses. Left out, they would count used spares as free reach.
     - major
     - ``make spares`` and ``make clocks`` take the change's list of used spares
       (``eco_spares.txt``). The spare check leaves them out of the free spares, holds their nets
       to the fanout limit and reports the cluster reach and the farthest flip-flop from a free
       spare of each kind. The clock check allows the listed flip-flops on a tree and no other
       spare.
     - ``make spares`` with the used list on the change's layout, in ``make signoff``, run (pass,
       cluster reach 135.6 and 133.4 um as at release 1.5, no free spare flip-flop lost its leaf);
       ``make clocks`` with the list, run (the four used flip-flops on their trees, 119 on none),
       and its planted fault ``spare_unlisted_leaf``
   * - M3
     - The chip may be built to the phase window that release 1.5 published (0.306 ns lead and
       0.507 ns lag), while the layout flow's own goal is only 0.15 ns and 0.40 ns. The change adds
       paths between the clocks in both directions (the clear into the datapath, ``IRQ_STATUS[5]``
       back to the register block), which could narrow the window unseen.
     - major
     - ``make phase-window`` times the paths between ``clk_core`` and ``clk_cfg`` on a layout at
       both grades and every corner, with each grade's sign-off parasitics, and fails below 0.306
       ns lead or 0.507 ns lag. ``make signoff`` runs it on both layouts.
     - ``make phase-window`` at both grades on the change's layout, run (0.317 ns lead and 0.539
       ns lag at the fast corner, the tightest)
   * - M4
     - A spare flip-flop joined to a clock leaf alone keeps its clear, scan enable and scan input on
       the tie, so it is never reset and never shifted. A clear taken from the other clock's reset
       would let a reset of one side reach it untimed (PPMD specification, Clocks and resets).
     - serious
     - The stage joins each used flip-flop to the reset of its clock's tree (``rst_cfg_n`` in the
       register block, the datapath reset tree in VDD_PD), to the scan enable of its domain and
       into a chain of its clock, chain 14 in the strip and chains 2 and 5 in the datapath, so the
       longest chain stays 457. The spare check fails a used flip-flop that lacks any of the three.
     - ``make spares`` with the used list, run (pass); the gate-level scan flush of the change's
       netlist with the change's scan report, run (all 16 chains pass), and its planted fault
       ``scan_skipped_flop``
   * - M5
     - A change made by editing the base's RTL or scripts rebuilds a layout other than release
       1.5's, and the change's ``frozen`` checks, which start from the rebuilt base, would then
       judge it against a layout that was never released.
     - major
     - The base's RTL, constraints and layout scripts stay as at release 1.5 (commit deed4fc). The
       change stands as patches in ``eco/``, which ``make eco-copy`` applies to a copy, and as one
       stage in ``flow/`` (``eco_init_irq.tcl``, ``eco_route.tcl``, ``eco_splice.py`` and
       ``eco_finish.tcl``) that reads the rebuilt base's routed database. The base's final DEF
       that ``make`` rebuilds must match row ``1.5/final.def`` of ``runs/release_layouts.sha256``.
     - ``git diff`` of ``rtl/``, ``tb/``, ``power/``, ``constraints/`` and the base's flow scripts
       against deed4fc, run (no change); ``make check-release-1.5`` in the release 1.6 run, which holds the rebuilt final DEF to row
       ``1.5/final.def`` (OK), seen to fail on a changed DEF

Revision 1.4 is now in the RTL and the testbench, and the copy, the stage, the change's two
configurations and ``make eco-masks`` are gone from the tree. The fixes of M1, M2, M4 and M5 stand
at commit 87485f9, which ``make release-1.6`` rebuilds and holds to rows ``1.5/final.def`` and
``1.6/eco.def`` (run, both OK, and seen to fail on a changed row of its own).
The spare and clock checks take no list of used spares any more, so they again fail every spare
that a change has used, and a later change by metal must bring such a list back. M3's phase window
stays in ``make signoff``.

Findings on the filled layout
-----------------------------

Release 1.7 lays revision 1.4 out anew in release 1.5's outline and pins and fills it, so that the
chip takes a density-clean GDS whose timing already pays for its fill. The cases below concern
what sign-off judges of the fill, what the SRAMs and the top metals leave to it, what was promised to
the chip, and what the fill costs the timing.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The sign-off command leaves the kit's extra rules out of a release run of a block of over
       10,000 cells, whatever the configuration says, so a release run alone would never judge the
       fill's own rules (least fill width and space among them).
     - major
     - ``make signoff`` runs ``drc`` alone, without the release bars, for each configuration on the
       same filled GDS, each with its own folder, run time and peak memory. The fill drops every
       piece that the kit's least fill width or space marks on the merged fill.
     - the two extra-rules runs of the release 1.7 run; the first such run, on release 1.6's GDS with
       the first fill, which marked 992 fill pieces narrower than 1 um across a jog
   * - F2
     - The SRAM layouts hold no Metal5 and their abstracts block only Metal1 to Metal4. With fill kept
       off the SRAMs on every layer, Metal5 (12.7% of the die without fill) cannot reach the kit's
       35%, since the SRAMs take 36% of the die.
     - major
     - The keep-out is set per layer: Activ and Metal1 to Metal4 fill stay 1 um off the SRAM
       outlines, and Metal5 fill stands over them between their straps.
     - the density rules in both configurations' DRC (Metal5 47% over the die); ``make
       density-figures`` of the filled GDS
   * - F3
     - TopMetal1 and TopMetal2 carry only the block's straps (20.6% and 18.9% of the die at release
       1.6, against the kit's 25%). Fill between the straps would take the free widths that the chip
       was promised for its own routing over the block.
     - major
     - The straps are 14 um on TopMetal1 and 16 um on TopMetal2, with the published free widths of
       36 and 40 um kept, and no fill is drawn on either layer. The northern pair and the strip's
       pair, which carry the taps, stay as at release 1.5.
     - the density rules in both configurations (TopMetal1 28.7%, TopMetal2 26.3%); ``frozen`` pins
       against release 1.5 (the taps); ``make tm2-spacing``; IR drop and current density of both grades
   * - F4
     - A new layout is not held to the ``clk_cfg`` phase window that release 1.5 published (0.306 ns
       lead, 0.507 ns lag) unless its repairs aim at it, and the fill's load on the clock trunks
       narrows the window further (the fast lead fell from 0.306 to 0.292 ns with a uniform trial
       fill on release 1.5's layout).
     - major
     - The repairs behind the tree aim at 0.35 ns lead and 0.55 ns lag. ``make phase-window`` fails
       below the published window, and the fill's timing check times the window again with the
       fill's load. The fill keeps off the clock wires.
     - ``make phase-window`` and ``make fill-timing`` of both grades in the release 1.7 run
   * - F5
     - Sign-off extracts its parasitics from the database, which holds no fill, so the fill's load on
       every net goes unchecked. A check of today's worst paths alone would miss a net that the fill
       makes critical.
     - critical
     - ``make fill-timing`` estimates the capacitance that the fill adds to every net from every
       layer (fill taken as grounded), adds it to sign-off's parasitics of each corner, and times
       every endpoint again in ``func``, ``pdoff`` and ``shift`` at every corner of both grades in
       OpenROAD's timer, as sign-off does, with the phase window; it fails on any negative slack.
       The fill keeps further from clock wires and from the wires of paths with little slack, and
       the ECO round clocks late-capturing registers later by up to two buffers for the margin.
     - ``make fill-timing`` of both grades in the release 1.7 run; seen to fail on a SPEF with a
       net missing, on a GDS without fill, on fill laid over wires, and on a uniform trial fill at
       125 MHz (setup -0.029 ns, phase lead 0.292 ns)
   * - A1
     - A smaller outline moves every cell, so release 1.7's figures no longer describe the layout:
       the record check would fail on the die, core, wire length, power and slack, and a floorplan
       chosen without figures leaves the channels and gaps to chance.
     - major
     - The floorplan is derived from release 1.7's layout as measured (``make region-use``): rows,
       halos and gaps, each region's use by unit, the strip's use along its length and the global
       route's use of each channel and gap. Each attempt is judged at placement and global route, and
       the released layout is recorded with ``--record`` before the release run.
     - ``runs/area_recovery.rst``; ``runs/region_use_release_1.7.txt`` and
       ``runs/region_use_release_1.8.txt``; the record check of both grades in the release run
   * - A2
     - Activ over the die was 36.36% at release 1.7, and the 0.49 mm2 that the smaller die gives up
       come out of free rows that held decoupling cells and filler, above the die's average; the
       layer falls to about 35.3% with release 1.7's fill, against the kit's 35%.
     - critical
     - The Activ fill stands 1.1 um from each cell in 4.8 um cells 0.42 um apart, in the halos, the
       gaps and the core's margin, and the decoupling cells take the mix that covers the most sites.
       ``make activ-estimate`` judges Activ on the stage before detailed routing with its decoupling
       cells and fails under 35.5% over the die or in any window. Metal2 and Metal3 fill keep 0.6 um
       from the wires in 4.8 um cells, where 0.9 and 0.8 um left them under 35%.
     - ``make activ-estimate`` and ``make density-figures`` in the release run; the density rules
       in both configurations' DRC; the kit's extra rules in a run of each grade
   * - A3
     - The current-density, gating-slack, phase-window and fill-timing checks read a finished
       sign-off run's folder, so a planted fault in the sign-off command's copy of the build cannot
       reach them, and a weakening of any of them would go unseen.
     - major
     - ``make own-check-faults`` damages a scratch copy of what each reads after both grades' runs
       have ended (a crowded rail, the gates' enable checks removed, a detour on ``clk_cfg``'s
       chain, fill at the least space around a critical net) and fails unless each check fails with
       its own message. ``make signoff`` runs it and its console shows the four catches.
     - ``make own-check-faults`` in the release run; seen to fail with one fault made harmless
   * - A4
     - One layout serves both grades, and the 125 MHz grade had 0.058 ns of setup at release 1.7;
       denser rows and a different placement can take that margin, and the die may not grow back.
     - major
     - Every attempt keeps the die at 2,746,321 um2. Each is read at its worst paths and fixed at
       the cause (the reset tree's removal padding by delay cells, the inverters in the reset tree),
       and the 125 MHz grade goes into ``signoff/pending`` with its figures, the 115 MHz grade being
       released alone, if it does not close after three well-founded attempts.
     - the sign-off of both grades in the release run; ``runs/area_recovery.rst``, Attempts
   * - A5
     - The IR analysis's supply sources were written by hand from the taps of release 1.5's outline.
       In the smaller die the VDD_PD and northern VSS points lie above the die, and the drop
       analysis would stop, or read the drop from points that no tap feeds.
     - major
     - The project's configuration takes the sources from the power grid stage's
       ``reports/supply_sources.toml``, and ``make supply-sources`` fails ``make signoff`` where the
       two differ.
     - ``make supply-sources`` in the release run; seen to fail on release 1.7's taps (16
       differences)

Findings on release 1.8's datapath
----------------------------------

The intake, the count store and the resets were worked through again with
input that the interface manual allows. Each fault was shown on release
1.8's RTL by the case named in the last column, which fails there at 64 and
at 32 lanes and passes on the mended RTL (at 32 lanes in a run of the case
alone). The three cases follow existing runs after both resets, since
sign-off takes at most 12 runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Held-symbol numbers were 8 bits, so the intake's check and the pass's
       start check compared them modulo 256 while ``OWED`` lets the decoder
       lag by up to 65,535 symbols. With ``D`` = 8 and every posterior held
       back until slot 0 of held symbol 259, the posteriors of held symbols
       0 to 3 met entries holding 256 to 259. None was counted in
       ``DROPS.OVERRUN`` (0 read, 4 expected), and their passes completed
       batches on the counts of h + 256 (``WEIGHT`` read 1 where the model
       gives 32).
     - critical
     - The numbers are 16 bits, as wide as ``OWED``. The count store keeps
       the number of its latest slot 0 write in place of 64 tags, and entry
       h mod 64 holds h while latest - h is below 64 (specification, Held
       symbols and the count store).
     - ``+test=overrun +then=wraparound``
   * - D2
     - A posterior was taken from its symbol's slot 0 on. With the binner
       paused after slot 2 of held symbol 65 (entry 1, over held symbol 1)
       and its posterior offered in the pause, ``post_ready`` was high, the
       posterior was taken, and its pass read entry 1 before slots 3 to 15
       were written. The LLRs from the next symbol on matched no weight set
       of the model.
     - critical
     - ``post_ready`` also waits until the newest owed symbol has all 16
       count beats in, so a posterior is taken at the earliest at the second
       edge after its symbol's slot 15; a flush or a datapath reset clears
       the wait (specification, Posterior intake; interface manual,
       Posterior ingress).
     - ``+test=stop +then=partial``
   * - D3
     - The root clock gate's enable register was cleared by the
       ``clk_core`` reset, two edges before the datapath reset acts. The
       datapath clock stopped while ``llr_valid`` and its data stayed up,
       so the LLR beat taken at the third edge after ``rst_core_n`` fell
       was taken again at the fourth.
     - critical
     - The register has no reset and follows ``POWER.PD_REQ``, which
       ``rst_cfg_n`` resets. The clamps go on with ``rst_cfg_n``,
       ``POWER.PD_RESET`` can be set only with the clamps on and
       ``PD_REQ`` can fall only after it, so no other reset path closes the
       gate ahead of its reset on open outputs (specification, Clocks and
       resets).
     - ``+test=resets +then=reset_window``

Findings on the domain borders
------------------------------

The filled layout of release 1.10 was cut into windows along the borders
between the switched and the always-on fences, and the kit's main and extra
DRC decks were run on each window.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Rows were split 1.92 um wide at PD's west and east borders, and the
       cells' NWell reaches 0.24 to 0.30 um past their edges, so 1.44 um of
       PWell stood between the wells of VDD_AO and VDD_PD all along both
       borders, under the 1.8 um of rule NW.b1 for wells of different
       nets. The sign-off run's deck on the whole layout showed no marker,
       since its connectivity takes a transistor's Activ as conducting and
       so joins both supplies to VSS.
     - serious
     - The split is 2.88 um, taken from the always-on columns, so at least
       2.28 um of PWell remains; PD, the SRAMs and the pins keep their
       places (floorplan manual, Domains).
     - ``make border-drc`` in ``make signoff``, whose well rules also run
       with Activ cut away under GatPoly: 0 markers inside the windows of
       releases 1.11 and 1.12, NW.b1 in every window along the west and east borders
       on release 1.10's layout
