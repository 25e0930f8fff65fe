Release 1.10
============

Release 1.10 is commit 1d701b2: release 1.9's layout, with the same final DEF, and a metal fill that
keeps further from the wires of the paths with the least slack. The 125 MHz grade's run list also
carries the three cases of the mended datapath, as the 115 MHz list does. ``make signoff
SIGNOFF_FLAGS=--release`` ran on a fresh clone of that commit with ``build/`` linked to an empty
folder, as for release 1.9: it rebuilt release 1.8's layout and held it to row ``1.8/final.def``,
built this tree's layout from synthesis to GDS and its fill, ran both grades' sign-off of the filled
GDS side by side with ``--release``, the kit's extra DRC rules in a run of each grade of its own, and
every own check. ``make handoff`` then ran on the same build and passed.

- ``signoff/ppmd.toml`` (115 MHz): **SIGNOFF PASS**, 32 passed, the 13 planted faults and the record
  among them.
- ``signoff/ppmd_125.toml`` (125 MHz): **SIGNOFF PASS**, 31 passed.
- The extra rules (``--only drc`` of each configuration): ``drc`` passed in both.
- Every own check passed, the timing with the fill's estimated load at both grades among them.
- ``make own-check-faults`` caught 3 of its 4 planted faults, so ``make signoff`` exited 1. The
  fill-timing fault did not reach the 125 MHz margin on this layout. The fault was made stronger in
  commit e7804a2, and ``make own-check-faults`` at that commit on the release build caught all four
  (below). A second release run at commit 489dd9b then passed ``make signoff`` with exit 0 (Second
  release run).
- ``make handoff``: every view written and checked, exit 0.

The final DEF has the SHA-256 ``841400277ca03e3c409f7bc017751df32f64dc447428fd976f6014e27f528169``,
release 1.9's row ``1.9/final.def``; ``make release-1.10`` rebuilds it from the commit and holds it to
that row. Both ``frozen`` checks found 0 changes of the outline, the pin shapes and the pin order
against release 1.8.

The release run took 1 hour 50 minutes. The 115 MHz sign-off took 1:25 (9.8 GB peak), the 125 MHz
one 1:01 (9.3 GB), the extra rules' runs 0:35 at 4 threads and 1:15 at 2 threads, all four side by
side, and ``make handoff`` 8.5 minutes. The testbench's twelve runs took 32.0 s (115 MHz) and 31.1 s
(125 MHz) in sign-off.

The fill's keep-out around critical paths
-----------------------------------------

Release 1.9's fill kept 1.6 um from the wires of the paths with under 0.3 ns of setup or 0.1 ns of
hold on their own layer, and stood over and under them on the layers above and below. At 125 MHz
the path from the datapath reset's last stage (``u_power.u_datapath_rst.stage2``) through the reset
tree, the asynchronous clear of ``u_estimator.s1_slot[3]`` and the estimator's selection logic to
``u_estimator.s2_posterior[3]`` took 56 fF of fill over its 30 nets and lost 0.13 ns, so the
fill-timing check missed setup by 0.017 ns (sign-off without the fill +0.115 ns on that path).
Most stages lost a few picoseconds each. The last stage, an inverter driving 0.2 pF, lost most:
0.033 ns with its wire, and 0.005 ns more of setup time at the register from its slower slew
(OpenROAD's timer on the release 1.9 run's slow parasitics with and without the fill).

Those wires now keep the clocks' 2.0 um on their layer and 1.0 um beyond their footprint on the
layers above and below, more than the 0.5 to 0.54 um between neighbouring metals. The trials were
made with the fill stage and ``make fill-timing`` on release 1.9's build and its release run's
sign-off runs, before the release run:

.. list-table::
   :header-rows: 1

   * - Keep-out of critical wires: own layer, layers above and below
     - Fill on the path
     - Fill in all
     - Setup at 125 MHz with the fill
   * - 1.6 um, none (release 1.9)
     - 56 fF
     - 50.25 pF
     - -0.017 ns
   * - 1.6 um, 0.5 um
     - 75 fF
     - 51.03 pF
     - -0.080 ns
   * - 2.0 um, 1.0 um (release 1.10)
     - 7 fF
     - 48.48 pF
     - +0.072 ns

With a cover of 0.5 um the fill's tiling moved with the free ground, and more of it stood beside
the reset tree, whose root net took 12 fF against 6 before. The release run gave the same figures
as the trial at 2.0 and 1.0 um:

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup, sign-off
     - Setup with the fill
     - Hold with the fill
     - Least ``clk_cfg`` lag with the fill
   * - 115 MHz
     - +0.759 ns
     - +0.767 ns (release 1.9: +0.678)
     - +0.047 ns
     - 0.631 ns
   * - 125 MHz
     - +0.067 ns
     - +0.072 ns (release 1.9: -0.017)
     - +0.047 ns
     - 0.603 ns

