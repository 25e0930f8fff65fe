Placed timing at the slow corner
================================

The placed design (``make place``, flow at b129881, LANES = 64) is timed at the slow corner
(slow_1p08V_125C) with the scan flip-flops, the root clock gate, 5% derates early and late, 250 ps of
setup and 50 ps of hold uncertainty, ideal clocks and wires estimated from the placement. It is timed
once with the flow's constraints and once with each sign-off mode's.

.. list-table::
   :header-rows: 1

   * - Constraints
     - Worst setup slack (ns)
     - Total negative slack (ns)
   * - flow
     - +0.070
     - 0
   * - func
     - +0.070
     - 0
   * - pdoff
     - +0.070
     - 0
   * - shift (40 ns)
     - +14.756
     - 0

The worst path runs from the port ``post_valid`` (3.9 ns input delay) through 16 gates and one
port buffer to ``u_datapath.u_posterior_buffer.post_ready``. It is the only path with under 0.4 ns
of slack. Its logic, mostly a chain of alternating NAND and NOR gates, takes 4.12 ns from the pin to
the register, of the 4.8 ns that the port's input delay leaves. The next paths start at the datapath reset synchronizer
(``u_power.u_datapath_rst.stage2``) and pass a clear arc, as the constraints ask.

Worst hold slack is -0.568 ns under ideal clocks, at the data inputs of the SRAMs. Hold is left to
repair after the clock tree.

How the figure was reached
--------------------------

The runs below differ in the detailed placement stage only, apart from the change of constraints
that the flow took in between.

.. list-table::
   :header-rows: 1

   * - Detailed placement
     - Worst setup slack (ns)
     - Total negative slack (ns)
   * - legalization after design repair only
     - -2.754
     - -130.9
   * - with setup repair before and after legalization
     - -2.014
     - -141.4
   * - with nets split at the border of PD
     - -1.855
     - -5.5
   * - the same, flow constraints holding test_mode low
     - -0.071
     - -0.071
   * - with port buffers alone
     - -2.127
     - -147.1
   * - with port buffers and trees by location for nets of over 500 loads
     - +0.070
     - 0

The first runs failed on the datapath reset and on ``scan_out``. Design repair had built the reset of
5,821 datapath flip-flops as a chain of up to 20 buffers across the die, and legalization moved some
repair buffers over 1,000 um into their domain's fence. Splitting every always-on net at the border
of PD, so that each domain gets its own tree, and a two-level tree by location for the datapath reset
and the datapath's scan enable (133 and 134 buffers) brought the longest legalization move to 381 um
and the reset path under the clock. The paths that remained after the split started at ``test_mode``
and ``rst_cfg_n`` and ran through the test-mode reset bypass into ``scan_out``, where a reset bound
of 8.695 ns met an output delay of 8.695 ns on ``scan_out[14]`` and ``scan_out[15]``. The flow
constraints now hold ``test_mode`` low, which removes them.

Lines from the reports::

    worst slack 0.070 ns in flow at the slow corner, 0.8% of the 8.695 ns period, total negative slack 0.000 ns
    trees: _0830_ with 5821 loads gets 133 buffers
    trees: scan_en_pd with 5822 loads gets 134 buffers
    power domains: 84 nets split at the border of the switched domain
    power domains: 31103 cells in PD, 1447 in the AO strip, 1 in the AO west column, 68 in the AO east column, 0 newly assigned

Not checked here: hold after the clock tree, the fast corner, routing and extracted parasitics. The
results vary between runs of the repair by a few tenths of a nanosecond, and the run with port
buffers alone shows that a single change can cost 2 ns, so the figure is from one run only.
