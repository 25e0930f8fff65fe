PPMD constraints and power intent
=================================

``ppmd`` is timed in three modes: ``func`` (normal operation), ``pdoff``
(VDD_PD off, always-on logic only) and ``shift`` (scan shift at 25 MHz).
Each mode has its own SDC in ``constraints/``, built from shared parts, and
the layout flow reads a fourth file that leaves ``scan_en`` free. ``func``
and ``pdoff`` have one file for each speed grade, which sets the period and
reads the mode's shared file (``ppmd_func_mode.sdc``,
``ppmd_pdoff_mode.sdc``). ``shift`` is the same at both grades. The power
intent is ``power/ppmd.upf``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - ``clk_core``
     - ``clk_cfg``
     - Held by case analysis
   * - ``func``
     - ``ppmd_func.sdc``
     - 8.695 ns
     - 17.39 ns (divide by 2)
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``pdoff``
     - ``ppmd_pdoff.sdc``
     - 8.695 ns
     - 17.39 ns (divide by 2)
     - ``test_mode`` 0, ``scan_en`` 0, every clamp enabled
   * - ``func``, 125 MHz grade
     - ``ppmd_func_125.sdc``
     - 8.0 ns
     - 16.0 ns (divide by 2)
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``pdoff``, 125 MHz grade
     - ``ppmd_pdoff_125.sdc``
     - 8.0 ns
     - 16.0 ns (divide by 2)
     - ``test_mode`` 0, ``scan_en`` 0, every clamp enabled
   * - ``shift``
     - ``ppmd_shift.sdc``
     - 40 ns
     - 40 ns (divide by 1)
     - ``test_mode`` 1, ``scan_en`` 1
   * - (layout flow)
     - ``ppmd_flow.sdc``
     - 8.0 ns
     - 16.0 ns (divide by 2)
     - ``test_mode`` 0

The shared parts are ``ppmd_clocks.sdc`` (clocks, uncertainty, derates),
``ppmd_board.sdc`` (drive, load, asynchronous inputs and the scan ports'
clocks) and ``ppmd_ports.sdc`` (the operating budgets of every interface).
Each mode file sets ``core_period``, ``cfg_divisor`` and ``async_bound``
before it reads them.

In ``func`` the clamp enable is left free, so its changes are timed through
the clamps to the ports and to the always-on registers. ``pdoff`` holds the
enable pin of each clamp at its clamping value (0 on the AND clamps, 1 on the
OR clamp of ``busy``), which holds every datapath output at its clamp.

Clocks
------

``clk_core`` is defined on its port. ``clk_cfg`` is a clock generated on its
own port from ``clk_core``, because the top divides it from ``clk_core`` and
delivers it in phase. The two clocks are therefore timed against each other
as one synchronous family, and sign-off counts no crossing between them. In
test mode the top bypasses its divider, so ``shift`` divides by 1.

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on both clocks in
every mode. Cell and net delays carry a derate of 0.95 early and 1.05 late.

Both resets are registered on their own clock before they reach any
register (specification, Clocks and resets). The reset network is timed as
ordinary paths, and the clear-to-output arcs of the registers are timed too,
because ``clk_cfg`` logic reads registers that the ``clk_core`` reset
clears. Apart from the reset ports themselves (below), the reset network
carries no exception.

Port budgets
------------

Every port is driven by an sg13g2_buf_2 and loaded with 20 fF, clocks
included. Delays count from the mean clock arrival at the registers, which
the sign-off helper ``at_mean_arrival`` supplies once the clock tree is
built. Every minimum delay is 0. The last column gives what is left inside
the block in ``func``, that is the period less the budget and 0.25 ns of
setup uncertainty, for delays that still carry the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget (ns)
     - Inside (ns)
   * - Count ingress
     - ``cnt_valid``, ``cnt_last``, ``cnt_data`` in
     - ``clk_core``
     - 3.5
     - 4.9
   * -
     - ``cnt_ready`` out
     - ``clk_core``
     - 3.9
     - 4.5
   * - Feed-through
     - ``tag_in_*`` in
     - ``clk_core``
     - 4.7
     - 3.7
   * -
     - ``tag_out_*`` out
     - ``clk_core``
     - 4.3
     - 4.1
   * - LLR egress
     - ``llr_*``, both ways
     - ``clk_core``
     - 3.9
     - 4.5
   * - Posterior ingress
     - ``post_*``, both ways
     - ``clk_core``
     - 3.9
     - 4.5
   * - Register interface
     - ``axi_*``, both ways
     - ``clk_cfg``
     - 7.0
     - 10.1
   * - Interrupt, power request
     - ``irq``, ``pwr_pd_req`` out
     - ``clk_cfg``
     - 7.0
     - 10.1
   * - Scan, chains 0 to 13
     - ``scan_in``, ``scan_out`` bits 0 to 13
     - ``clk_core``
     - 4.35
     - 4.1
   * - Scan, chains 14 and 15
     - ``scan_in``, ``scan_out`` bits 14 and 15
     - ``clk_cfg``
     - 8.695
     - 8.4