The worst setup with the fill is now the count store's read register of CS0, and it reads slightly
better than without, since the capture clock's wires take fill too. The density over the die after
fill fell by at most 0.66 points (Metal4, 38.85%). Metal2 and Metal3 read 37.57% and 37.15%, and
their lowest 800 um windows 33.29% and 32.46%, within the kit's rules.

The 125 MHz run list
--------------------

Release 1.9's 125 MHz design file kept release 1.8's twelve runs, so that grade's sign-off ran none
of the wraparound, partial and reset_window cases, and its mutant check let the ``sym_end`` mutant
of ``ppmd_ingress`` survive. The file now lists ``+then=wraparound``, ``+then=reset_window`` and
``+then=partial`` on the overrun, resets and stop runs. At 125 MHz the three runs pass on the RTL
and the netlists, the mutant check catches 30 of 30 and 18 of 20 (the ``sym_end`` mutant in the
``partial`` case), and branch coverage is 99.2% (release 1.9: 98.9%).

The fill-timing planted fault
-----------------------------

The fault drew fill at the kit's least space beside, over and under the nets of the worst setup
path that a standard cell drives. At 125 MHz the worst path now runs from CS0's SRAM through one
such net::

    fill_keepout_dropped: net net58535 (1 nets, 77.1 fF on the path with 0.067 ns of slack) takes 10.1 um2 on Metal1, 36.3 um2 on Metal2, 1.6 um2 on Metal3, 514.3 um2 on Metal4
    planted fault fill_keepout_dropped: not caught, fill-timing passed (build/signoff/own_faults/fill_keepout_dropped.log)
    planted faults of the run checks: 3 of 4 caught

That fill took 0.038 ns, and the path kept +0.028 ns. The fault now takes every path of the report
within 0.1 ns of the worst (commit e7804a2). ``make own-check-faults`` at that commit on the release
build, with the release run's finished runs:

::

    fill_keepout_dropped: nets net58535 net58445 u_power.u_datapath_rst.stage2 net65726 ... (46 nets, 3118.2 fF on the paths from 0.067 ns of slack) take 380.5 um2 on Metal1, 2353.6 um2 on Metal2, 3415.9 um2 on Metal3, 15575.3 um2 on Metal4, 11356.9 um2 on Metal5
    planted fault rail_current_crowded: caught by current-density (current-density: over the limit: VDD_PD Metal1 at 1683.92 1062.18, 0.7536 mA on 0.44 um (limit 0.4400 mA), ratio 1.713), 24 s
    planted fault gate_enables_untimed: caught by gating-slack (gating: func at slow_1p08V_125C times 6 gate enables, under 300), 1 s
    planted fault cfg_chain_detour: caught by phase-window ([ERROR FLW-0063] clk_cfg may lag by 0.379 ns at slow, under the published 0.507 ns), 3 s
    planted fault fill_keepout_dropped: caught by fill-timing (fill timing: FAIL setup slack -1.133 ns at 27 endpoints in func at slow (fill)), 630 s
    planted faults of the run checks: 4 of 4 caught

Second release run
------------------

``make signoff SIGNOFF_FLAGS=--release`` ran again on a fresh clone of commit 489dd9b with an empty
build folder. That commit adds to 1d701b2 only the stronger fill-timing fault, ``make release-1.10``
and documents. It built the same final DEF (SHA-256 ``841400277ca03e3c...``), and both grades ended
in SIGNOFF PASS with ``--release`` (32 and 31 passed) with the same figures (setup +0.759 and
+0.067 ns, hold +0.048 ns, power 40.77 and 44.31 mW, setup with the fill +0.072 ns at 125 MHz). The
extra rules passed in both, every own check passed, and::

    planted fault fill_keepout_dropped: caught by fill-timing (fill timing: FAIL setup slack -1.133 ns at 27 endpoints in func at slow (fill)), 589 s
    planted faults of the run checks: 4 of 4 caught
    make signoff exit 0

The run took 1 hour 45 minutes beside ``.ci/run``. The testbench's runs took 30.0 s and 31.7 s. The
hand-off was not built again from it, since its inputs are those of the first run.

Own checks
----------

From the release run's console::

    fill timing: pass, no negative slack in 3 modes at 3 corners with the fill, and the phase window held
    fill timing: pass, no negative slack in 3 modes at 3 corners with the fill, and the phase window held
    phase window: clk_cfg may lead by 0.306 ns and lag by 0.507 ns at every corner of both grades
    current-density: 0 of 821599 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.716 on VSS Metal1 at 1892.82 98.26
    current-density: 0 of 821599 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.778 on VSS Metal1 at 1892.82 98.26
    gating: build/signoff/full: worst setup 1.033 ns (func, slow_1p08V_125C), worst hold 0.240 ns (func, fast_1p32V_m40C), 401 gates
    gating: build/signoff/grade125: worst setup 0.338 ns (func, slow_1p08V_125C), worst hold 0.240 ns (func, fast_1p32V_m40C), 401 gates
    clocks: every tree and gated branch within 0.15 ns of the datapath tree at slow and fast
    antenna-strict: 0 markers on 0 gates, 0 over 1.1 times the limit, 0 without a ratio; no ratio reported
    spares: pass
    spare reserve: 13 changes like release 1.6's, the farthest strip flip-flop from a free spare of its kind 128.6 um (sg13g2_mux2_1, spares_7.txt), 0 over 150 um
    activ estimate: die 41.74% worst window 40.76% (limit 35.5%)
    gate-checks: 0 of 3 failed on build/flow/final.v

