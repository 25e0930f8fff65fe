Spares, revision cells and decoupling cells
===========================================

Release 1.5 adds spare clusters, metal-configurable revision cells and decoupling cells to the
layout of release 1.4, in its outline and pins. This record gives the runs that shaped the flow on
the way to the release layout, all at 8 threads from the same RTL (revision byte 0x13), with the
flow's own logs and two full sign-off runs of each grade that failed.

First flow runs
---------------

The spare clusters were first placed right after global placement. A flip-flop at 750, 108.7 um then
still overlapped the halo of the south SRAM row, whose free rows lie 200 um away, and the flow
stopped (``FLW-0071``). Clusters are now placed after the first legalization, by the legal places of
the flip-flops. Two more stops followed: the supply connection of held cells (``ODB-0369``), so held
cells are freed while their supplies are joined, and clusters that crossed the rows cut short by
the SRAMs (``DPL-0004``), so a cluster must lie on rows that cover it whole and may take a single
row between two SRAMs.

The spare flip-flops stand in the clock trees while they are built. The first complete layout
failed the spare check on 10 flip-flops: the tree builder had put distant spare flip-flops on one
leaf and its buffer between them, up to 273 um from one of them. Leaves now span at most 100 um,
and the check passes (353 ungated leaves, worst flip-flop to cluster 135.6 um in VDD_PD and
133.4 um in the strip). The datapath tree's mean insertion delay rose from 2.32 to 2.55 ns at slow
on the placement's estimates, with 16 levels in place of 14.

Sign-off of the first layouts
-----------------------------

The first sign-off runs of both grades (``t1``) failed on four things::

    ERROR: Cannot add cell `\spare_ao_0_tie_0' because a signal with the same name was already created
    fail legal: check_placement: blocked layers (24): u_regs.g_revision[0].u_cell.u_buffer, ...
    fail slow_1p08V_125C: 315 of 37268 loaded nets have no or partial parasitics (unrouted or open?): _0319_, ...
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst load_slew48201/X 63 (at most 8)

- Each spare tie drove a net of its own name, which a Verilog reader refuses. The nets are now
  ``spare_*_tied_*``.
- The revision cells' wiring was special wiring, and the placement check reads special wiring over a
  cell as a blocked layer. The nets are now held special only while the routers run, and the wiring
  goes in as ordinary wiring after the last legality check of each routing stage.
- The spare ties' nets were typed as tie-offs, which extraction passes over. They are signal nets
  now. The revision nets had no ordinary wiring, as above.
- A repair buffer on the datapath reset kept 63 loads. When the reset's tree was built anew, a load
  held at the domain border (a netlist inverter) kept the buffer from being removed. Held loads are
  now freed before the old buffers go, not only while the tree is built.

The second runs (``t2``) passed every check up to routing, which found 40 Metal2 shapes of the
revision wiring off the 5 nm grid, at pin centres taken as averages::

    fail rules/Off_Grid/Metal2: 40 in .../routing/violations.txt: _0319_ at 740.642 55.457 um, ...

The vias and pads now stand on the manufacturing grid. LVS, DRC-free structure, equivalence,
electrical, slack, power and the frozen check had passed in ``t2``.

Own checks
----------

Two own checks counted the spare flip-flops as design registers: the floorplan check (6,356 of 6,479
scan flip-flops on a chain) and the clock check (123 registers reached by no tree). Both now leave
the spares out of those counts and fail if a spare flip-flop is on a chain or on a tree. The
floorplan check's new branch was seen to fail with every flip-flop taken for a spare (6,356 spare
flip-flops on a chain). The clock check's new branch could not fail at first: it added its failure
before the script cleared the list of failures, so release 1.5's run of it proved nothing, and the
spare check's own rule that no spare flip-flop is a clock sink stood alone there. After the release
the failure is kept to the end; on a copy of the final database with ``spare_pd_0_5``'s clock pin
joined to its free leaf the check failed::

    spare flip-flops on a tree: spare_pd_0_5 (datapath)
    clocks: 1 spare flip-flops on a tree

and on the release layout it passes as before.

Phase window
------------

The repairs behind the tree give the paths between the two clocks 0.15 ns more hold uncertainty
from ``clk_cfg`` to ``clk_core`` and 0.40 ns more from ``clk_core`` to ``clk_cfg``, and as much setup
uncertainty the other way. On the ``t2`` layout with the sign-off run's parasitics, in the flow's
timer (``scripts/clock_phase.tcl``):

.. list-table::
   :header-rows: 1

   * - Grade and corner
     - Release 1.4: lead, lag (ns)
     - ``t2``: lead, lag (ns)
   * - 115 MHz slow
     - 0.402, 0.993
     - 0.802, 1.315
   * - 115 MHz fast
     - 0.077, 0.320
     - 0.306, 0.507
   * - 125 MHz slow
     - 0.402, 0.915
     - 0.802, 0.720
   * - 125 MHz fast
     - 0.077, 0.320
     - 0.306, 0.507

The setup of ``clk_core`` to ``clk_cfg`` at 125 MHz slow rose from 0.461 to 1.237 ns, since the hold
delay went on short branches and the trees moved.

Antenna diodes
--------------

A diode's well is on its rail's supply. Twice in release 1.4's trials detailed routing stopped on an
antenna diode outside its domain after the fill; which diode it was was not recorded. The flow had
moved every diode of a switched net into VDD_PD, away from the pin that it guarded when that pin was a
clamp's input in the always-on fences, and a moved diode needs its net routed again. A diode on a
switched net now stays where the router puts it, in either domain, since no rail is ever below a
switched net. The isolation check no longer counts such a diode on the always-on rail as a load
without a clamp, since a diode has no gate. A diode of an always-on net in VDD_PD is still moved into
the strip, so that way to the stop remains; the port buffers of VDD_PD already stand at its edge for
that reason. Each layout of this record needed one diode, and none stood outside its domain; no
layout was made to reproduce the stop.
