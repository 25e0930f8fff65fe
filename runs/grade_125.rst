The 125 MHz grade
=================

The 125 MHz grade runs ``clk_core`` at 8.0 ns and ``clk_cfg`` at 16.0 ns in ``func`` and ``pdoff``,
with every port budget in ns as at 115 MHz. It is a new layout of revision 1.2 in release 1.2's
outline and pins, built at 8.0 ns and signed off at both grades. Each attempt below is counted by
``signoff run signoff/ppmd_125.toml --only timing`` with an ``--out`` of its own, on its routed
layout. Slacks are at the slow corner (setup) and the fast corner (hold) with OCV and uncertainty.

The flow's timer first
----------------------

On release 1.1's layout at 115 MHz the flow read +0.585 ns of setup and sign-off +0.296 ns. Two
causes were found by comparing the flow's SPEF with sign-off's on release 1.2's layout:

- Sign-off scales the extracted capacitance by 1.12 at slow and 0.88 at fast. The flow read one SPEF
  at both corners.
- The platform's RC script writes its via resistances into the database, a tenth of the technology
  LEF's (2 ohm a via for 20), and the flow's extraction then used them. The median net resistance of
  the flow's SPEF was 0.27 of sign-off's; the capacitance matched within 3%.

The flow now sets the LEF's cut resistances back before it extracts, reads a copy of the SPEF for
each corner with the corner's factor, and gives its estimates before routing the same factors and
cut resistances. On the same layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Check
     - Flow
     - Sign-off
     - Apart
   * - release 1.1, 115 MHz
     - worst setup, slow
     - +0.273 ns (was +0.585)
     - +0.296 ns
     - 23 ps
   * - release 1.2, 8.0 ns
     - worst setup, slow
     - -0.423 ns
     - -0.400 ns
     - 23 ps
   * - release 1.2, 8.0 ns
     - worst hold, fast
     - +0.035 ns
     - +0.029 ns
     - 5.5 ps

``make timer-agreement`` repeats this comparison on every release run, for each grade, on the run's
worst paths between registers and memories. Paths to and from ports are left out: the flow counts
their budgets from the mean clock arrival and sign-off from a reference register, about 0.1 ns
apart at slow. Some other paths differ by more than the worst ones do. On release 1.2's layout the
always-on reset's recovery paths, through a chain of 25 buffers, read 72 ps apart, and one path
through the datapath reset's clear arcs 90 ps.

Attempt 0: release 1.2's layout at 8.0 ns
-----------------------------------------

Run ``build/signoff/base125`` on release 1.2's final layout. Setup -0.400 ns (8 of 13,650 endpoints
miss, by 0.91 ns in all), output setup -0.125 ns (7 endpoints), hold +0.029 ns. The five worst paths
all start at the datapath reset synchronizer ``u_power.u_datapath_rst.stage2``::

    u_power.u_datapath_rst.stage2$_DFF_P_/CLK    2.1352   (end of the always-on tree)
    _1487_/X (sg13g2_mux2_2)                       2.8524
    clkbuf_leaf_519__0839_/X                       4.3542   (datapath reset tree, 1.50 ns)
    u_estimator.s1_slot[0]$_DFF_PN0_/Q             5.0982   (clear to Q, 0.74 ns)
    u_estimator.s2_posterior[4]$_DFF_PN0_/D        9.5754   slack -0.4002

With those paths set aside, the flow's timer on the same layout sorts the rest into classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path at 8.0 ns
     - Slack
   * - Reset assertion through clear arcs
     - ``u_power.u_datapath_rst.stage2`` to ``s2_posterior[4]``; to ``llr_data[48]``
     - -0.400, -0.125 ns (sign-off)
   * - Port paths
     - ``u_core_rst.stage2`` through the always-on reset's chain of 25 repair buffers (2.2 ns) and
       the feed-through's clear arcs to ``tag_out_data[2]``; ``post_valid`` to ``post_ready``
     - -0.01 ns; +0.01 ns
   * - SRAM access
     - ``LLR0`` read (A_CLK to A_DOUT 6.82 ns) to ``read_data[13]``
     - -0.02 ns
   * - Datapath logic
     - none worse than the SRAM reads
     -
   * - Clock trees
     - skew 0.15 ns, insertion 2.01 ns; no path fails by the trees
     -
   * - ``clk_cfg`` crossing
     - ``cfg_irq_clear[2]``
     - +2.61 ns

