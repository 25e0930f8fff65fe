Release 1.8
===========

Release 1.8 is commit a68ccba: release 1.7's logic, interface revision 1.4, laid out anew in an
outline 15% smaller (2029.44 x 1353.24 um, 2,746,321 um2), with release 1.7's pins on the same edges
in the same order, filled on Activ and Metal1 to Metal5, and signed off at 115 MHz and at 125 MHz.
``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of that commit with ``build/`` linked to
an empty folder. It rebuilt release 1.7's layout from history and held it to row ``1.7/final.def``,
built this tree's layout from synthesis to GDS and its fill, held the IR analysis's supply sources to
the layout's taps, ran both grades' sign-off of the filled GDS side by side with ``--release``, ran
the kit's extra DRC rules on the same GDS in a run of each grade of its own without the release bars,
and then the project's own checks and the planted faults of the checks that read the finished runs.
``make handoff`` then ran on the same build with the hand-off scripts of commit 194c042, whose UPF
writer passes an antenna diode on the always-on side of a switched net; the release commit's writer
had stopped on one in a hand-off of the recording runs' build.

- ``signoff/ppmd.toml`` (115 MHz): **SIGNOFF PASS**, 32 passed, the 13 planted faults and the record
  among them.
- ``signoff/ppmd_125.toml`` (125 MHz): **SIGNOFF PASS**, 31 passed.
- The extra rules, ``signoff run signoff/ppmd.toml --only drc`` and the same for
  ``signoff/ppmd_125.toml``: ``drc`` passed in both (SIGNOFF PARTIAL, as ``--only`` prints).
- The own checks, the gate-level simulations, the latency harness and the four planted faults of
  the checks that read the finished runs passed, and ``make signoff`` exited 0.

The final DEF has the SHA-256 ``2ad0d998634cf7ab6817c10de09ba663613af407502a14ffd331b7bd4e853da8``,
row ``1.8/final.def`` of ``runs/release_layouts.sha256``; the layout of the recording runs at commit
03b8ec3 had the same.

The release run took 97 minutes (5,820 s). The two grades' sign-offs took 53 and 42 minutes (10.3 and
10.1 GB peak), the extra rules' runs 23 minutes at 4 threads (3.2 GB peak) and 50 minutes at 2
threads (6.0 GB peak), and ``make handoff`` 6.5 minutes. The testbench's runs took 24.6 s (115 MHz)
and 25.2 s (125 MHz) in sign-off. Every figure of both runs' reports equals the recording runs' but
the testbench's time (22.2 and 23.4 s there).

The layout
----------

