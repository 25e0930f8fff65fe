Views for the chip
==================

The block is handed to the chip as a set of views that ``make handoff`` writes into
``build/handoff`` from the final layout in ``build/flow`` and from the sign-off runs of both speed
grades. This record is of the views of release 1.3, the layout of revision 1.2 built at 8.0 ns,
whose final DEF has the SHA-256 ``9602b31c7d59...``. The sign-off runs are the recorded runs of that
layout, ``build/signoff/full`` of ``signoff/ppmd.toml`` (115 MHz) and ``build/signoff/grade125`` of
``signoff/ppmd_125.toml`` (125 MHz). Both ended in SIGNOFF PASS with 30 checks passed.

``make handoff`` ran on that build with the hand-off scripts of commit 68d6e6f, which the tree still
has, and exited 0. Its layout sessions ran with 8 threads. Since release 1.2 the target writes the
standalone constraints and the IR drop of each grade, a power table of both, a Liberty of ``shift``
beside that of ``func``, and clock phases for each grade. The UPF names ``clamp_enable`` as the
isolation signal. The release 1.3 run (commit c8d42af, release 1.3 record) made the views again on a
fresh clone from the same final DEF. Every file of ``build/handoff`` but the GDS equals the one
recorded here byte for byte, and its checks printed the same figures.

The views of release 1.4 (commit 816190b, final DEF ``ef13e3d2720b...``) were made the same way by
its release run and are recorded with it (release 1.4 record, Hand-off). Since release 1.3 the
power table counts each grade's power in the workload's traffic window and states that window, and
every view spells the SRAMs' array supply ``VDDARRAY!``, as the kit's LEF does. The supply check
reads every text view, the RTL's power intent among them, for the other spelling, and the UPF check
takes the supply pins from the LEF. The figures below are release 1.3's.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Size
   * - ``ppmd.gds``
     - the signed-off GDS, a copy of ``final.gds``, whose hash both sign-off runs recorded
     - 54.2 MB
   * - ``ppmd.lef``
     - abstract of 2198.40 by 1474.20 um, 733 signal pins, one pin for each supply, obstructions
     - 342 kB
   * - ``ppmd.v``
     - netlist without fill
     - 7.0 MB
   * - ``ppmd_supplies.v``
     - the same netlist, 37,880 instances with 75,772 supply pins connected, and the ports
       ``VDD_PD``, ``VDD_AO`` and ``VSS``
     - 8.2 MB
   * - ``ppmd_rcmax.spef``, ``ppmd_rcmin.spef``
     - parasitics of the 115 MHz sign-off run at ``slow`` and ``fast``
     - 43 MB each
   * - ``sdc/ppmd_MODE_CORNER.sdc``
     - standalone constraints of ``func``, ``pdoff`` and ``shift`` at 115 MHz, at ``slow``, ``typ``
       and ``fast``
     - 258 to 287 kB each
   * - ``sdc/ppmd_MODE_125_CORNER.sdc``
     - standalone constraints of ``func`` and ``pdoff`` at 125 MHz, at the same corners
     - 258 to 270 kB each
   * - ``lib/ppmd_CORNER.lib``
     - timing model of ``func`` at ``slow``, ``typ`` and ``fast``
     - 2.7 MB each
   * - ``lib/ppmd_shift_CORNER.lib``
     - timing model of ``shift`` at the same corners
     - 2.9 MB each
   * - ``ppmd.upf``
     - power intent of the flat netlist, 35,364 elements in ``PD``
     - 1.1 MB
   * - ``ppmd_ir.txt``, ``ppmd_ir_125.txt``
     - static drop of each supply in each grade's run, its worst place and the current of each tap
     - 1.7 kB each
   * - ``ppmd_power.txt``
     - power of both grades' workload runs by group
     - 0.9 kB
   * - ``ppmd_clock_phase.txt``, ``ppmd_clock_phase_125.txt``
     - worst slacks between ``clk_core`` and ``clk_cfg`` at each corner, for each grade
     - 0.3 kB each