Fill timing of the 125 MHz run (``make fill-timing``), ``func`` rows::

    mode   corner side  sign-off              base              fill  change  worst endpoint with fill
    func   slow   setup    0.067   0.067 (  0.067)   0.072 (  0.072)  +0.005  u_datapath.u_count_store.CS0.read_data[29]$_DFF_PN0_/D
    func   slow   hold     0.150   0.150 (  0.150)   0.145 (  0.145)  -0.005  u_datapath.u_estimator.s2_posterior[3]$_DFF_PN0_/SCD
    func   typ    setup    1.589   1.589 (  3.205)   1.599 (  3.203)  +0.010  tag_out_data[65]
    func   typ    hold     0.089   0.089 (  0.089)   0.087 (  0.087)  -0.002  u_datapath.u_estimator.s2_posterior[3]$_DFF_PN0_/SCD
    func   fast   setup    2.255   2.255 (  4.889)   2.261 (  4.856)  +0.006  tag_out_data[65]
    func   fast   hold     0.048   0.048 (  0.048)   0.047 (  0.047)  -0.001  u_datapath.u_estimator.s2_posterior[3]$_DFF_PN0_/SCD

Hand-off
--------

From ``make handoff`` on the release build, the views' check lines and the port-slack comparisons
(standalone constraints against the sign-off runs, limit 10 ps, and the Liberty in a wrapper against
flat timing, limit 50 ps); the last line is make's exit status::

    sign-off run: build/signoff/full, verdict PASS, 0 faults
    sign-off run: build/signoff/grade125, verdict PASS, 0 faults
    fill summary: build/flow/reports/fill_summary.txt
    handoff upf: 51604 cells on VDD_PD, 18599 on VDD_AO, 30721 fill cells, which the netlist leaves out
    handoff upf: 181 clamps to 0, 1 to 1, enabled by clamp_enable high from u_clamp_enable (sg13g2_nor2b_2)
    handoff upf: 12 memory array pins on VDD_PD
    handoff upf: build/handoff/ppmd.upf written
    spares: pass
    abstract: build/handoff/ppmd.lef, macro ppmd, 2029.44 by 1353.24 um
    abstract: 733 signal pins, 3 supply pins, 0 faults
    labels: build/handoff/ppmd.gds, 749 labels in ppmd, 16 supply taps in build/flow/final.def
    labels: 0 faults
    supplies: 33 views searched for VDDARRAY, which the LEF spells VDDARRAY!
    supplies: build/handoff/ppmd_supplies.v, 70203 instances, 140418 supply pins
    supplies: 0 faults
    upf: VDD_PD reaches 78196 cells of the layout, 51604 of them in the netlist; PD has 51604 elements
    upf: build/handoff/ppmd.upf, UPF 2.1, 23 commands, 51979 design objects named
    upf: 0 faults
    port slack: largest difference from the expected 0.7 ps, limit 10.0 ps
    port slack: largest difference from the expected 0.1 ps, limit 10.0 ps
    port slack: largest difference from the expected 0.7 ps, limit 10.0 ps
    port slack: largest difference from the expected 0.1 ps, limit 10.0 ps
    port slack: largest difference from the expected 0.7 ps, limit 10.0 ps
    port slack: largest difference from the expected 0.1 ps, limit 10.0 ps
    port slack: largest difference from the expected 0.7 ps, limit 10.0 ps
    port slack: largest difference from the expected 0.1 ps, limit 10.0 ps
    port slack: largest difference from the expected 0.7 ps, limit 10.0 ps
    port slack: largest difference from the expected 0.1 ps, limit 10.0 ps
    port slack: largest difference from the expected 0.7 ps, limit 10.0 ps
    port slack: largest difference from the expected 0.1 ps, limit 10.0 ps
    port slack: largest difference from the expected 42.2 ps, limit 50.0 ps
    port slack: largest difference from the expected 28.9 ps, limit 50.0 ps
    port slack: largest difference from the expected 42.2 ps, limit 50.0 ps
    port slack: largest difference from the expected 28.9 ps, limit 50.0 ps
    port slack: largest difference from the expected 42.2 ps, limit 50.0 ps
    port slack: largest difference from the expected 28.9 ps, limit 50.0 ps
    exit 0

The sections below are the record's excerpts of both grades' sign-off runs, as
``scripts/signoff_record.py`` writes them from each run's console and reports.

Sign-off at 115 MHz (signoff/ppmd.toml)
----------------------------------------