The outline, the floorplan derived for it and the attempts that led to this layout are in the area
recovery record (``runs/area_recovery.rst``) and the floorplan manual (PPMD floorplan and power grid,
Outline and Macros). Against release 1.7's scripts the release changes the outline, the macro places
(the log tables on the posterior row, the count store channel at 100 um, the south block's gaps at
140 um and its east escape at 110 um, the count store's upper gap at the two halos), the pins' places
along the same edges, Metal2's held-back capacity in global routing (30%), the strip's spare clusters
(centred on the strip), the placement repairs (off the wide nets' trees), a chain of buffers at the
datapath reset tree's root (9 buffers, removal at fast from -0.223 to +0.130 ns), the ECO round's
sizing of the weak inverters and buffers that its repair leaves on failing paths (17 cells), the
Activ fill (4.8 um cells, 1.1 um from the cells), the decoupling cells' mix, and the Metal2 and Metal3
fill (0.6 um from the wires).

The figures of the layout were recorded with ``--record`` in runs of their own on commit 03b8ec3
(both SIGNOFF PASS), and ``runs/signoff.csv`` was committed before the release run (commit 3a18456),
since a release run may not write them and the die, core, wire length, power and slack all moved by
more than the record check's 2%.

Sign-off at 115 MHz (signoff/ppmd.toml)
----------------------------------------

Verdict and checks, as printed::

    SIGNOFF PASS ppmd: 32 passed; not applicable: rebuilt, levels
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  antenna      1 of 1 items passed, 43 s
    PASS  crossings    6 of 6 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  placement    3 of 3 items passed, 70 s
    PASS  frozen       1 of 1 items passed, 178 s
    PASS  grid         9 of 9 items passed, 476 s
    PASS  routing      6 of 6 items passed, 513 s
    PASS  rtl          6 of 6 items passed, 549 s
    PASS  lvs          12 of 12 items passed, 690 s
    PASS  parasitics   3 of 3 items passed, 723 s
    PASS  corners      15 of 15 items passed, 724 s
    PASS  electrical   28 of 28 items passed, 724 s
    PASS  slack        60 of 60 items passed, 724 s
    PASS  power        4 of 4 items passed, 1018 s
    PASS  coverage     3 of 3 items passed, 1020 s
    PASS  drc          3 of 3 items passed, 1150 s
    PASS  bench        16 of 16 items passed, 1151 s
    PASS  macros       15 of 15 items passed, 1240 s
    PASS  ir           3 of 3 items passed, 1248 s
    PASS  exceptions   3 of 3 items passed, 1285 s
    PASS  constrained  26 of 26 items passed, 1285 s
    PASS  clocks       24 of 24 items passed, 1285 s
    PASS  sdc          30 of 30 items passed, 1286 s
    PASS  gatesim      24 of 24 items passed, 1763 s
    PASS  mutants      2 of 2 items passed, 1914 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       13 of 13 items passed, 1281 s
    PASS  record       19 of 19 items passed, 0 s

Worst setup paths of ``func`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.806
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``scan_out[3] (output port clocked by clk_core)``
   * - +0.815
     - clk_core
     - ``post_valid (input port clocked by clk_core)``
     - ``u_datapath.u_posterior_buffer.post_ready$_DFF_PN0_``
   * - +0.825
     - clk_core
     - ``post_valid (input port clocked by clk_core)``
     - ``u_datapath.u_posterior_buffer.owed[15]$_DFF_PN0_``
   * - +0.829
     - clk_core
     - ``u_datapath.u_count_store.CS1.u_macro``
     - ``u_datapath.u_count_store.CS1.read_data[45]$_DFF_PN0_``
   * - +0.844
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[6]$_DFF_PN0_``

Worst setup paths of ``pdoff`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.815
     - clk_core
     - ``post_valid (input port clocked by clk_core)``
     - ``u_datapath.u_posterior_buffer.post_ready$_DFF_PN0_``
   * - +0.825
     - clk_core
     - ``post_valid (input port clocked by clk_core)``
     - ``u_datapath.u_posterior_buffer.owed[15]$_DFF_PN0_``
   * - +0.829
     - clk_core
     - ``u_datapath.u_count_store.CS1.u_macro``
     - ``u_datapath.u_count_store.CS1.read_data[45]$_DFF_PN0_``
   * - +0.844
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[6]$_DFF_PN0_``
   * - +0.845
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[23]$_DFF_PN0_``

Worst setup paths of ``shift`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +12.153
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[3] (output port clocked by clk_core)``
   * - +12.465
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[2] (output port clocked by clk_core)``
   * - +12.585
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[4] (output port clocked by clk_core)``
   * - +12.613
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[1] (output port clocked by clk_core)``
   * - +12.678
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[7] (output port clocked by clk_core)``

Worst hold paths of ``func`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.062
     - clk_core
     - ``u_datapath.u_ingress.beat_slot[2]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.065
     - clk_core
     - ``u_datapath.u_llr_buffer.fill_pointer[2]$_DFFE_PN0P_``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[0]$_DFF_PN0_``
   * - +0.066
     - clk_core
     - ``u_datapath.u_posterior_buffer.store_data[2]$_DFF_PN0_``
     - ``u_datapath.u_posterior_buffer.POST0.u_macro``
   * - +0.067
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[44]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.069
     - clk_core
     - ``u_datapath.u_combiner.llr_write_odd$_DFF_PN0_``
     - ``u_datapath.u_llr_buffer.LLR1.u_macro``

Worst hold paths of ``pdoff`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.062
     - clk_core
     - ``u_datapath.u_ingress.beat_slot[2]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.065
     - clk_core
     - ``u_datapath.u_llr_buffer.fill_pointer[2]$_DFFE_PN0P_``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[0]$_DFF_PN0_``
   * - +0.066
     - clk_core
     - ``u_datapath.u_posterior_buffer.store_data[2]$_DFF_PN0_``
     - ``u_datapath.u_posterior_buffer.POST0.u_macro``
   * - +0.067
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[44]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.069
     - clk_core
     - ``u_datapath.u_combiner.llr_write_odd$_DFF_PN0_``
     - ``u_datapath.u_llr_buffer.LLR1.u_macro``

Worst hold paths of ``shift`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.062
     - clk_core
     - ``u_datapath.u_ingress.beat_slot[2]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.065
     - clk_core
     - ``u_datapath.u_llr_buffer.fill_pointer[2]$_DFFE_PN0P_``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[0]$_DFF_PN0_``
   * - +0.066
     - clk_core
     - ``u_datapath.u_posterior_buffer.store_data[2]$_DFF_PN0_``
     - ``u_datapath.u_posterior_buffer.POST0.u_macro``
   * - +0.067
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[44]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.069
     - clk_core
     - ``u_datapath.u_combiner.llr_write_odd$_DFF_PN0_``
     - ``u_datapath.u_llr_buffer.LLR1.u_macro``

Worst items of the electrical check (the same in every mode unless the mode is named):

.. list-table::
   :header-rows: 1

   * - Item
     - Corner
     - As printed
   * - capacitance
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR1.u_macro/A_DOUT[4] 35.22 fF (at most 64)
   * - capacitance
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR1.u_macro/A_DOUT[4] 43.62 fF (at most 64)
   * - capacitance
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR1.u_macro/A_DOUT[4] 39.4 fF (at most 64)
   * - fanout
     - fast_1p32V_m40C
     - 0 pins over; worst _0945_/X 8 (at most 8)
   * - fanout
     - slow_1p08V_125C
     - 0 pins over; worst _0945_/X 8 (at most 8)
   * - fanout
     - typ_1p20V_25C
     - 0 pins over; worst _0945_/X 8 (at most 8)
   * - slew
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[5] 0.1323 ns (at most 0.38)
   * - slew
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[5] 0.3919 ns (at most 0.5952)
   * - slew
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[5] 0.2232 ns (at most 0.476)

Static IR drop of each net at the workload, with its worst point:

.. list-table::
   :header-rows: 1

   * - Net
     - As printed
   * - VDD_AO
     - 0.3015 % (at most 1.6), 3.62 mV at input43982 (5.73, 94.667)
   * - VDD_PD
     - 0.29592 % (at most 1.6), 3.55 mV at u_datapath.u_estimator.lane[7].u_lane.sum_e[10]$_DFF_PN0_ (1959.31, 993.648)
   * - VSS
     - 0.63933 % (at most 1.6), 7.67 mV at hold56069 (2023.64, 136.292)

Note of the run: static, with ideal supplies: VDD_AO at the 4 points of power.sources; VDD_PD at the 6 points of power.sources; VSS at the 6 points of power.sources.

The project's own checks, as printed::

    clocks: every tree and gated branch within 0.15 ns of the datapath tree at slow and fast
    tm2: 0 wide line pairs closer than 5.0 um over more than 50 um; closest pair beside a wide line 30.000 um (4.800 22.560 2024.640 52.560)
    antenna-strict: 0 markers on 0 gates, 0 over 1.1 times the limit, 0 without a ratio; no ratio reported
    spares: pd 79 clusters of 513 cells and 197 ties, worst of 5938 flip-flops 135.3 um (u_datapath.u_estimator.lane\[12\].u_lane.acc_e\[5\]$_DFF_PN0_ to spare_pd_62)
    spares: ao 13 clusters of 390 cells and 130 ties, worst of 422 flip-flops 114.9 um (u_regs.write_data\[21\]$_DFFE_PP0P_ to spare_ao_11)
    spares: 131 spare flip-flops, 406 ungated leaves, 7331 chain nets
    spares: pass
    spare reserve: 13 changes like release 1.6's, the farthest strip flip-flop from a free spare of its kind 127.9 um (sg13g2_a21oi_1, spares_0.txt), 0 over 150 um
    gate-scan: PASS on build/flow/final.v, 2 s
    gate-reset: PASS on build/flow/final.v, 1 s
    gate-isolation: PASS on build/flow/final.v, 9 s
    gate-checks: 0 of 3 failed on build/flow/final.v
    PASS  workload  llr_write_latency_cycles 6, 41600 beats
    PASS  stalls    llr_write_latency_cycles 6, 20976 beats
    0 failed, limit 8 cycles
    Activ      global  33.69%  windows  32.00% (at 400, 553) to  36.50% (at 1200, 0)
    GatPoly    global  19.52%  windows  16.80% (at 400, 400) to  21.57% (at 1229, 0)
    Metal1     global  34.19%  windows  32.31% (at 400, 400) to  36.56% (at 1200, 0)
    Metal2     global  19.93%  windows  15.54% (at 1229, 0) to  24.16% (at 400, 553)
    Metal3     global  25.26%  windows  21.73% (at 1229, 0) to  30.00% (at 400, 553)
    Metal4     global  24.01%  windows  17.66% (at 1229, 0) to  29.74% (at 400, 553)
    Metal5     global  14.72%  windows  10.91% (at 1229, 553) to  18.96% (at 400, 0)
    TopMetal1  global  28.31%  windows  27.67% (at 1200, 0) to  29.65% (at 1229, 400)
    TopMetal2  global  26.23%  windows  25.96% (at 1229, 0) to  28.00% (at 400, 400)
    Activ      global  41.76%  windows  40.79% (at 1200, 553) to  45.02% (at 400, 400)
    GatPoly    global  19.52%  windows  16.80% (at 400, 400) to  21.57% (at 1229, 0)
    Metal1     global  41.90%  windows  40.89% (at 1229, 0) to  43.91% (at 400, 400)
    Metal2     global  38.41%  windows  34.56% (at 1200, 400) to  37.87% (at 400, 553)
    Metal3     global  37.42%  windows  32.90% (at 1200, 0) to  39.71% (at 400, 553)
    Metal4     global  39.93%  windows  36.16% (at 400, 0) to  40.55% (at 400, 553)
    Metal5     global  47.78%  windows  40.19% (at 1229, 0) to  50.96% (at 800, 553)
    TopMetal1  global  28.31%  windows  27.67% (at 1200, 0) to  29.65% (at 1229, 400)
    TopMetal2  global  26.23%  windows  25.96% (at 1229, 0) to  28.00% (at 400, 400)
    current-density: 0 of 825107 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.550 on VSS Metal1 at 1974.04 98.22
    current-density: 0 of 825107 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.598 on VSS Metal1 at 1974.04 98.22
    gating: build/signoff/full: worst setup 1.500 ns (func, slow_1p08V_125C), worst hold 0.274 ns (shift, fast_1p32V_m40C), 417 gates
    gating: build/signoff/grade125: worst setup 0.805 ns (func, slow_1p08V_125C), worst hold 0.274 ns (shift, fast_1p32V_m40C), 417 gates
    timer agreement: worst setup at slow, u_datapath.u_count_store.CS1.u_macro to u_datapath.u_count_store.CS1.read_data[45]$_DFF_PN0_/D: flow +0.8188 ns, sign-off +0.8285 ns, apart -9.7 ps (limit 30 ps) ok
    timer agreement: worst hold at fast, u_datapath.u_ingress.beat_slot[2]$_DFFE_PN0P_ to u_datapath.u_count_store.CS1.u_macro/A_ADDR[2]: flow +0.0608 ns, sign-off +0.0620 ns, apart -1.2 ps (limit 30 ps) ok
    timer agreement: worst setup at slow, u_datapath.u_count_store.CS1.u_macro to u_datapath.u_count_store.CS1.read_data[45]$_DFF_PN0_/D: flow +0.1238 ns, sign-off +0.1335 ns, apart -9.7 ps (limit 30 ps) ok
    timer agreement: worst hold at fast, u_datapath.u_ingress.beat_slot[2]$_DFFE_PN0P_ to u_datapath.u_count_store.CS1.u_macro/A_ADDR[2]: flow +0.0608 ns, sign-off +0.0620 ns, apart -1.2 ps (limit 30 ps) ok
    115 MHz
    slow  core>cfg setup 1.652 hold 1.755  cfg>core setup 1.143 hold 1.174  clk_cfg may lead 1.174 ns, lag 1.143 ns
    typ   core>cfg setup 4.245 hold 1.082  cfg>core setup 2.296 hold 0.708  clk_cfg may lead 0.708 ns, lag 1.082 ns
    fast  core>cfg setup 5.740 hold 0.678  cfg>core setup 2.915 hold 0.454  clk_cfg may lead 0.454 ns, lag 0.678 ns
    125 MHz
    slow  core>cfg setup 0.957 hold 1.755  cfg>core setup 0.658 hold 1.174  clk_cfg may lead 0.957 ns, lag 0.658 ns
    typ   core>cfg setup 3.550 hold 1.082  cfg>core setup 1.897 hold 0.708  clk_cfg may lead 0.708 ns, lag 1.082 ns
    fast  core>cfg setup 5.045 hold 0.678  cfg>core setup 2.567 hold 0.454  clk_cfg may lead 0.454 ns, lag 0.678 ns
    phase window: clk_cfg may lead by 0.306 ns and lag by 0.507 ns at every corner of both grades
    fill timing: pass, no negative slack in 3 modes at 3 corners with the fill, and the phase window held
    fill timing: pass, no negative slack in 3 modes at 3 corners with the fill, and the phase window held

Sign-off at 125 MHz (signoff/ppmd_125.toml)
--------------------------------------------

Verdict and checks, as printed::

    SIGNOFF PASS ppmd_125: 31 passed; not applicable: rebuilt, levels, faults
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  placement    3 of 3 items passed, 73 s
    PASS  antenna      1 of 1 items passed, 90 s
    PASS  frozen       1 of 1 items passed, 142 s
    PASS  crossings    6 of 6 items passed, 176 s
    PASS  grid         9 of 9 items passed, 399 s
    PASS  rtl          6 of 6 items passed, 662 s
    PASS  lvs          12 of 12 items passed, 830 s
    PASS  drc          3 of 3 items passed, 1323 s
    PASS  routing      6 of 6 items passed, 1412 s
    PASS  bench        16 of 16 items passed, 1452 s
    PASS  parasitics   3 of 3 items passed, 1453 s
    PASS  electrical   28 of 28 items passed, 1454 s
    PASS  corners      15 of 15 items passed, 1454 s
    PASS  slack        60 of 60 items passed, 1454 s
    PASS  power        4 of 4 items passed, 1468 s
    PASS  coverage     3 of 3 items passed, 1493 s
    PASS  macros       15 of 15 items passed, 1598 s
    PASS  ir           3 of 3 items passed, 1607 s
    PASS  clocks       24 of 24 items passed, 2196 s
    PASS  exceptions   3 of 3 items passed, 2196 s
    PASS  constrained  26 of 26 items passed, 2196 s
    PASS  sdc          30 of 30 items passed, 2197 s
    PASS  gatesim      24 of 24 items passed, 2374 s
    PASS  mutants      2 of 2 items passed, 2531 s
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
   * - +0.120
     - clk_core
     - ``post_valid (input port clocked by clk_core)``
     - ``u_datapath.u_posterior_buffer.post_ready$_DFF_PN0_``
   * - +0.130
     - clk_core
     - ``post_valid (input port clocked by clk_core)``
     - ``u_datapath.u_posterior_buffer.owed[15]$_DFF_PN0_``
   * - +0.134
     - clk_core
     - ``u_datapath.u_count_store.CS1.u_macro``
     - ``u_datapath.u_count_store.CS1.read_data[45]$_DFF_PN0_``
   * - +0.149
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[6]$_DFF_PN0_``
   * - +0.150
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[23]$_DFF_PN0_``

Worst setup paths of ``pdoff`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.120
     - clk_core
     - ``post_valid (input port clocked by clk_core)``
     - ``u_datapath.u_posterior_buffer.post_ready$_DFF_PN0_``
   * - +0.130
     - clk_core
     - ``post_valid (input port clocked by clk_core)``
     - ``u_datapath.u_posterior_buffer.owed[15]$_DFF_PN0_``
   * - +0.134
     - clk_core
     - ``u_datapath.u_count_store.CS1.u_macro``
     - ``u_datapath.u_count_store.CS1.read_data[45]$_DFF_PN0_``
   * - +0.149
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[6]$_DFF_PN0_``
   * - +0.150
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[23]$_DFF_PN0_``

Worst setup paths of ``shift`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +12.153
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[3] (output port clocked by clk_core)``
   * - +12.465
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[2] (output port clocked by clk_core)``
   * - +12.585
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[4] (output port clocked by clk_core)``
   * - +12.613
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[1] (output port clocked by clk_core)``
   * - +12.678
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[7] (output port clocked by clk_core)``

Worst hold paths of ``func`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.062
     - clk_core
     - ``u_datapath.u_ingress.beat_slot[2]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.065
     - clk_core
     - ``u_datapath.u_llr_buffer.fill_pointer[2]$_DFFE_PN0P_``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[0]$_DFF_PN0_``
   * - +0.066
     - clk_core
     - ``u_datapath.u_posterior_buffer.store_data[2]$_DFF_PN0_``
     - ``u_datapath.u_posterior_buffer.POST0.u_macro``
   * - +0.067
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[44]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.069
     - clk_core
     - ``u_datapath.u_combiner.llr_write_odd$_DFF_PN0_``
     - ``u_datapath.u_llr_buffer.LLR1.u_macro``

Worst hold paths of ``pdoff`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.062
     - clk_core
     - ``u_datapath.u_ingress.beat_slot[2]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.065
     - clk_core
     - ``u_datapath.u_llr_buffer.fill_pointer[2]$_DFFE_PN0P_``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[0]$_DFF_PN0_``
   * - +0.066
     - clk_core
     - ``u_datapath.u_posterior_buffer.store_data[2]$_DFF_PN0_``
     - ``u_datapath.u_posterior_buffer.POST0.u_macro``
   * - +0.067
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[44]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.069
     - clk_core
     - ``u_datapath.u_combiner.llr_write_odd$_DFF_PN0_``
     - ``u_datapath.u_llr_buffer.LLR1.u_macro``

Worst hold paths of ``shift`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.062
     - clk_core
     - ``u_datapath.u_ingress.beat_slot[2]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.065
     - clk_core
     - ``u_datapath.u_llr_buffer.fill_pointer[2]$_DFFE_PN0P_``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[0]$_DFF_PN0_``
   * - +0.066
     - clk_core
     - ``u_datapath.u_posterior_buffer.store_data[2]$_DFF_PN0_``
     - ``u_datapath.u_posterior_buffer.POST0.u_macro``
   * - +0.067
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[44]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.069
     - clk_core
     - ``u_datapath.u_combiner.llr_write_odd$_DFF_PN0_``
     - ``u_datapath.u_llr_buffer.LLR1.u_macro``

Worst items of the electrical check (the same in every mode unless the mode is named):

.. list-table::
   :header-rows: 1

   * - Item
     - Corner
     - As printed
   * - capacitance
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR1.u_macro/A_DOUT[4] 35.22 fF (at most 64)
   * - capacitance
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR1.u_macro/A_DOUT[4] 43.62 fF (at most 64)
   * - capacitance
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR1.u_macro/A_DOUT[4] 39.4 fF (at most 64)
   * - fanout
     - fast_1p32V_m40C
     - 0 pins over; worst _0945_/X 8 (at most 8)
   * - fanout
     - slow_1p08V_125C
     - 0 pins over; worst _0945_/X 8 (at most 8)
   * - fanout
     - typ_1p20V_25C
     - 0 pins over; worst _0945_/X 8 (at most 8)
   * - slew
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[5] 0.1323 ns (at most 0.38)
   * - slew
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[5] 0.3919 ns (at most 0.5952)
   * - slew
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[5] 0.2232 ns (at most 0.476)

Static IR drop of each net at the workload, with its worst point:

.. list-table::
   :header-rows: 1

   * - Net
     - As printed
   * - VDD_AO
     - 0.32775 % (at most 1.6), 3.93 mV at input43982 (5.73, 94.667)
   * - VDD_PD
     - 0.32158 % (at most 1.6), 3.86 mV at u_datapath.u_estimator.lane[7].u_lane.sum_e[10]$_DFF_PN0_ (1959.31, 993.648)
   * - VSS
     - 0.69483 % (at most 1.6), 8.34 mV at hold56069 (2023.64, 136.292)

Note of the run: static, with ideal supplies: VDD_AO at the 4 points of power.sources; VDD_PD at the 6 points of power.sources; VSS at the 6 points of power.sources.

Extra rules, as printed
-----------------------

At 115 MHz, 4 threads::

    signoff 1.6d: ppmd (block, ihp-sg13g2); logs in /var/cache/ppmd-rel18/signoff/extra
    PASS  drc          3 of 3 items passed, 1395 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    SIGNOFF PARTIAL ppmd (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    	Elapsed (wall clock) time (h:mm:ss or m:ss): 23:17.05
    	Maximum resident set size (kbytes): 3236072

At 125 MHz, 2 threads::

    signoff 1.6d: ppmd_125 (block, ihp-sg13g2); logs in /var/cache/ppmd-rel18/signoff/extra125
    PASS  drc          3 of 3 items passed, 3012 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    SIGNOFF PARTIAL ppmd_125 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    	Elapsed (wall clock) time (h:mm:ss or m:ss): 50:13.90
    	Maximum resident set size (kbytes): 6001156

Hand-off
--------

``make handoff`` on the release build, with the scripts of commit 194c042, wrote both grades' views
from the filled layout and passed every view's check and the port timing in 6.5 minutes::

    abstract: build/handoff/ppmd.lef, macro ppmd, 2029.44 by 1353.24 um
    abstract: 733 signal pins, 3 supply pins, 0 faults
    supplies: build/handoff/ppmd_supplies.v, 72115 instances, 144242 supply pins
    supplies: 0 faults
    handoff upf: 181 clamps to 0, 1 to 1, enabled by clamp_enable high from u_clamp_enable (sg13g2_nor2b_2)
    upf: 0 faults
    port slack: largest difference from the expected 0.8 ps, limit 10.0 ps

The Liberty in a wrapper came within 26.4 ps of flat timing at 125 MHz and 39.1 ps at 115 MHz (on
``scan_in``, limit 50 ps). The release commit's UPF writer had stopped on a hand-off of the recording
runs' build (``net48391 runs from VDD_PD to ANTENNA_3 (sg13g2_antennanp), which is no clamp``): the
router had put an antenna diode beside a switched net's pin on the always-on side. A diode has no
gate, and the isolation check already passes such a load, so the writer now passes it too (commit
194c042), and that hand-off then passed. The views equal those of that hand-off (the IR, power,
phase, spare and scan-chain reports and the abstract compared byte for byte), but for the fill's
summary, whose densities before the fill that hand-off had read from an earlier layout's report.

Not run or open
---------------

- Dynamic IR drop, which would show what the smaller VDD_PD decoupling (0.472 nF, 0.20 of one edge's
  charge at 5% droop, against 0.65 at release 1.7) costs, and glitch power.
- DRC and LVS inside the SRAMs (black boxes). No IEEE 1801 reader has read the UPF.
- The south edge's first pin stands 19.20 um from the west corner, under the 20 um of earlier
  releases.