The sign-off parasitics of the two runs are the same file but for the date in its header, so the
SPEF serves both grades.

Checks of the views
-------------------

``make handoff`` first checks that each sign-off run read this layout, apart from the views, so
that ``make -k`` still writes and times the views when a run is wrong. Both runs passed, each once
for its parasitics and once for its power and drop::

    sign-off run: build/signoff/full, verdict PASS, 0 faults
    sign-off run: build/signoff/grade125, verdict PASS, 0 faults

The abstract, the GDS labels and the supply netlist were checked against the final DEF:

.. code-block:: text

    abstract: 733 signal pins, 3 supply pins, 0 faults
    layer      edge    pins
    Metal2     south    147
    Metal3     east     326
    Metal3     west     260
    labels: build/handoff/ppmd.gds, 749 labels in ppmd, 16 supply taps in build/flow/final.def
    net       taps  labels
    VDD_AO       4       4
    VDD_PD       6       6
    VSS          6       6
    labels: 0 faults
    supplies: build/handoff/ppmd_supplies.v, 37880 instances, 75772 supply pins
    region    kind   count  supply
    AO_EAST   cell     328  VDD_AO, VSS
    AO_SOUTH  cell    2185  VDD_AO, VSS
    AO_WEST   cell       3  VDD_AO, VSS
    PD        SRAM      12  VDD_PD, VSS
    PD        cell   35352  VDD_PD, VSS
    supplies: 0 faults

Each supply has a 10 by 10 um port on TopMetal2 at every tap: 6 for ``VDD_PD`` on the north strap,
4 for ``VDD_AO`` on the south strap and 6 for ``VSS`` on both. Metal1 to Metal5 are obstructed over
the whole outline, the 98 straps on TopMetal1, and on TopMetal2 the 100 pieces of the straps that
are left when the taps are cut out of them.

Parasitic corners
-----------------

The kit has one extraction model for OpenRCX, ``IHP_rcx_patterns.rules``, which the flow platform
copies. Sign-off extracts once with it and writes the result three times, with ``*C_UNIT`` at 1.12
pF at ``slow``, 1 pF at ``typ`` and 0.88 pF at ``fast``, so that every capacitance is scaled and no
resistance is. ``ppmd_rcmax.spef`` is the sign-off run's ``slow_1p08V_125C.spef`` and
``ppmd_rcmin.spef`` its ``fast_1p32V_m40C.spef``. They are no extraction at the kit's RC corners,
since the kit has none.

Standalone constraints
----------------------

