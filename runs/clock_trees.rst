Clock trees by domain, balanced to the datapath tree
=====================================================

The clock tree stage builds four trees in one call of the tree builder: the ``clk_core`` port net
to the root gate and to the always-on root buffer, the datapath tree behind
``u_datapath.u_clock_gate``, the always-on ``clk_core`` tree and the ``clk_cfg`` tree. A chain of
sg13g2_buf_2 at the root of each always-on tree then brings its mean insertion delay to that of the
datapath tree, one buffer at a time while the worse of the two corners' mismatches shrinks. The
figures below are those of the final layout of ``make signoff`` at 00f07dd, measured by
``make clocks`` (``scripts/clock_report.tcl``) in one session a corner on the extracted
parasitics, each arrival midway between early and late.

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers
     - Mean, slow (ns)
     - Skew, slow (ns)
     - Mean, fast (ns)
     - Skew, fast (ns)
   * - datapath, behind the root gate
     - 5,921
     - 1.873
     - 0.148
     - 0.806
     - 0.071
   * - ``clk_core``, always-on, 9 buffers of balance
     - 263
     - 1.959
     - 0.042
     - 0.847
     - 0.016
   * - ``clk_cfg``, 14 buffers of balance
     - 155
     - 1.980
     - 0.014
     - 0.845
     - 0.009

The always-on trees lie 86 and 107 ps after the datapath tree at the slow corner and 41 and 39 ps
after it at the fast one. The chains were sized on the placement's estimates, by which the three
trees met within 20 ps at slow. Extracted, the datapath tree came out 91 ps earlier than estimated,
and the always-on trees moved by 25 ps and less.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers on port paths
     - Worst from the clock's mean, slow (ns)
     - Worst from the clock's mean, fast (ns)
   * - ``clk_core``
     - 771
     - 0.095 (``u_feedthrough.stage2_data[86]``)
     - 0.045
   * - ``clk_cfg``
     - 153
     - 0.008
     - 0.005

Sign-off allows 300 ps, or 500 ps with macros, so the feed-through registers, which the design review
(R12) put 0.35 to 0.55 ns from the mean, now lie within 0.1 ns of it. The script counts a
register as a port register where a port reaches its data input, or its output reaches a port,
through combinational cells. That item has since been dropped from the script, since the sign-off
command's ``clocks`` check judges the same spread; the figures above are from the run of this record.

How the trees were reached
--------------------------

The first tree, built without a bound on skew, spent skew on timing: the datapath's latencies ran
from 0.76 to 2.03 ns. With ``-max_skew`` of 0.1 ns the builder kept them within 76 ps. A root gate
placed amid its sinks needed a feed of 0.7 mm from the port and made the datapath tree about
0.5 ns later (2.52 ns against about 2.0 ns), so the gate stands just inside PD above the port, and
the clock and reset ports stand within 100 um of the middle of the south edge. The fanout of every
clock net is at most 8.

The check fails on a bad input: with the always-on ``clk_core`` chain bypassed in a scratch copy of
the final database (its 9 buffers taken out of the path), the script exits 1::

    clk_core_ao        263     1.110     1.102     1.115     0.013    -0.861
    clk_core           771     1.935     1.684     0.581     0.832 u_core_rst.stage1$_DFF_P_
    clocks: 2 trees off the datapath tree by over 0.15 ns, or clocks with port registers over 0.5 ns from their mean, at slow

Not measured here: clock slew at the pins of the tree, since the constraints set no limit on clock
paths (no ``set_max_transition -clock_path``). Sign-off's own clocks check holds the slew at the
typical corner to 150 ps.

Clock gates in the trees
------------------------

Release 1.4 puts clock gates (sg13g2_slgcp_1) below the root gate in the datapath and on ``clk_cfg``
in the register block, each with a small tree of its own. ``make clocks`` therefore follows every
tree through buffers, inverters and clock gates (CLK to GCLK), and counts the flip-flops behind a
gate in its tree. A clock gate is never counted as a register, so the datapath tree now holds every
register behind the root gate. Each clock gate that the trace passes is a gated branch, and its
registers are all those behind it, nested gates included. The check runs in one session with both
corners and writes ``clocks.txt`` to the reports folder: the trees at slow and at fast, then one row
for each gated branch with its tree, its registers and its mean insertion delay and offset at both
corners.

The check fails when any of the following holds at either corner:

- a tree's mean or a gated branch's mean lies more than 0.15 ns from the datapath tree's mean,
- a clock gate has fewer than 8 registers behind it,
- a register is reached by no tree.

The registers named in the clock tree settings as early clock registers (the datapath reset's
launch, ``u_power.u_datapath_rst.stage2``) are clocked from the ``clk_core`` port net ahead of the
always-on delay chain. They are listed apart, count as reached, and are not balanced.

On the final layout of release 1.3 only the root gate exists. There the check passes with the
gated branches given as none, and its tree figures are those of the earlier check, which ran one
session a corner, with no difference at 1 fs. The gated case was tried on a scratch copy of the
same database, with one sg13g2_slgcp_1 (GATE tied high, SCE tied low) put into the datapath leaf
net whose registers come earliest (``clknet_leaf_144_u_datapath__00802_``, 8 registers). The
parasitics were not extracted again, so the new nets are timed without wires.

.. list-table::
   :header-rows: 1

   * - Layout
     - Check before the change
     - Check after the change
   * - Release 1.3 final layout
     - passes, datapath 5,923 registers, 2.077 ns at slow
     - passes, same figures, gated branches none
   * - Trial gate
     - passes
     - passes, branch 8 registers, 0.136 ns off at slow and 0.084 ns at fast
   * - Trial gate with the planted fault ``clock_gate_late``
     - passes, datapath 5,916 registers (the gate's pin counted, its 8 registers left out)
     - exit 1, branch 0.653 ns off at slow and 0.304 ns at fast
   * - Trial gate with 2 of its registers moved back to the leaf net
     - not judged
     - exit 1, 6 registers behind the gate
   * - Trial gate with one of its registers on an undriven net
     - not judged
     - exit 1, that register on no tree, 7 registers behind the gate
   * - Release 1.3 with the planted fault ``clock_extra_buffer``
     - exit 1
     - exit 1, ``clk_cfg`` 0.179 ns off at slow

The planted fault puts six sg13g2_buf_2 between the GCLK pin of the first clock gate whose name
matches ``CLOCK_FAULT_GATE`` (``*.u_gate*.u_cell`` unless given) and its branch net, which makes
that branch 0.518 ns later at slow. Lines from the faulty trial copy::

    gate                           tree         registers   slow_ns    off_ns   fast_ns    off_ns
    u_datapath.u_gate_trial.u_cell datapath             8     2.731     0.653     1.167     0.304  off at slow, off at fast
    clocks: 1 gated branches off the datapath tree by over 0.15 ns at slow
    clocks: 1 gated branches off the datapath tree by over 0.15 ns at fast

On the layout of release 1.3 no gate matches that pattern, and the fault's build stops with
FLW-0091. Its ``[[fault]]`` entry can only be caught once the gated layout is built. The gated
layout of release 1.4 has not been measured yet, and the fault was run outside the sign-off run,
in a scratch copy of the build.