Verdict and checks, as printed::

    SIGNOFF PASS ppmd: 32 passed; not applicable: rebuilt, levels
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  placement    3 of 3 items passed, 223 s
    PASS  frozen       3 of 3 items passed, 291 s
    PASS  grid         9 of 9 items passed, 388 s
    PASS  antenna      1 of 1 items passed, 727 s
    PASS  crossings    6 of 6 items passed, 806 s
    PASS  parasitics   3 of 3 items passed, 845 s
    PASS  electrical   28 of 28 items passed, 845 s
    PASS  slack        60 of 60 items passed, 848 s
    PASS  corners      15 of 15 items passed, 848 s
    PASS  routing      6 of 6 items passed, 1049 s
    PASS  bench        16 of 16 items passed, 1772 s
    PASS  drc          3 of 3 items passed, 1799 s
    PASS  macros       15 of 15 items passed, 1841 s
    PASS  coverage     3 of 3 items passed, 1861 s
    PASS  power        4 of 4 items passed, 1923 s
    PASS  lvs          12 of 12 items passed, 1984 s
    PASS  rtl          6 of 6 items passed, 2021 s
    PASS  clocks       24 of 24 items passed, 2117 s
    PASS  exceptions   3 of 3 items passed, 2117 s
    PASS  constrained  26 of 26 items passed, 2117 s
    PASS  sdc          30 of 30 items passed, 2119 s
    PASS  ir           3 of 3 items passed, 2216 s
    PASS  gatesim      24 of 24 items passed, 2719 s
    PASS  mutants      2 of 2 items passed, 2923 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       13 of 13 items passed, 2146 s
    PASS  record       19 of 19 items passed, 0 s

Worst setup paths of ``func`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.759
     - clk_core
     - ``u_core_rst.stage2$_DFF_P_``
     - ``scan_out[13] (output port clocked by clk_core)``
   * - +0.762
     - clk_core
     - ``u_datapath.u_count_store.CS0.u_macro``
     - ``u_datapath.u_count_store.CS0.read_data[29]$_DFF_PN0_``
   * - +0.792
     - clk_core
     - ``u_datapath.u_count_store.CS2.u_macro``
     - ``u_datapath.u_count_store.CS2.read_data[10]$_DFF_PN0_``
   * - +0.810
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``u_datapath.u_estimator.s2_posterior[3]$_DFF_PN0_``
   * - +0.823
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``u_datapath.u_estimator.s2_posterior[4]$_DFF_PN0_``

Worst setup paths of ``pdoff`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.759
     - clk_core
     - ``u_core_rst.stage2$_DFF_P_``
     - ``scan_out[13] (output port clocked by clk_core)``
   * - +0.762
     - clk_core
     - ``u_datapath.u_count_store.CS0.u_macro``
     - ``u_datapath.u_count_store.CS0.read_data[29]$_DFF_PN0_``
   * - +0.792
     - clk_core
     - ``u_datapath.u_count_store.CS2.u_macro``
     - ``u_datapath.u_count_store.CS2.read_data[10]$_DFF_PN0_``
   * - +0.810
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``u_datapath.u_estimator.s2_posterior[3]$_DFF_PN0_``
   * - +0.823
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``u_datapath.u_estimator.s2_posterior[4]$_DFF_PN0_``

Worst setup paths of ``shift`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +13.219
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``llr_data[19] (output port clocked by clk_core)``
   * - +13.225
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[2] (output port clocked by clk_core)``
   * - +13.242
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``llr_data[49] (output port clocked by clk_core)``
   * - +13.250
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[5] (output port clocked by clk_core)``
   * - +13.256
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``llr_data[16] (output port clocked by clk_core)``

Worst hold paths of ``func`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.048
     - clk_core
     - ``u_datapath.u_estimator.lane[1].u_lane.sum_t[0]$_DFF_PN0_``
     - ``u_datapath.u_estimator.s2_posterior[3]$_DFF_PN0_``
   * - +0.062
     - clk_core
     - ``u_datapath.u_weight_bank.shadow[322]$_DFF_PN0_``
     - ``u_datapath.u_count_store.CS0.read_data[3]$_DFF_PN0_``
   * - +0.070
     - clk_core
     - ``u_datapath.u_posterior_buffer.store_data[15]$_DFF_PN0_``
     - ``u_datapath.u_posterior_buffer.POST0.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_count_store.CS2.read_data[47]$_DFF_PN0_``
     - ``u_datapath.u_count_store.CS2.read_data[26]$_DFF_PN0_``
   * - +0.086
     - clk_core
     - ``u_datapath.u_posterior_buffer.POST0.read_data[33]$_DFF_PN0_``
     - ``u_datapath.acc_rdata[0]$_DFF_PN0_``

