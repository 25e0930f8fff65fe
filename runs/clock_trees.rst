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