The specification gives no budget for ``cnt_ready``, ``irq`` and
``pwr_pd_req``. ``cnt_ready`` leaves from a register behind one clamp, as
``llr_valid`` and ``post_ready`` do, so it takes their 3.9 ns. ``irq`` and
``pwr_pd_req`` leave from ``clk_cfg`` registers beside the register
interface on the south edge and take its 7.0 ns. The scan ports carry
nothing in operation and get half a period of their chain's clock each way,
so that no endpoint is left unconstrained. The table gives their budgets at
115 MHz; at 125 MHz they are 4.0 and 8.0 ns.

``pdoff`` keeps the operating budgets. In ``shift`` every port gets 20 ns
each way, half the shift period, on the clock of its interface.

Asynchronous inputs
-------------------

``rst_core_n``, ``rst_cfg_n`` and ``pwr_pd_good`` change at any time. Each
gets a zero input delay on the clock of its synchronizer, which only places
it on that clock, a ``set_max_delay -ignore_clock_latency`` bound and no hold
check.

.. list-table::
   :header-rows: 1

   * - Port
     - Synchronizer
     - Clock
     - Bound in ``func``, ``pdoff`` at 115 MHz (ns)
     - Bound in ``shift`` (ns)
   * - ``rst_core_n``
     - ``u_core_rst``
     - ``clk_core``
     - 8.695
     - 40
   * - ``rst_cfg_n``
     - ``u_cfg_rst``
     - ``clk_cfg``
     - 8.695
     - 40
   * - ``pwr_pd_good``
     - ``u_regs.u_pd_good_sync``
     - ``clk_cfg``
     - 8.695
     - 40

At 125 MHz each bound is 8.0 ns, one ``clk_core`` period as at 115 MHz.
Outside test mode each of these ports reaches only the first stage of its
synchronizer. In test mode the reset ports clear the registers of their side
directly, through the synchronizer's bypass, and the ``shift`` bound of one
shift period covers that reset tree.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - all
     - tied low on the board in operation, held high by the tester in shift
   * - ``set_case_analysis`` on the clamps' enable pins
     - ``pdoff``
     - ``POWER.CLAMP`` stays set while VDD_PD is off
   * - ``set_max_delay -ignore_clock_latency`` from the three asynchronous inputs
     - all
     - the edge is not related to either clock
   * - ``set_false_path -hold`` from the three asynchronous inputs
     - all
     - as above, so a hold check has no meaning

There is no multicycle path, clock group or false path between or inside
the clocks.

Layout flow
-----------

Synthesis and the layout flow read ``ppmd_flow.sdc``. It is ``func`` with
``scan_en`` left free, so that the scan shift paths are built and repaired
at the functional clock beside the functional ones. ``scan_en`` is timed
from a ``clk_cfg`` edge, which is also a ``clk_core`` edge, to give its
fanout tree a full cycle of either clock. ``test_mode`` stays held at 0. It
only selects the reset bypass and opens the clamps, both of which ``shift``
times at 40 ns, and left free it would time false paths through the reset
muxes (``POWER.PD_RESET`` to every datapath clear, for one).

The SDC sources ``/opt/signoff/sdc.tcl``. Synthesis needs that folder among
those that its SDC reader may read.

Power intent
------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Elements
     - Power
     - Ground
   * - AO
     - ``ppmd`` apart from ``u_datapath``
     - VDD_AO
     - VSS
   * - PD
     - ``u_datapath``, the 12 SRAMs included
     - VDD_PD
     - VSS

The SRAMs' array supply (``VDDARRAY!``) is on VDD_PD as well. VDD_PD is
switched on the board, so the block has no power switch. The supply states
are ``run`` (both supplies on) and ``datapath_off`` (VDD_PD off).

The clamps are kit cells placed by the RTL on VDD_AO, one for each datapath
output bit. The UPF describes them as two isolation strategies on the
outputs of PD, located in the parent, so that no isolation cell is added.

.. list-table::
   :header-rows: 1

   * - Strategy
     - Outputs
     - Cell
     - Clamp value
   * - ``pd_clamp_low``
     - every datapath output but ``st_busy``
     - ``ppmd_iso_and`` (sg13g2_and2_1)
     - 0
   * - ``pd_clamp_high``
     - ``st_busy``
     - ``ppmd_iso_or`` (sg13g2_or2_1)
     - 1

The isolation signal of both is ``clamp_enable``, active high, which is
``POWER.CLAMP`` gated off by ``test_mode``.

Sign-off configuration
----------------------

``signoff/ppmd.toml`` includes the locked limits and adds what follows the
implementation: the three modes and their SDCs, the three SRAM macros, the
port budgets of the table above that the limits leave open, the
asynchronous inputs as synchronizer crossings in ``func`` and ``pdoff`` (and
the reset bypass in ``shift``), scan as inserted after synthesis with
``scan_en`` and ``test_mode`` held at 0, two allowances for the register
interface's constant response bit and unread byte offset, and the IR feed
points. The feed points are the centres of the TopMetal2 supply taps of the
present floorplan and move with it.