Worst hold paths of ``pdoff`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.048
     - clk_core
     - ``u_datapath.u_estimator.lane[1].u_lane.sum_t[0]$_DFF_PN0_``
     - ``u_datapath.u_estimator.s2_posterior[3]$_DFF_PN0_``
   * - +0.062
     - clk_core
     - ``u_datapath.u_weight_bank.shadow[322]$_DFF_PN0_``
     - ``u_datapath.u_count_store.CS0.read_data[3]$_DFF_PN0_``
   * - +0.070
     - clk_core
     - ``u_datapath.u_posterior_buffer.store_data[15]$_DFF_PN0_``
     - ``u_datapath.u_posterior_buffer.POST0.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_count_store.CS2.read_data[47]$_DFF_PN0_``
     - ``u_datapath.u_count_store.CS2.read_data[26]$_DFF_PN0_``
   * - +0.086
     - clk_core
     - ``u_datapath.u_posterior_buffer.POST0.read_data[33]$_DFF_PN0_``
     - ``u_datapath.acc_rdata[0]$_DFF_PN0_``

Worst hold paths of ``shift`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.048
     - clk_core
     - ``u_datapath.u_estimator.lane[1].u_lane.sum_t[0]$_DFF_PN0_``
     - ``u_datapath.u_estimator.s2_posterior[3]$_DFF_PN0_``
   * - +0.062
     - clk_core
     - ``u_datapath.u_weight_bank.shadow[322]$_DFF_PN0_``
     - ``u_datapath.u_count_store.CS0.read_data[3]$_DFF_PN0_``
   * - +0.070
     - clk_core
     - ``u_datapath.u_posterior_buffer.store_data[15]$_DFF_PN0_``
     - ``u_datapath.u_posterior_buffer.POST0.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_count_store.CS2.read_data[47]$_DFF_PN0_``
     - ``u_datapath.u_count_store.CS2.read_data[26]$_DFF_PN0_``
   * - +0.086
     - clk_core
     - ``u_datapath.u_posterior_buffer.POST0.read_data[33]$_DFF_PN0_``
     - ``u_datapath.acc_rdata[0]$_DFF_PN0_``

Worst items of the electrical check (the same in every mode unless the mode is named):

.. list-table::
   :header-rows: 1

   * - Item
     - Corner
     - As printed
   * - capacitance
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR1.u_macro/A_DOUT[18] 50.13 fF (at most 64)
   * - capacitance
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR1.u_macro/A_DOUT[18] 62.81 fF (at most 64)
   * - capacitance
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR1.u_macro/A_DOUT[18] 56.45 fF (at most 64)
   * - fanout
     - fast_1p32V_m40C
     - 0 pins over; worst _1378_/X 8 (at most 8)
   * - fanout
     - slow_1p08V_125C
     - 0 pins over; worst _1378_/X 8 (at most 8)
   * - fanout
     - typ_1p20V_25C
     - 0 pins over; worst _1378_/X 8 (at most 8)
   * - slew
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[6] 0.122 ns (at most 0.38)
   * - slew
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[6] 0.3602 ns (at most 0.5952)
   * - slew
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[6] 0.2048 ns (at most 0.476)

Static IR drop of each net at the workload, with its worst point:

.. list-table::
   :header-rows: 1

   * - Net
     - As printed
   * - VDD_AO
     - 0.28433 % (at most 1.6), 3.41 mV at input56212 (6.742, 72.155)
   * - VDD_PD
     - 0.302 % (at most 1.6), 3.62 mV at clkbuf_leaf_371_u_datapath__00813_ (143.98, 472.991)
   * - VSS
     - 0.97492 % (at most 1.6), 11.7 mV at output56545 (2017.4, 173.667)

Note of the run: static, with ideal supplies: VDD_AO at the 4 points of power.sources; VDD_PD at the 6 points of power.sources; VSS at the 6 points of power.sources.