``flow/standalone_sdc.tcl`` reads the parasitics and a mode's constraints as sign-off does, writes
them out flat and turns each port delay against a reference pin into a number against the clock at
its port: the budget moved by the mean arrival of its clock at the corner. Each of the 15 files
has its 1,452 port delays as numbers. The 125 MHz files are written with the 125 MHz run. The
``func`` files at ``slow`` differ only in the period, the scan ports' delays and the bound on the
asynchronous inputs (8.0 for 8.695 ns). The means stand at the head of each file and are the same
at both grades:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` (ns)
     - ``clk_cfg`` (ns)
     - Sign-off's means (ns)
   * - slow
     - 2.073617
     - 2.150671
     - 2.073390, 2.150919
   * - typ
     - 1.305916
     - 1.342679
     - 1.305541, 1.342569
   * - fast
     - 0.862316
     - 0.899999
     - 0.862386, 0.899876

``make handoff`` times each file in sign-off's timer on the final DEF with the sign-off parasitics
(``scripts/port_slack.tcl``), reads the worst path of every endpoint from the sign-off run's
``sta.tsv`` (``scripts/signoff_port_slack.py``), moves each sign-off figure by half the spread of
the reference register of its clock, as the next section explains, and fails when a port group of
the standalone file is more than 10 ps (``HANDOFF_SIGNOFF_LIMIT``) from the moved figure. The
``func`` and ``pdoff`` files are held to their own grade's run, and the ``shift`` files to both.

.. list-table:: Largest difference of a port group from the expected figure
   :header-rows: 1

   * - Constraints
     - Sign-off run
     - Slow (ps)
     - Fast (ps)
   * - ``func``, ``pdoff``, ``shift`` at 115 MHz
     - ``build/signoff/full``
     - 0.3
     - 0.2
   * - ``func``, ``pdoff`` at 125 MHz
     - ``build/signoff/grade125``
     - 0.3
     - 0.2
   * - ``shift``
     - ``build/signoff/grade125``
     - 0.3
     - 0.2

Each comparison prints a table of the 15 port groups and its verdict, here with four of the rows::

    standalone func_125 against the sign-off run build/signoff/grade125, at slow
    group    side   setup_ns     other  diff_ps expect_ps   hold_ns     other  diff_ps expect_ps
    cnt      in       0.1354    0.2388    103.4     103.7    0.4092    0.5131    103.9     103.7
    llr      out      0.3187    0.2153   -103.4    -103.6    0.6045    0.5006   -103.9    -103.7
    axi      in       5.8454    5.9531    107.7     107.5    0.3165    0.4238    107.3     107.6
    reset    in       6.6759    6.6759      0.0       0.0         -         -        -         -
    port slack: largest difference from the expected 0.3 ps, limit 10.0 ps

The worst slack of each port group in ``func``, setup at ``slow`` for each grade and hold at
``fast``, which is the same at both grades:

.. table:: Worst slack of each port group in ``func`` (ns), sign-off and standalone

   =========  ====  ========  ==========  ========  ==========  ========  ==========
   Group      Side  Setup 115 MHz         Setup 125 MHz         Hold, both grades
   ---------  ----  --------------------  --------------------  --------------------
   \          \     sign-off  standalone  sign-off  standalone  sign-off  standalone
   =========  ====  ========  ==========  ========  ==========  ========  ==========
   count      in    0.8304    0.9338      0.1354    0.2388      0.1135    0.1565
   count      out   1.8260    1.7225      1.1310    1.0275      0.3312    0.2882
   tag        in    2.3027    2.4061      1.6077    1.7111      0.1008    0.1438
   tag        out   1.1155    1.0121      0.4205    0.3171      0.2673    0.2243
   LLR        in    1.2510    1.3544      0.5560    0.6594      0.2322    0.2752
   LLR        out   1.0137    0.9103      0.3187    0.2153      0.2036    0.1606
   posterior  in    1.0480    1.1514      0.3530    0.4564      0.0762    0.1192
   posterior  out   1.5270    1.4236      0.8320    0.7286      0.3651    0.3220
   AXI4-Lite  in    7.2354    7.3431      5.8454    5.9531      0.0952    0.1390
   AXI4-Lite  out   7.3567    7.2490      5.9667    5.8590      0.1673    0.1234
   scan       in    2.7374    2.8409      2.3899    2.4934      0.0568    0.0999
   scan       out   0.8088    0.7054      0.4613    0.3579      0.2379    0.1941
   irq, pwr   in    8.1089    8.1089      7.4139    7.4139      no check  no check
   irq, pwr   out   7.3989    7.2911      6.0089    5.9011      0.1715    0.1276
   resets     in    7.3709    7.3709      6.6759    6.6759      no check  no check
   =========  ====  ========  ==========  ========  ==========  ========  ==========

The block meets every budget at both grades. Against the budgets the worst output slack is +0.705
ns for setup at 115 MHz (``scan_out``) and +0.215 ns at 125 MHz (``llr_*``), and +0.123 ns for
hold (``axi_*``). At 125 MHz the ``clk_core`` groups lose 0.695 ns of setup slack and the
``clk_cfg`` groups 1.390 ns, the periods' differences. The scan budgets are half a period, so the
scan groups lose half as much. ``pdoff`` times no ``cnt_ready``, ``llr_*`` or
``post_ready`` output, whose clamps hold them. In ``shift`` the outputs behind the reset bounds
have no reference pin and read the same in both files.

Why the standalone figures sit half a spread from sign-off
----------------------------------------------------------

The budgets count from the mean clock arrival at the registers, midway between early and late, and
carry no credit for clock paths inside the block (PPMD constraints and power intent, Port budgets).
The block's constraints give each port delay a reference pin, the clock pin of the register nearest
the mean. Sign-off's timer counts such a delay from the pin's arrival on the side of the check,
late on setup and early on hold, for inputs and outputs alike, and gives no credit for the common
clock path. Its port slacks therefore lie half the reference register's spread from the budget's,
an input's higher and an output's lower. A number against the clock at a port cannot carry such a
credit, and no register of the chip shares the block's clock tree, so neither figure of sign-off's
is the budget.

A standalone file that agreed with sign-off within 10 ps would be wrong at every port that counts
from a reference pin: each output would leave the chip 104 to 108 ps less than its budget at
``slow``, and each input as much more. On the first views run, on release 1.1's layout, delays
taken from the reference register's late arrival for ``-max`` and its early arrival for ``-min``
came within 0.8 ps of sign-off in every group, which confirmed the cause. They were not kept.

``make handoff`` instead moves each sign-off figure by the reference register's spread from the
mean in sign-off's timer: an input path up by the late arrival less the mean on setup and by the
mean less the early arrival on hold, an output path down by the same, and a bound that ends at an
output not at all. The asynchronous inputs have no reference pin and are not moved. The reference
registers of this layout:

.. list-table:: Half spread of the reference registers in sign-off's timer
   :header-rows: 1

   * - Corner
     - Clock
     - Reference register
     - Mean (ns)
     - Late less mean, mean less early (ps)
   * - slow
     - ``clk_core``
     - ``u_datapath.u_count_store.entry_tag[41][1]``
     - 2.073390
     - 103.7, 103.7
   * - slow
     - ``clk_cfg``
     - ``u_regs.axi_rvalid``
     - 2.150919
     - 107.5, 107.6
   * - fast
     - ``clk_core``
     - ``u_datapath.u_weight_bank.weights[26]``
     - 0.862386
     - 43.1, 43.1
   * - fast
     - ``clk_cfg``
     - ``u_regs.address[1]``
     - 0.899876
     - 46.4, 43.7

The arrivals are the same in the runs of both grades. At ``fast`` the late and early arrivals of
the ``clk_cfg`` register lie 46.4 and 43.7 ps from the mean, which is why the register interface
moves 46.3 ps on setup and 43.8 ps on hold there.

Timing models
-------------

``flow/timing_model.tcl`` writes each model in a session of its own, from the final database, the
corner's sign-off parasitics and the standalone constraints of the mode at 115 MHz without their
driving cells. An arc does not depend on the period, so the ``func`` models serve the 125 MHz grade
as well. The bound on ``rst_core_n``, ``rst_cfg_n`` and ``pwr_pd_good`` ignores the clock latency,
so the model puts the capture register's latency back on their setup arcs, row by row at the row's
clock slew. At ``slow`` in ``func``::

    timing model: rst_core_n setup arcs to clk_core moved by the latency of u_core_rst.stage1$_DFF_P_/CLK, 1.9109 to 2.3829 ns
    timing model: pwr_pd_good setup arcs to clk_cfg moved by the latency of u_regs.u_pd_good_sync.stage1$_DFF_PP0_/CLK, 1.8388 to 2.2925 ns
    timing model: rst_cfg_n setup arcs to clk_cfg moved by the latency of u_cfg_rst.stage1$_DFF_P_/CLK, 1.8387 to 2.2925 ns

The ``shift`` models move five sets of arcs, since in test mode each reset also reaches the
registers of the other clock, for example ``rst_cfg_n`` to ``clk_core`` by the latency of
``u_datapath.u_posterior_buffer.post_ready``, 1.8328 to 2.2978 ns at ``slow``.

``scripts/port_wrapper.py`` writes a wrapper that only instantiates ``ppmd`` (43 ports), and
``make handoff`` times each model in it with the standalone constraints of the set, against flat
timing of the final layout with the same constraints. The target fails when a group differs by more
than 50 ps (``HANDOFF_WRAPPER_LIMIT``).

.. list-table:: Liberty in a wrapper against flat timing, largest difference of a group
   :header-rows: 1

   * - Model
     - Constraints
     - Slow (ps)
     - Fast (ps)
   * - ``ppmd_CORNER.lib``
     - ``func``, 115 MHz
     - 18.5
     - 12.4
   * - ``ppmd_shift_CORNER.lib``
     - ``shift``
     - 18.5
     - 12.4
   * - ``ppmd_CORNER.lib``
     - ``func``, 125 MHz
     - 18.5
     - 12.4

The largest difference is the setup of the scan inputs in every set, where the model shows less
slack than flat timing. Every other group came within 7.6 ps at ``slow`` and 4.6 ps at ``fast``::

    Liberty in a wrapper against flat timing, shift at slow
    group    side   setup_ns     other  diff_ps   hold_ns     other  diff_ps
    scan     in      18.4937   18.4752    -18.5    0.3463    0.3446     -1.7
    rst_cfg_n in:clk_core   32.6743   32.6736     -0.7         -         -        -
    rst_core_n in:clk_cfg   30.5801   30.5794     -0.7         -         -        -
    port slack: largest difference 18.5 ps, limit 50.0 ps

The arcs of the two models at ``slow`` were compared after the run with ``scripts/compare_arcs.py``.
The ``func`` model has 1,277 arcs and the ``shift`` model 1,452, of which 1,196 are in both.

.. list-table::
   :header-rows: 1

   * - Only in
     - Arcs
     - Count
   * - ``shift``
     - ``rst_core_n`` through the clears to ``tag_out_*``, ``llr_*``, ``cnt_ready``,
       ``post_ready`` and ``scan_out[13:0]``
     - 211
   * - ``shift``
     - ``rst_cfg_n`` through the clears to the AXI4-Lite outputs, ``irq``, ``pwr_pd_req`` and
       ``scan_out[15:14]``
     - 43
   * - ``shift``
     - setup of ``rst_cfg_n`` to ``clk_core`` and of ``rst_core_n`` to ``clk_cfg``
     - 2
   * - ``func``
     - ``clk_cfg`` to ``cnt_ready``, ``llr_*``, ``post_ready`` and ``scan_out[12:0]``, through the
       clamps, whose enable is ``POWER.CLAMP`` outside test mode
     - 81

A chip that times scan shift against the block takes the ``shift`` models, and ``func`` and
``pdoff`` take the ``func`` models. Only the presence of arcs was compared, not their values.

Power intent
------------

``flow/handoff_upf.tcl`` writes the UPF from the final database, and ``scripts/check_upf.py``
checks it against the netlist and the DEF. It now requires the isolation signal to be the net that
the RTL names, ``clamp_enable``, active high:

.. code-block:: text

    handoff upf: 35364 cells on VDD_PD, 2516 on VDD_AO, 93730 fill cells, which the netlist leaves out
    handoff upf: 180 clamps to 0, 1 to 1, enabled by clamp_enable high from u_clamp_enable (sg13g2_nor2b_2)
    handoff upf: 12 memory array pins on VDD_PD
    upf: VDD_PD reaches 110957 cells of the layout, 35364 of them in the netlist; PD has 35364 elements
    upf: build/handoff/ppmd.upf, UPF 2.1, 23 commands, 35736 design objects named
    strategy         domain clamp elements  cells  enable
    pd_clamp_low     PD         0      177    180  clamp_enable high
    pd_clamp_high    PD         1        1      1  clamp_enable high
    upf: 0 faults

The RTL instantiates the enable cell as sg13g2_nor2b_1. The flow resized it to sg13g2_nor2b_2 and
kept its name and that of its net.

On release 1.2's layout, where synthesis had named the enable net ``_0176_`` and left it active
low, the same target wrote a UPF that names that net, and the check failed:

.. code-block:: text

    handoff upf: 180 clamps to 0, 1 to 1, enabled by _0176_ low from _0924_ (sg13g2_or2_1)
    upf: 4 faults
    upf: line 34356: pd_clamp_low is enabled by _0176_, a name made up by a tool
    upf: line 34356: pd_clamp_low is active low, not high
    upf: line 34717: pd_clamp_high is enabled by _0176_, a name made up by a tool
    upf: line 34717: pd_clamp_high is active low, not high

IR drop, power and clock phases
-------------------------------

``flow/ir_report.py`` reads the static analysis of each grade's sign-off run. The current of a tap
is the current of the resistors that leave the tap's shape, and the taps of each net together carry
the power over the supply voltage to within 0.1%. The power is the mean over the bench's whole
workload run at ``typ`` in ``func``.

.. list-table::
   :header-rows: 1

   * - Net
     - Grade
     - Power (mW)
     - Worst drop
     - Where
     - Tap currents, together (mA)
   * - ``VDD_PD``
     - 115 MHz
     - 52.50
     - 6.62 mV (0.55%)
     - ``input43599/VDD``, x 2150.85, y 479.89 um
     - 43.71 against 43.75
   * - ``VDD_PD``
     - 125 MHz
     - 57.00
     - 7.20 mV (0.60%)
     - the same
     - 47.51 against 47.50
   * - ``VDD_AO``
     - 115 MHz
     - 6.49
     - 3.69 mV (0.31%)
     - ``input43710/VDD``, x 9.32, y 56.38 um
     - 5.41 against 5.41
   * - ``VDD_AO``
     - 125 MHz
     - 7.06
     - 4.01 mV (0.33%)
     - the same
     - 5.88 against 5.88
   * - ``VSS``
     - 115 MHz
     - 58.90
     - 14.52 mV (1.21%)
     - ``output44036/VSS``, x 2156.61, y 128.31 um
     - 49.12 against 49.08
   * - ``VSS``
     - 125 MHz
     - 64.10
     - 15.78 mV (1.31%)
     - the same
     - 53.39 against 53.42

``scripts/power_table.py`` puts both runs' power figures side by side and fails on a run without a
passed power check. Total power is 58.951 mW at 115 MHz and 64.070 mW at 125 MHz, for a workload
run of 448.266 and 412.440 us and 26.4 uJ at both.

``scripts/clock_phase.tcl`` times the paths between the two clocks in each grade's ``func``
constraints. At both grades ``clk_cfg`` may lead by 0.173 ns and lag by 0.278 ns at ``fast``, which
sets both bounds::

    slow  core>cfg setup 2.608 hold 0.870  cfg>core setup 0.762 hold 0.528  clk_cfg may lead 0.528 ns, lag 0.762 ns
    fast  core>cfg setup 6.144 hold 0.278  cfg>core setup 2.743 hold 0.173  clk_cfg may lead 0.173 ns, lag 0.278 ns
    slow  core>cfg setup 1.913 hold 0.870  cfg>core setup 0.414 hold 0.528  clk_cfg may lead 0.528 ns, lag 0.414 ns
    fast  core>cfg setup 5.449 hold 0.278  cfg>core setup 2.396 hold 0.173  clk_cfg may lead 0.173 ns, lag 0.278 ns

The first two lines are those of 115 MHz and the last two those of 125 MHz.

Checks on faulty inputs
-----------------------

Each check exits 1 when it fails or cannot read its inputs. The checks that changed for release 1.3
were run on faulty inputs in ``build/handoff-dev-work``. The first two rows come from ``make
handoff`` on release 1.2's layout with release 1.2's sign-off run and an earlier run at 8.0 ns, the
others from the commands under Commands of the other runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Faulty input
     - Result
   * - ``scripts/check_signoff_run.py`` (``handoff-runs``)
     - sign-off runs that read their layout from other folders than ``build/handoff-dev-layout``
     - exit 1, ``final.def is not the file that the run read`` for every run
   * - ``scripts/check_upf.py``
     - the UPF of release 1.2's layout, enabled by ``_0176_`` low
     - exit 1, 4 faults, a made-up name and the low sense for each strategy
   * - ``scripts/check_upf.py``
     - the same with ``_0176_`` renamed ``clamp_enable`` in the UPF and the netlist
     - exit 1, ``pd_clamp_low is active low, not high`` and the same for ``pd_clamp_high``
   * - ``scripts/check_upf.py``
     - the same with ``test_mode`` as the isolation signal
     - exit 1, 4 faults, ``enabled by test_mode, not clamp_enable`` and the low sense
   * - ``scripts/power_table.py``
     - a run whose report has no SRAM power
     - exit 1, ``has no figure macro_power_mw``

The checks that did not change were run on faulty inputs on the first views run, on release 1.1's
layout, and each failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Faulty input
     - Result
   * - ``scripts/check_abstract.py``
     - the written LEF without the Metal4 and TopMetal2 obstructions and with one ``VSS`` port moved
       100 um
     - exit 1, 3 faults
   * - ``scripts/check_supplies.py``
     - the supply netlist with ``VDDARRAY!`` of ``CS0`` and ``VDD`` of ``ANTENNA_10`` on ``VDD_AO``
     - exit 1, both found
   * - ``flow/ir_report.py``
     - a copy of the run with ``n/a`` as a voltage, then without ``VSS.current.csv``
     - exit 1 each time
   * - ``scripts/compare_port_slack.py``
     - the wrapper timing of models written with the flow's own parasitics at every corner
     - exit 1, 20 slacks over 50 ps at ``slow``
   * - ``scripts/compare_port_slack.py`` with ``--expect``
     - a ``func`` file with the ``-max`` output delay of ``cnt_ready`` 50 ps larger, then no file of
       expected figures, then one without the ``llr`` rows
     - exit 1 each, ``cnt`` out 49.2 ps from the expected figure on the first
   * - ``scripts/port_wrapper.py``, ``scripts/compare_arcs.py``
     - ``ppmd_ir.txt`` in place of a netlist or a Liberty file
     - exit 1 each
   * - ``scripts/signoff_port_slack.py``
     - ``sta.tsv`` cut off after 2 MB, a mode without a timing folder, a slack line with ``x`` for
       its value, a file of arrivals without numbers
     - exit 1 each

Commands of the other runs
--------------------------

The faulty UPF files, the renamed netlist and the run without SRAM power were prepared in
``build/handoff-dev-work/bad``. ``LIBS`` stands for the four Liberty files at ``typ`` that ``make
handoff`` gives the check::

    python3 scripts/check_upf.py build/handoff-dev-work/bad/ppmd_renamed.upf --netlist build/handoff-dev-work/bad/ppmd_renamed.v \
        --def build/handoff-dev-layout/final.def --domain PD=VDD_PD --isolation-signal clamp_enable --isolation-sense high --liberty LIBS
    python3 scripts/check_upf.py build/handoff-dev-work/bad/ppmd_other_net.upf --netlist build/handoff-dev/ppmd.v \
        --def build/handoff-dev-layout/final.def --domain PD=VDD_PD --isolation-signal clamp_enable --isolation-sense high --liberty LIBS
    python3 scripts/power_table.py "115 MHz=build/signoff/full" "125 MHz=build/handoff-dev-work/bad/run_no_macro" --out OUT/power.txt
    python3 scripts/compare_arcs.py build/handoff/lib/ppmd_slow.lib build/handoff/lib/ppmd_shift_slow.lib

``OUT`` stands for a scratch folder.

Not checked
-----------

- The ``typ`` files, which ``make handoff`` does not time.
- The arcs of ``pdoff`` against the ``func`` model on this layout. No ``pdoff`` model is written,
  and on the first views run ``pdoff`` used only arcs of the ``func`` model.
- An input path behind a worse internal path at the same register. An input counts in sign-off's
  list only where its path is the worst of its endpoint.
- The supply netlist check takes each cell's domain from the centre of its placement, so a cell
  that the flow put in another fence than the one it stands in would be reported.
- The standalone constraints carry no comments of the originals, so the reasons for their
  exceptions and case analysis stand in the constraint files only.