Each class was taken at its cause. The datapath reset's launch and the always-on reset's chain
decided the layout; the SRAM reads and the port paths needed only what the flow gives a path that it
times correctly.

Attempt 1: the first layout at 8.0 ns
-------------------------------------

Changes: revision 1.2 folded into the source; the flow constraints at 8.0 ns; the flow's timer as
above; the datapath reset's last stage clocked from the root net ahead of the always-on balance
chain, which moves the launch of every reset-assertion path about 1.8 ns earlier; antenna diodes that
the router put outside their net's domain moved into it and routed again.

Global route +0.210 ns with no overflow; routed +0.243 ns setup and +0.068 ns hold in the flow.
Sign-off timing (``build/signoff/a1_125``): **setup +0.253 ns, hold +0.066 ns**, all 60 slack items,
clocks, sdc and constrained passing. The worst path was a count-store read (``CS1``). Clock skew
reads 1.73 ns, since the early reset register is one of the sinks that the figure takes. The pins
had moved with the new netlist, which the ``frozen`` check of attempt 2 showed.

Attempt 2: causes seen on attempt 1's successors
------------------------------------------------

Three more causes showed in flow runs between the attempts:

- The always-on clk_core reset (261 loads) was a chain of 25 repair buffers, 2.2 ns long. After an
  ECO round padded hold, its assertion reached ``tag_out_valid`` with 0.08 ns to spare. Nets from 200
  loads, not 500, now get trees.
- The router's antenna loop did not end: ``scan_in[9]``'s port buffer stood 319 um inside the
  switched domain, and the diode that its pin wire needed may not stand there on an always-on net.
  Every port buffer of the switched domain now stands at that domain's edge by its port.
- The routed layout had 0.011 ns of hold into a count-store SRAM, so the ECO round pads hold to its
  0.02 ns margin.

The flow gave +0.207 ns (a port path) and +0.038 ns. Sign-off timing (``build/signoff/attempt2``,
rebuilt from commit d4d1e6b): **setup +0.303 ns, hold +0.047 ns**, worst path a count-store read
(``CS3``). The full sign-off run of this layout failed ``frozen``: 428 pins and 393 places in the
pin order differed from release 1.2, because the floorplan placed pins by wire length.

Attempt 3: release 1.2's pins
-----------------------------

Changes: the pins stand where release 1.2 has them, from a list written from that release's
rebuilt final DEF (``flow/pins_release_1.2.txt``). With them, global routing overflowed on five
gcell edges by one track each, at the pin-side corners of ``MEAN0`` and of both posterior memories
and where the register block's wires leave the always-on strip under the AXI pins. Metal2, at 24%
of its capacity overall, now holds back 0.4 and Metal3 0.35.

Global route -0.123 ns with no overflow; routed -0.010 ns, and +0.046 ns setup and +0.024 ns hold
after the ECO round (5 cells, 10 nets), with ``cnt_valid`` to ``u_ingress.full_event`` (3.4 ns of
logic behind its 3.5 ns input budget) the flow's worst. Sign-off timing (``build/signoff/attempt3``):
**setup +0.111 ns, hold +0.026 ns**. The worst setup path is the ``LLR0`` read to ``read_data[5]``,
then ``cnt_valid`` to ``full_event`` at +0.135 ns; the worst hold path is
``u_ingress.beat_counts[29]`` into ``CS2``. Both grades' full sign-off runs of this layout gave
SIGNOFF PASS (``frozen`` passing), and the release run repeats them.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Global route (flow)
     - Routed (flow)
     - Sign-off setup
     - Sign-off hold
     - Frozen
   * - 0
     - release 1.2
     -
     -
     - -0.400 ns
     - +0.029 ns
     - (the start)
   * - 1
     - working tree before 9094179
     - +0.210 ns
     - +0.243 ns
     - +0.253 ns
     - +0.066 ns
     - not run
   * - 2
     - d4d1e6b
     - +0.060 ns
     - +0.207 ns
     - +0.303 ns
     - +0.047 ns
     - fails (pins)
   * - 3
     - 5a5effc
     - -0.123 ns
     - +0.046 ns
     - +0.111 ns
     - +0.026 ns
     - passes

Not done: no RTL change was needed, so none was made. No multicycle or false path was added, and no
constraint is looser than at 115 MHz.