The project's own checks, as printed::

    clocks: every tree and gated branch within 0.15 ns of the datapath tree at slow and fast
    tm2: 0 wide line pairs closer than 5.0 um over more than 50 um; closest pair beside a wide line 30.000 um (4.800 22.560 2024.640 52.560)
    antenna-strict: 0 markers on 0 gates, 0 over 1.1 times the limit, 0 without a ratio; no ratio reported
    spares: pd 79 clusters of 513 cells and 197 ties, worst of 5932 flip-flops 134.8 um (u_datapath.u_estimator.lane\[13\].u_lane.sum_e\[6\]$_DFF_PN0_ to spare_pd_62)
    spares: ao 13 clusters of 390 cells and 130 ties, worst of 422 flip-flops 114.4 um (u_regs.cfg_s_init\[12\]$_DFF_PP1_ to spare_ao_7)
    spares: 131 spare flip-flops, 408 ungated leaves, 7459 chain nets
    spares: pass
    spare reserve: 13 changes like release 1.6's, the farthest strip flip-flop from a free spare of its kind 128.6 um (sg13g2_mux2_1, spares_7.txt), 0 over 150 um
    gate-scan: PASS on build/flow/final.v, 3 s
    gate-reset: PASS on build/flow/final.v, 1 s
    gate-isolation: PASS on build/flow/final.v, 15 s
    gate-checks: 0 of 3 failed on build/flow/final.v
    PASS  workload  llr_write_latency_cycles 6, 41600 beats
    PASS  stalls    llr_write_latency_cycles 6, 20976 beats
    0 failed, limit 8 cycles
    Activ      global  33.67%  windows  31.98% (at 400, 553) to  36.47% (at 1200, 0)
    GatPoly    global  19.52%  windows  16.83% (at 400, 400) to  21.20% (at 1229, 0)
    Metal1     global  34.08%  windows  32.22% (at 400, 400) to  36.37% (at 1200, 0)
    Metal2     global  20.17%  windows  15.91% (at 1229, 0) to  24.60% (at 400, 553)
    Metal3     global  25.30%  windows  21.25% (at 1229, 0) to  30.38% (at 400, 553)
    Metal4     global  24.00%  windows  17.65% (at 1229, 0) to  29.67% (at 400, 553)
    Metal5     global  14.78%  windows  10.41% (at 1229, 553) to  19.06% (at 400, 0)
    TopMetal1  global  28.31%  windows  27.67% (at 1200, 0) to  29.65% (at 1229, 400)
    TopMetal2  global  26.23%  windows  25.96% (at 1229, 0) to  28.00% (at 400, 400)
    Activ      global  41.75%  windows  40.76% (at 1200, 553) to  45.00% (at 400, 400)
    GatPoly    global  19.52%  windows  16.83% (at 400, 400) to  21.20% (at 1229, 0)
    Metal1     global  41.84%  windows  40.75% (at 1229, 0) to  43.95% (at 400, 400)
    Metal2     global  37.57%  windows  33.29% (at 1200, 400) to  38.35% (at 400, 0)
    Metal3     global  37.15%  windows  32.46% (at 1200, 0) to  39.13% (at 400, 553)
    Metal4     global  38.85%  windows  35.71% (at 400, 400) to  39.91% (at 1229, 553)
    Metal5     global  48.22%  windows  40.23% (at 1200, 0) to  51.18% (at 800, 553)
    TopMetal1  global  28.31%  windows  27.67% (at 1200, 0) to  29.65% (at 1229, 400)
    TopMetal2  global  26.23%  windows  25.96% (at 1229, 0) to  28.00% (at 400, 400)
    current-density: 0 of 821599 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.716 on VSS Metal1 at 1892.82 98.26
    current-density: 0 of 821599 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.778 on VSS Metal1 at 1892.82 98.26
    gating: build/signoff/full: worst setup 1.033 ns (func, slow_1p08V_125C), worst hold 0.240 ns (func, fast_1p32V_m40C), 401 gates
    gating: build/signoff/grade125: worst setup 0.338 ns (func, slow_1p08V_125C), worst hold 0.240 ns (func, fast_1p32V_m40C), 401 gates
    timer agreement: worst setup at slow, u_datapath.u_count_store.CS0.u_macro to u_datapath.u_count_store.CS0.read_data[29]$_DFF_PN0_/D: flow +0.7543 ns, sign-off +0.7617 ns, apart -7.4 ps (limit 30 ps) ok
    timer agreement: worst hold at fast, u_datapath.u_estimator.lane[1].u_lane.sum_t[0]$_DFF_PN0_ to u_datapath.u_estimator.s2_posterior[3]$_DFF_PN0_/SCD: flow +0.0487 ns, sign-off +0.0476 ns, apart +1.1 ps (limit 30 ps) ok
    timer agreement: worst setup at slow, u_datapath.u_count_store.CS0.u_macro to u_datapath.u_count_store.CS0.read_data[29]$_DFF_PN0_/D: flow +0.0593 ns, sign-off +0.0667 ns, apart -7.4 ps (limit 30 ps) ok
    timer agreement: worst hold at fast, u_datapath.u_estimator.lane[1].u_lane.sum_t[0]$_DFF_PN0_ to u_datapath.u_estimator.s2_posterior[3]$_DFF_PN0_/SCD: flow +0.0487 ns, sign-off +0.0476 ns, apart +1.1 ps (limit 30 ps) ok
    115 MHz
    slow  core>cfg setup 1.508 hold 1.583  cfg>core setup 1.070 hold 1.006  clk_cfg may lead 1.006 ns, lag 1.070 ns
    typ   core>cfg setup 4.226 hold 0.992  cfg>core setup 2.254 hold 0.630  clk_cfg may lead 0.630 ns, lag 0.992 ns
    fast  core>cfg setup 5.766 hold 0.625  cfg>core setup 2.886 hold 0.426  clk_cfg may lead 0.426 ns, lag 0.625 ns
    125 MHz
    slow  core>cfg setup 0.813 hold 1.583  cfg>core setup 0.643 hold 1.006  clk_cfg may lead 0.813 ns, lag 0.643 ns
    typ   core>cfg setup 3.531 hold 0.992  cfg>core setup 1.906 hold 0.630  clk_cfg may lead 0.630 ns, lag 0.992 ns
    fast  core>cfg setup 5.071 hold 0.625  cfg>core setup 2.539 hold 0.426  clk_cfg may lead 0.426 ns, lag 0.625 ns
    phase window: clk_cfg may lead by 0.306 ns and lag by 0.507 ns at every corner of both grades
    fill timing: pass, no negative slack in 3 modes at 3 corners with the fill, and the phase window held
    fill timing: pass, no negative slack in 3 modes at 3 corners with the fill, and the phase window held


