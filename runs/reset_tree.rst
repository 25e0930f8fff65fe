Datapath reset tree and the paths through the clears
====================================================

The constraints time the clear-to-output arcs of the registers (constraints reference, Clocks), so
the datapath reset's assertion is a path of one cycle: from ``u_power.u_datapath_rst.stage2``
through the test-mode reset mux to the ``RESET_B`` pins of the 5,921 datapath registers, through
their clears to ``Q``, and on to the next register or to a port. On the first routed layouts these
paths were the worst ones.

At global route of ``route_base`` the worst path ran to
``u_datapath.u_estimator.s2_posterior[2]``, at -1.79 ns::

    0.229    1.026    3.660 v _1492_/X (sg13g2_mux2_1)
    0.031    0.573    4.233 v load_slew52274/X (sg13g2_buf_4)
     ... 28 buffers of fanout 1 to 3 ...
    0.019    0.164    6.304 v tree_4__0837_/X (sg13g2_buf_2)
    0.011    0.238    6.541 v u_datapath.u_estimator.s1_slot[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)

The reset reached the registers 2.6 ns after the mux, against 1.35 ns on the placement's estimates
of the same tree. The tree by location from the placement stage (12 row buffers, 144 tile buffers
with about 40 loads each) had been made legal by design repair, which cut it into chains of buffers
for the kit's fanout limit of 8 and then lengthened the chains wherever the global routes detoured.
In ``route_north_channel110`` the reset net had 1,374 buffers, and the worst path, to
``scan_out[11]`` through the chain end ``u_datapath.u_llr_buffer.LLR1.read_data[54]``, failed by
1.61 ns, with 3.2 ns between the mux and the clears.

Fix
---

The clock tree stage takes the tree apart (its buffers are removed) and builds it anew with the tree
builder, balanced and with at most 8 loads a buffer. The nets of the new tree are held, because
repair went on to put its own buffers into it (five on the worst path of ``route_full_reroute``).
The datapath's scan enable keeps its tree, since its net starts at a buffer that splits it from the
always-on side, and its paths have a full cycle of ``clk_cfg``.

.. list-table::
   :header-rows: 1

   * - Run
     - Reset tree
     - Mux to the last clear, slow (ns)
     - Worst setup slack at global route (ns)
   * - ``route_base``
     - by location, with repair's chains
     - 2.6
     - -3.057
   * - ``route_north_channel110``
     - by location, 1,374 buffers
     - 3.2
     - -1.609
   * - ``route_reset_tree``
     - tree builder
     - not measured
     - +0.111
   * - ``route_full_reroute``
     - tree builder, with five repair buffers on the worst path
     - 2.4
     - -0.575
   * - ``route_diode_domains``
     - tree builder, nets held
     - 2.3
     - +0.682

On the final layout of ``make signoff`` the reset reaches its last clear 2.3 ns after the mux on the
flow's own extraction at the slow corner, and the recovery checks keep 4.7 ns. The reset's paths
through the clears are still the worst ones at sign-off, with margin::

    setup/func/slow_1p08V_125C: 0.2961 ns, u_power.u_datapath_rst.stage2$_DFF_P_/Q to u_datapath.u_estimator.s2_posterior[4]$_DFF_PN0_/D
    output_setup/func/slow_1p08V_125C: 0.57091 ns, u_power.u_datapath_rst.stage2$_DFF_P_/Q to llr_data[48]

The flow's own worst setup slack on the same layout was +0.585 ns. Sign-off takes the extraction's
capacitance 12% higher at the slow corner, which the flow's extraction does not.

The feed-through's reset paths failed the same way in ``route_strip_cap30_metal5`` (-1.79 ns to
``tag_out_data[86]`` after the clock tree), because the capped strip had spread stage 2 over x 80 to
1,129 um, so that a register 1 mm from its port drove 0.37 pF. The stages now stand at their ends of
the strip during placement.

Not changed: the constraints, which time the clears to ``scan_out[0]`` to ``scan_out[12]`` against
half a period in operation, where the scan ports carry nothing.