Sign-off at 125 MHz (signoff/ppmd_125.toml)
--------------------------------------------

Verdict and checks, as printed::

    SIGNOFF PASS ppmd_125: 31 passed; not applicable: rebuilt, levels, faults
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  crossings    6 of 6 items passed, 850 s
    PASS  frozen       3 of 3 items passed, 876 s
    PASS  lvs          12 of 12 items passed, 1181 s
    PASS  routing      6 of 6 items passed, 1243 s
    PASS  rtl          6 of 6 items passed, 1847 s
    PASS  placement    3 of 3 items passed, 1902 s
    PASS  antenna      1 of 1 items passed, 1933 s
    PASS  grid         9 of 9 items passed, 2020 s
    PASS  drc          3 of 3 items passed, 2219 s
    PASS  parasitics   3 of 3 items passed, 2262 s
    PASS  electrical   28 of 28 items passed, 2263 s
    PASS  corners      15 of 15 items passed, 2264 s
    PASS  slack        60 of 60 items passed, 2264 s
    PASS  coverage     3 of 3 items passed, 2265 s
    PASS  power        4 of 4 items passed, 2353 s
    PASS  bench        16 of 16 items passed, 2364 s
    PASS  macros       15 of 15 items passed, 2444 s
    PASS  ir           3 of 3 items passed, 2558 s
    PASS  clocks       24 of 24 items passed, 2912 s
    PASS  exceptions   3 of 3 items passed, 2912 s
    PASS  constrained  26 of 26 items passed, 2912 s
    PASS  sdc          30 of 30 items passed, 2914 s
    PASS  gatesim      24 of 24 items passed, 3344 s
    PASS  mutants      2 of 2 items passed, 3633 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

Worst setup paths of ``func`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.067
     - clk_core
     - ``u_datapath.u_count_store.CS0.u_macro``
     - ``u_datapath.u_count_store.CS0.read_data[29]$_DFF_PN0_``
   * - +0.097
     - clk_core
     - ``u_datapath.u_count_store.CS2.u_macro``
     - ``u_datapath.u_count_store.CS2.read_data[10]$_DFF_PN0_``
   * - +0.115
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``u_datapath.u_estimator.s2_posterior[3]$_DFF_PN0_``
   * - +0.128
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``u_datapath.u_estimator.s2_posterior[4]$_DFF_PN0_``
   * - +0.129
     - clk_core
     - ``u_datapath.u_count_store.CS2.u_macro``
     - ``u_datapath.u_count_store.CS2.read_data[11]$_DFF_PN0_``

Worst setup paths of ``pdoff`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.067
     - clk_core
     - ``u_datapath.u_count_store.CS0.u_macro``
     - ``u_datapath.u_count_store.CS0.read_data[29]$_DFF_PN0_``
   * - +0.097
     - clk_core
     - ``u_datapath.u_count_store.CS2.u_macro``
     - ``u_datapath.u_count_store.CS2.read_data[10]$_DFF_PN0_``
   * - +0.115
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``u_datapath.u_estimator.s2_posterior[3]$_DFF_PN0_``
   * - +0.128
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``u_datapath.u_estimator.s2_posterior[4]$_DFF_PN0_``
   * - +0.129
     - clk_core
     - ``u_datapath.u_count_store.CS2.u_macro``
     - ``u_datapath.u_count_store.CS2.read_data[11]$_DFF_PN0_``

Worst setup paths of ``shift`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +13.219
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``llr_data[19] (output port clocked by clk_core)``
   * - +13.225
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[2] (output port clocked by clk_core)``
   * - +13.242
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``llr_data[49] (output port clocked by clk_core)``
   * - +13.250
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[5] (output port clocked by clk_core)``
   * - +13.256
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``llr_data[16] (output port clocked by clk_core)``

Worst hold paths of ``func`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.048
     - clk_core
     - ``u_datapath.u_estimator.lane[1].u_lane.sum_t[0]$_DFF_PN0_``
     - ``u_datapath.u_estimator.s2_posterior[3]$_DFF_PN0_``
   * - +0.062
     - clk_core
     - ``u_datapath.u_weight_bank.shadow[322]$_DFF_PN0_``
     - ``u_datapath.u_count_store.CS0.read_data[3]$_DFF_PN0_``
   * - +0.070
     - clk_core
     - ``u_datapath.u_posterior_buffer.store_data[15]$_DFF_PN0_``
     - ``u_datapath.u_posterior_buffer.POST0.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_count_store.CS2.read_data[47]$_DFF_PN0_``
     - ``u_datapath.u_count_store.CS2.read_data[26]$_DFF_PN0_``
   * - +0.086
     - clk_core
     - ``u_datapath.u_posterior_buffer.POST0.read_data[33]$_DFF_PN0_``
     - ``u_datapath.acc_rdata[0]$_DFF_PN0_``

Worst hold paths of ``pdoff`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.048
     - clk_core
     - ``u_datapath.u_estimator.lane[1].u_lane.sum_t[0]$_DFF_PN0_``
     - ``u_datapath.u_estimator.s2_posterior[3]$_DFF_PN0_``
   * - +0.062
     - clk_core
     - ``u_datapath.u_weight_bank.shadow[322]$_DFF_PN0_``
     - ``u_datapath.u_count_store.CS0.read_data[3]$_DFF_PN0_``
   * - +0.070
     - clk_core
     - ``u_datapath.u_posterior_buffer.store_data[15]$_DFF_PN0_``
     - ``u_datapath.u_posterior_buffer.POST0.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_count_store.CS2.read_data[47]$_DFF_PN0_``
     - ``u_datapath.u_count_store.CS2.read_data[26]$_DFF_PN0_``
   * - +0.086
     - clk_core
     - ``u_datapath.u_posterior_buffer.POST0.read_data[33]$_DFF_PN0_``
     - ``u_datapath.acc_rdata[0]$_DFF_PN0_``

Worst hold paths of ``shift`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.048
     - clk_core
     - ``u_datapath.u_estimator.lane[1].u_lane.sum_t[0]$_DFF_PN0_``
     - ``u_datapath.u_estimator.s2_posterior[3]$_DFF_PN0_``
   * - +0.062
     - clk_core
     - ``u_datapath.u_weight_bank.shadow[322]$_DFF_PN0_``
     - ``u_datapath.u_count_store.CS0.read_data[3]$_DFF_PN0_``
   * - +0.070
     - clk_core
     - ``u_datapath.u_posterior_buffer.store_data[15]$_DFF_PN0_``
     - ``u_datapath.u_posterior_buffer.POST0.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_count_store.CS2.read_data[47]$_DFF_PN0_``
     - ``u_datapath.u_count_store.CS2.read_data[26]$_DFF_PN0_``
   * - +0.086
     - clk_core
     - ``u_datapath.u_posterior_buffer.POST0.read_data[33]$_DFF_PN0_``
     - ``u_datapath.acc_rdata[0]$_DFF_PN0_``

Worst items of the electrical check (the same in every mode unless the mode is named):

.. list-table::
   :header-rows: 1

   * - Item
     - Corner
     - As printed
   * - capacitance
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR1.u_macro/A_DOUT[18] 50.13 fF (at most 64)
   * - capacitance
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR1.u_macro/A_DOUT[18] 62.81 fF (at most 64)
   * - capacitance
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR1.u_macro/A_DOUT[18] 56.45 fF (at most 64)
   * - fanout
     - fast_1p32V_m40C
     - 0 pins over; worst _1378_/X 8 (at most 8)
   * - fanout
     - slow_1p08V_125C
     - 0 pins over; worst _1378_/X 8 (at most 8)
   * - fanout
     - typ_1p20V_25C
     - 0 pins over; worst _1378_/X 8 (at most 8)
   * - slew
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[6] 0.122 ns (at most 0.38)
   * - slew
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[6] 0.3602 ns (at most 0.5952)
   * - slew
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[6] 0.2048 ns (at most 0.476)

Static IR drop of each net at the workload, with its worst point:

.. list-table::
   :header-rows: 1

   * - Net
     - As printed
   * - VDD_AO
     - 0.309 % (at most 1.6), 3.71 mV at input56212 (6.742, 72.155)
   * - VDD_PD
     - 0.32817 % (at most 1.6), 3.94 mV at clkbuf_leaf_371_u_datapath__00813_ (143.98, 472.991)
   * - VSS
     - 1.0596 % (at most 1.6), 12.7 mV at output56545 (2017.4, 173.667)

Note of the run: static, with ideal supplies: VDD_AO at the 4 points of power.sources; VDD_PD at the 6 points of power.sources; VSS at the 6 points of power.sources.


The extra rules
---------------

As printed::

    signoff 1.6d: ppmd (block, ihp-sg13g2); logs in /var/cache/ppmd-rel110/signoff/extra
    PASS  drc          3 of 3 items passed, 2107 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    SIGNOFF PARTIAL ppmd (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    	Elapsed (wall clock) time (h:mm:ss or m:ss): 35:09.40
    	Maximum resident set size (kbytes): 3139380

::

    signoff 1.6d: ppmd_125 (block, ihp-sg13g2); logs in /var/cache/ppmd-rel110/signoff/extra125
    PASS  drc          3 of 3 items passed, 4477 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    SIGNOFF PARTIAL ppmd_125 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    	Elapsed (wall clock) time (h:mm:ss or m:ss): 1:14:39
    	Maximum resident set size (kbytes): 6011484

Not run
-------

Dynamic IR drop, glitch power, DRC and LVS inside the SRAMs, and any IEEE 1801 reader on the UPF.
The recording runs were not repeated, since the layout and its sign-off figures are release 1.9's;
the record check held both grades' figures to them.
