Release 1.6
===========

Release 1.6 is commit 87485f9: interface revision 1.4, the ``INIT_DONE`` interrupt, made as a
metal-only change on release 1.5's routed layout (``runs/eco_init_irq.rst``). ``make signoff
SIGNOFF_FLAGS=--release ECO_FLAGS=`` ran on a fresh clone of that commit with ``build/`` linked to an
empty folder. It rebuilt release 1.4's layout from history, built release 1.5's layout from synthesis
to GDS and held its final DEF to release 1.5's recorded hash, made the change on it, ran the four
sign-offs side by side, release 1.5's two with ``--release`` and the change's two without, and then
the project's own checks on both layouts. ``make handoff`` ran after it on the same build.

- ``signoff/ppmd.toml`` (release 1.5's layout, 115 MHz): **SIGNOFF PASS**, 32 passed, the 12 planted
  faults and the record among them.
- ``signoff/ppmd_125.toml`` (release 1.5's layout, 125 MHz): **SIGNOFF PASS**, 31 passed.
- ``signoff/ppmd_eco.toml`` (the change, 115 MHz): **SIGNOFF OPEN**, 31 passed, the 13 planted faults
  and the record among them, and ``frozen`` open on its pending Metal1 item.
- ``signoff/ppmd_eco_125.toml`` (the change, 125 MHz): **SIGNOFF OPEN**, 30 passed, ``frozen`` open
  on the same item.

The pending item is a fault of the sign-off command, which takes every Via1 as a change of Metal1
too, so that no change on Via1 and above can pass it (``signoff/pending``). ``make eco-masks``
stands in for it and passed. Release 1.6 is therefore not signed off. Every own check passed on both
layouts, and ``make signoff`` exited 0.

The release run took 97 minutes. Release 1.4's rebuild, release 1.5's flow and the change's copy,
synthesis and layout took 4 minutes together. The four sign-off runs went side by side at 4, 3, 4
and 3 threads, and wrote their reports 42 (release 1.5 at 125 MHz), 55 (release 1.5 at 115 MHz), 60
(the change at 125 MHz) and 72 minutes (the change at 115 MHz) after the change's layout was made.
The own checks of release 1.5's layout ran beside them. The change's own checks started once both of
its runs had ended and took the last 21 minutes, most of them the stricter antenna deck and the mask
comparison.

Layouts
-------

``make release-1.4`` rebuilt release 1.4's layout with its own row (``1.4/final.def: OK``).
``make check-release-1.5`` then held the rebuilt base to row ``1.5/final.def``::

    build/flow/final.def: OK

The change's final DEF has the SHA-256
``7930a21957920d5adfd2bbf1bdebb3a7240d2d282ebddf8fcafc42da842988de``, that of the recorded runs'
layout, and is row ``1.6/eco.def`` of ``runs/release_layouts.sha256``.

Release 1.5 at 115 MHz (signoff/ppmd.toml)
------------------------------------------

Verdict and checks, as printed::

    SIGNOFF PASS ppmd: 32 passed; not applicable: rebuilt, levels
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  placement    3 of 3 items passed, 93 s
    PASS  crossings    6 of 6 items passed, 114 s
    PASS  frozen       3 of 3 items passed, 168 s
    PASS  grid         9 of 9 items passed, 238 s
    PASS  drc          3 of 3 items passed, 749 s
    PASS  lvs          12 of 12 items passed, 938 s
    PASS  routing      6 of 6 items passed, 1023 s
    PASS  rtl          6 of 6 items passed, 1042 s
    PASS  bench        16 of 16 items passed, 1058 s
    PASS  parasitics   3 of 3 items passed, 1068 s
    PASS  electrical   28 of 28 items passed, 1068 s
    PASS  corners      15 of 15 items passed, 1070 s
    PASS  coverage     3 of 3 items passed, 1070 s
    PASS  slack        60 of 60 items passed, 1070 s
    PASS  power        4 of 4 items passed, 1078 s
    PASS  macros       15 of 15 items passed, 1107 s
    PASS  ir           3 of 3 items passed, 1253 s
    PASS  exceptions   3 of 3 items passed, 1331 s
    PASS  constrained  26 of 26 items passed, 1331 s
    PASS  clocks       24 of 24 items passed, 1331 s
    PASS  sdc          30 of 30 items passed, 1332 s
    PASS  gatesim      24 of 24 items passed, 1812 s
    PASS  mutants      2 of 2 items passed, 1927 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       12 of 12 items passed, 1394 s
    PASS  record       19 of 19 items passed, 0 s

Worst setup paths of ``func`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.626
     - clk_core
     - ``u_core_rst.stage2$_DFF_P_``
     - ``scan_out[13] (output port clocked by clk_core)``
   * - +0.691
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``scan_out[0] (output port clocked by clk_core)``
   * - +0.766
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[37]$_DFF_PN0_``
   * - +0.772
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[17]$_DFF_PN0_``
   * - +0.793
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
   * - +0.626
     - clk_core
     - ``u_core_rst.stage2$_DFF_P_``
     - ``scan_out[13] (output port clocked by clk_core)``
   * - +0.766
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[37]$_DFF_PN0_``
   * - +0.772
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[17]$_DFF_PN0_``
   * - +0.793
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[23]$_DFF_PN0_``
   * - +0.799
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[26]$_DFF_PN0_``

Worst setup paths of ``shift`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +14.001
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[0] (output port clocked by clk_core)``
   * - +14.124
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[5] (output port clocked by clk_core)``
   * - +14.164
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[3] (output port clocked by clk_core)``
   * - +14.182
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[4] (output port clocked by clk_core)``
   * - +14.189
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``llr_data[53] (output port clocked by clk_core)``

Worst hold paths of ``func`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.059
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.076
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_weight_unit.mantissa_d[5]$_DFF_PN0_``
     - ``u_datapath.u_weight_unit.LT1.u_macro``

Worst hold paths of ``pdoff`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.059
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.076
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_weight_unit.mantissa_d[5]$_DFF_PN0_``
     - ``u_datapath.u_weight_unit.LT1.u_macro``

Worst hold paths of ``shift`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.059
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.076
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_weight_unit.mantissa_d[5]$_DFF_PN0_``
     - ``u_datapath.u_weight_unit.LT1.u_macro``

Worst items of the electrical check (the same in every mode unless the mode is named):

.. list-table::
   :header-rows: 1

   * - Item
     - Corner
     - As printed
   * - capacitance
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_estimator.MEAN0.u_macro/A_DOUT[63] 38.45 fF (at most 64)
   * - capacitance
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_estimator.MEAN0.u_macro/A_DOUT[63] 47.72 fF (at most 64)
   * - capacitance
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_estimator.MEAN0.u_macro/A_DOUT[63] 43.07 fF (at most 64)
   * - fanout
     - fast_1p32V_m40C
     - 0 pins over; worst _1140_/Y 8 (at most 8)
   * - fanout
     - slow_1p08V_125C
     - 0 pins over; worst _1140_/Y 8 (at most 8)
   * - fanout
     - typ_1p20V_25C
     - 0 pins over; worst _1140_/Y 8 (at most 8)
   * - slew
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[58] 0.1184 ns (at most 0.38)
   * - slew
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[58] 0.3417 ns (at most 0.5952)
   * - slew
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[58] 0.1964 ns (at most 0.476)

Static IR drop of each net at the workload, with its worst point:

.. list-table::
   :header-rows: 1

   * - Net
     - As printed
   * - VDD_AO
     - 0.296 % (at most 1.6), 3.55 mV at input44134 (6.742, 34.355)
   * - VDD_PD
     - 0.35083 % (at most 1.6), 4.21 mV at input44038 (2149.94, 509.964)
   * - VSS
     - 1.1888 % (at most 1.6), 14.3 mV at hold58223 (2154.68, 113.612)

Note of the run: static, with ideal supplies: VDD_AO at the 4 points of power.sources; VDD_PD at the 6 points of power.sources; VSS at the 6 points of power.sources.

The project's own checks, as printed::

    clocks: every tree and gated branch within 0.15 ns of the datapath tree at slow and fast
    tm2: 0 wide line pairs closer than 5.0 um over more than 50 um; closest pair beside a wide line 30.000 um (4.800 22.560 2193.600 52.560)
    antenna-strict: 0 markers on 0 gates, 0 over 1.1 times the limit, 0 without a ratio; no ratio reported
    spares: pd 99 clusters of 643 cells and 247 ties, worst of 5936 flip-flops 135.6 um (u_datapath.u_estimator.lane\[1\].u_lane.acc_e\[9\]$_DFF_PN0_ to spare_pd_41)
    spares: ao 12 clusters of 180 cells and 60 ties, worst of 420 flip-flops 133.4 um (u_regs.write_data\[1\]$_DFFE_PP0P_ to spare_ao_3)
    spares: 123 spare flip-flops, 353 ungated leaves, 6844 chain nets
    spares: pass
    gate-scan: PASS on build/flow/final.v, 2 s
    gate-reset: PASS on build/flow/final.v, 1 s
    gate-isolation: PASS on build/flow/final.v, 9 s
    gate-checks: 0 of 3 failed on build/flow/final.v
    PASS  workload  llr_write_latency_cycles 6, 41600 beats
    PASS  stalls    llr_write_latency_cycles 6, 20976 beats
    0 failed, limit 8 cycles
    current-density: 0 of 1208725 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.878 on VSS Metal1 at 2182.20 98.13
    current-density: 0 of 1208725 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.954 on VSS Metal1 at 2182.20 98.13
    gating: build/signoff/full: worst setup 1.489 ns (func, slow_1p08V_125C), worst hold 0.308 ns (func, fast_1p32V_m40C), 426 gates
    gating: build/signoff/grade125: worst setup 0.794 ns (func, slow_1p08V_125C), worst hold 0.308 ns (func, fast_1p32V_m40C), 426 gates
    timer agreement: worst setup at slow, u_datapath.u_llr_buffer.LLR0.u_macro to u_datapath.u_llr_buffer.LLR0.read_data[37]$_DFF_PN0_/D: flow +0.7576 ns, sign-off +0.7660 ns, apart -8.4 ps (limit 30 ps) ok
    timer agreement: worst hold at fast, u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_ to u_datapath.u_count_store.CS2.u_macro/A_DIN[35]: flow +0.0613 ns, sign-off +0.0590 ns, apart +2.3 ps (limit 30 ps) ok
    timer agreement: worst setup at slow, u_datapath.u_llr_buffer.LLR0.u_macro to u_datapath.u_llr_buffer.LLR0.read_data[37]$_DFF_PN0_/D: flow +0.0626 ns, sign-off +0.0710 ns, apart -8.4 ps (limit 30 ps) ok
    timer agreement: worst hold at fast, u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_ to u_datapath.u_count_store.CS2.u_macro/A_DIN[35]: flow +0.0613 ns, sign-off +0.0590 ns, apart +2.3 ps (limit 30 ps) ok
    115 MHz
    slow  core>cfg setup 1.932 hold 1.505  cfg>core setup 1.315 hold 0.802  clk_cfg may lead 0.802 ns, lag 1.315 ns
    typ   core>cfg setup 4.469 hold 0.873  cfg>core setup 2.360 hold 0.478  clk_cfg may lead 0.478 ns, lag 0.873 ns
    fast  core>cfg setup 5.890 hold 0.507  cfg>core setup 2.934 hold 0.306  clk_cfg may lead 0.306 ns, lag 0.507 ns
    125 MHz
    slow  core>cfg setup 1.237 hold 1.505  cfg>core setup 0.720 hold 0.802  clk_cfg may lead 0.802 ns, lag 0.720 ns
    typ   core>cfg setup 3.774 hold 0.873  cfg>core setup 1.897 hold 0.478  clk_cfg may lead 0.478 ns, lag 0.873 ns
    fast  core>cfg setup 5.195 hold 0.507  cfg>core setup 2.536 hold 0.306  clk_cfg may lead 0.306 ns, lag 0.507 ns
    phase window: clk_cfg may lead by 0.306 ns and lag by 0.507 ns at every corner of both grades

Release 1.5 at 125 MHz (signoff/ppmd_125.toml)
----------------------------------------------

Verdict and checks, as printed::

    SIGNOFF PASS ppmd_125: 31 passed; not applicable: rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  grid         9 of 9 items passed, 176 s
    PASS  frozen       3 of 3 items passed, 220 s
    PASS  crossings    6 of 6 items passed, 680 s
    PASS  drc          3 of 3 items passed, 1012 s
    PASS  lvs          12 of 12 items passed, 1086 s
    PASS  routing      6 of 6 items passed, 1360 s
    PASS  rtl          6 of 6 items passed, 1367 s
    PASS  bench        16 of 16 items passed, 1451 s
    PASS  electrical   28 of 28 items passed, 1510 s
    PASS  parasitics   3 of 3 items passed, 1511 s
    PASS  corners      15 of 15 items passed, 1512 s
    PASS  slack        60 of 60 items passed, 1512 s
    PASS  power        4 of 4 items passed, 1529 s
    PASS  coverage     3 of 3 items passed, 1548 s
    PASS  macros       15 of 15 items passed, 1548 s
    PASS  ir           3 of 3 items passed, 1678 s
    PASS  constrained  26 of 26 items passed, 2194 s
    PASS  clocks       24 of 24 items passed, 2194 s
    PASS  exceptions   3 of 3 items passed, 2194 s
    PASS  sdc          30 of 30 items passed, 2195 s
    PASS  gatesim      24 of 24 items passed, 2339 s
    PASS  mutants      2 of 2 items passed, 2511 s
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
   * - +0.071
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[37]$_DFF_PN0_``
   * - +0.077
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[17]$_DFF_PN0_``
   * - +0.098
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[23]$_DFF_PN0_``
   * - +0.104
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[26]$_DFF_PN0_``
   * - +0.105
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[5]$_DFF_PN0_``

Worst setup paths of ``pdoff`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.071
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[37]$_DFF_PN0_``
   * - +0.077
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[17]$_DFF_PN0_``
   * - +0.098
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[23]$_DFF_PN0_``
   * - +0.104
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[26]$_DFF_PN0_``
   * - +0.105
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[5]$_DFF_PN0_``

Worst setup paths of ``shift`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +14.001
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[0] (output port clocked by clk_core)``
   * - +14.124
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[5] (output port clocked by clk_core)``
   * - +14.164
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[3] (output port clocked by clk_core)``
   * - +14.182
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[4] (output port clocked by clk_core)``
   * - +14.189
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``llr_data[53] (output port clocked by clk_core)``

Worst hold paths of ``func`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.059
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.076
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_weight_unit.mantissa_d[5]$_DFF_PN0_``
     - ``u_datapath.u_weight_unit.LT1.u_macro``

Worst hold paths of ``pdoff`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.059
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.076
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_weight_unit.mantissa_d[5]$_DFF_PN0_``
     - ``u_datapath.u_weight_unit.LT1.u_macro``

Worst hold paths of ``shift`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.059
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.076
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_weight_unit.mantissa_d[5]$_DFF_PN0_``
     - ``u_datapath.u_weight_unit.LT1.u_macro``

Worst items of the electrical check (the same in every mode unless the mode is named):

.. list-table::
   :header-rows: 1

   * - Item
     - Corner
     - As printed
   * - capacitance
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_estimator.MEAN0.u_macro/A_DOUT[63] 38.45 fF (at most 64)
   * - capacitance
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_estimator.MEAN0.u_macro/A_DOUT[63] 47.72 fF (at most 64)
   * - capacitance
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_estimator.MEAN0.u_macro/A_DOUT[63] 43.07 fF (at most 64)
   * - fanout
     - fast_1p32V_m40C
     - 0 pins over; worst _1140_/Y 8 (at most 8)
   * - fanout
     - slow_1p08V_125C
     - 0 pins over; worst _1140_/Y 8 (at most 8)
   * - fanout
     - typ_1p20V_25C
     - 0 pins over; worst _1140_/Y 8 (at most 8)
   * - slew
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[58] 0.1184 ns (at most 0.38)
   * - slew
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[58] 0.3417 ns (at most 0.5952)
   * - slew
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[58] 0.1964 ns (at most 0.476)

Static IR drop of each net at the workload, with its worst point:

.. list-table::
   :header-rows: 1

   * - Net
     - As printed
   * - VDD_AO
     - 0.32167 % (at most 1.6), 3.86 mV at input44134 (6.742, 34.355)
   * - VDD_PD
     - 0.38125 % (at most 1.6), 4.57 mV at input44038 (2149.94, 509.964)
   * - VSS
     - 1.292 % (at most 1.6), 15.5 mV at output44447 (2157.8, 113.607)

Note of the run: static, with ideal supplies: VDD_AO at the 4 points of power.sources; VDD_PD at the 6 points of power.sources; VSS at the 6 points of power.sources.

The change at 115 MHz (signoff/ppmd_eco.toml)
---------------------------------------------

Verdict and checks, as printed::

    SIGNOFF OPEN ppmd_eco (not signed off): 31 passed; open: frozen; not applicable: rebuilt, levels
    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  placement    3 of 3 items passed, 70 s
    PASS  antenna      1 of 1 items passed, 78 s
    OPEN  frozen       8 of 9 items passed, 156 s
    PASS  routing      6 of 6 items passed, 638 s
    PASS  grid         9 of 9 items passed, 665 s
    PASS  equiv        6 of 6 items passed, 691 s
    PASS  lvs          12 of 12 items passed, 917 s
    PASS  crossings    6 of 6 items passed, 1091 s
    PASS  electrical   28 of 28 items passed, 1219 s
    PASS  parasitics   3 of 3 items passed, 1220 s
    PASS  corners      15 of 15 items passed, 1222 s
    PASS  slack        60 of 60 items passed, 1222 s
    PASS  bench        16 of 16 items passed, 1337 s
    PASS  coverage     3 of 3 items passed, 1421 s
    PASS  power        4 of 4 items passed, 1430 s
    PASS  rtl          6 of 6 items passed, 1430 s
    PASS  exceptions   3 of 3 items passed, 1716 s
    PASS  clocks       24 of 24 items passed, 1716 s
    PASS  constrained  26 of 26 items passed, 1716 s
    PASS  sdc          30 of 30 items passed, 1717 s
    PASS  macros       15 of 15 items passed, 1897 s
    PASS  drc          3 of 3 items passed, 2259 s
    PASS  ir           3 of 3 items passed, 2304 s
    PASS  gatesim      24 of 24 items passed, 2667 s
    PASS  mutants      2 of 2 items passed, 2835 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       13 of 13 items passed, 1463 s
    PASS  record       19 of 19 items passed, 0 s

Worst setup paths of ``func`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.596
     - clk_core
     - ``u_core_rst.stage2$_DFF_P_``
     - ``scan_out[13] (output port clocked by clk_core)``
   * - +0.670
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``scan_out[0] (output port clocked by clk_core)``
   * - +0.766
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[37]$_DFF_PN0_``
   * - +0.773
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[17]$_DFF_PN0_``
   * - +0.788
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``scan_out[5] (output port clocked by clk_core)``

Worst setup paths of ``pdoff`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.596
     - clk_core
     - ``u_core_rst.stage2$_DFF_P_``
     - ``scan_out[13] (output port clocked by clk_core)``
   * - +0.766
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[37]$_DFF_PN0_``
   * - +0.773
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[17]$_DFF_PN0_``
   * - +0.793
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[23]$_DFF_PN0_``
   * - +0.799
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[26]$_DFF_PN0_``

Worst setup paths of ``shift`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +13.958
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[0] (output port clocked by clk_core)``
   * - +14.076
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[5] (output port clocked by clk_core)``
   * - +14.108
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[3] (output port clocked by clk_core)``
   * - +14.131
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[4] (output port clocked by clk_core)``
   * - +14.146
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``llr_data[53] (output port clocked by clk_core)``

Worst hold paths of ``func`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.059
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.076
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_weight_unit.mantissa_d[5]$_DFF_PN0_``
     - ``u_datapath.u_weight_unit.LT1.u_macro``

Worst hold paths of ``pdoff`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.059
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.076
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_weight_unit.mantissa_d[5]$_DFF_PN0_``
     - ``u_datapath.u_weight_unit.LT1.u_macro``

Worst hold paths of ``shift`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.059
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.076
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_weight_unit.mantissa_d[5]$_DFF_PN0_``
     - ``u_datapath.u_weight_unit.LT1.u_macro``

Worst items of the electrical check (the same in every mode unless the mode is named):

.. list-table::
   :header-rows: 1

   * - Item
     - Corner
     - As printed
   * - capacitance
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_estimator.MEAN0.u_macro/A_DOUT[63] 38.45 fF (at most 64)
   * - capacitance
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_estimator.MEAN0.u_macro/A_DOUT[63] 47.72 fF (at most 64)
   * - capacitance
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_estimator.MEAN0.u_macro/A_DOUT[63] 43.07 fF (at most 64)
   * - fanout
     - fast_1p32V_m40C
     - 0 pins over; worst _1140_/Y 8 (at most 8)
   * - fanout
     - slow_1p08V_125C
     - 0 pins over; worst _1140_/Y 8 (at most 8)
   * - fanout
     - typ_1p20V_25C
     - 0 pins over; worst _1140_/Y 8 (at most 8)
   * - slew
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[58] 0.1184 ns (at most 0.38)
   * - slew
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[58] 0.3417 ns (at most 0.5952)
   * - slew
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[58] 0.1964 ns (at most 0.476)

Static IR drop of each net at the workload, with its worst point:

.. list-table::
   :header-rows: 1

   * - Net
     - As printed
   * - VDD_AO
     - 0.29625 % (at most 1.6), 3.55 mV at input44134 (6.742, 34.355)
   * - VDD_PD
     - 0.35083 % (at most 1.6), 4.21 mV at input44037 (2146.1, 509.964)
   * - VSS
     - 1.1889 % (at most 1.6), 14.3 mV at output44447 (2157.8, 113.607)

Note of the run: static, with ideal supplies: VDD_AO at the 4 points of power.sources; VDD_PD at the 6 points of power.sources; VSS at the 6 points of power.sources.

The project's own checks, as printed::

    clocks: every tree and gated branch within 0.15 ns of the datapath tree at slow and fast
    spares: pd 99 clusters of 643 cells and 247 ties, worst of 5938 flip-flops 135.6 um (u_datapath.u_estimator.lane\[1\].u_lane.acc_e\[9\]$_DFF_PN0_ to spare_pd_41)
    spares: ao 12 clusters of 180 cells and 60 ties, worst of 422 flip-flops 133.4 um (u_regs.write_data\[1\]$_DFFE_PP0P_ to spare_ao_3)
    spares: 23 used by the change (4 flip-flops), 2 nets filled to 8, 0 free spare flip-flops lost their nearest leaf, 0 of them every leaf in reach
    spares: pd farthest flip-flop from a free spare: sg13g2_and2_1 369.9 um, sg13g2_or2_1 367.5 um, sg13g2_buf_1 365.3 um, sg13g2_xor2_1 362.5 um, sg13g2_xnor2_1 358.6 um, sg13g2_o21ai_1 355.5 um, sg13g2_inv_1 300.1 um, sg13g2_nor2_1 300.1 um, sg13g2_nand2_1 299.7 um, sg13g2_mux2_1 299.0 um, sg13g2_a21oi_1 295.4 um, sg13g2_sdfrbpq_1 161.2 um
    spares: ao farthest flip-flop from a free spare: sg13g2_a21oi_1 322.0 um, sg13g2_nor2_1 316.1 um, sg13g2_mux2_1 242.4 um, sg13g2_and2_1 239.8 um, sg13g2_nand2_1 234.7 um, sg13g2_sdfrbpq_1 230.8 um, sg13g2_inv_1 229.3 um, sg13g2_xor2_1 143.5 um, sg13g2_xnor2_1 141.4 um, sg13g2_buf_1 139.2 um, sg13g2_o21ai_1 135.9 um, sg13g2_or2_1 135.6 um
    spares: 119 spare flip-flops, 353 ungated leaves, 6848 chain nets
    spares: pass
    tm2: 0 wide line pairs closer than 5.0 um over more than 50 um; closest pair beside a wide line 30.000 um (4.800 22.560 2193.600 52.560)
    antenna-strict: 0 markers on 0 gates, 0 over 1.1 times the limit, 0 without a ratio; no ratio reported
    Metal1: 0 shapes differ, 0.0000 um2 (1662447 shapes before, 1662447 after)
    TopVia1: 0 shapes differ, 0.0000 um2 (21532 shapes before, 21532 after)
    TopMetal1: 0 shapes differ, 0.0000 um2 (98 shapes before, 98 after)
    TopVia2: 0 shapes differ, 0.0000 um2 (14395 shapes before, 14395 after)
    TopMetal2: 0 shapes differ, 0.0000 um2 (84 shapes before, 84 after)
    masks: pass, every kept layer is unchanged
    current-density: 0 of 1208725 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.878 on VSS Metal1 at 2182.20 98.13
    current-density: 0 of 1208725 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.954 on VSS Metal1 at 2182.20 98.13
    gating: build/signoff/eco: worst setup 1.488 ns (func, slow_1p08V_125C), worst hold 0.308 ns (func, fast_1p32V_m40C), 426 gates
    gating: build/signoff/eco125: worst setup 0.793 ns (func, slow_1p08V_125C), worst hold 0.308 ns (func, fast_1p32V_m40C), 426 gates
    timer agreement: worst setup at slow, u_datapath.u_llr_buffer.LLR0.u_macro to u_datapath.u_llr_buffer.LLR0.read_data[37]$_DFF_PN0_/D: flow +0.7576 ns, sign-off +0.7661 ns, apart -8.5 ps (limit 30 ps) ok
    timer agreement: worst hold at fast, u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_ to u_datapath.u_count_store.CS2.u_macro/A_DIN[35]: flow +0.0613 ns, sign-off +0.0590 ns, apart +2.3 ps (limit 30 ps) ok
    timer agreement: worst setup at slow, u_datapath.u_llr_buffer.LLR0.u_macro to u_datapath.u_llr_buffer.LLR0.read_data[37]$_DFF_PN0_/D: flow +0.0626 ns, sign-off +0.0711 ns, apart -8.5 ps (limit 30 ps) ok
    timer agreement: worst hold at fast, u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_ to u_datapath.u_count_store.CS2.u_macro/A_DIN[35]: flow +0.0613 ns, sign-off +0.0590 ns, apart +2.3 ps (limit 30 ps) ok
    115 MHz
    slow  core>cfg setup 1.957 hold 1.485  cfg>core setup 1.268 hold 0.824  clk_cfg may lead 0.824 ns, lag 1.268 ns
    typ   core>cfg setup 4.461 hold 0.894  cfg>core setup 2.333 hold 0.494  clk_cfg may lead 0.494 ns, lag 0.894 ns
    fast  core>cfg setup 5.882 hold 0.539  cfg>core setup 2.918 hold 0.317  clk_cfg may lead 0.317 ns, lag 0.539 ns
    125 MHz
    slow  core>cfg setup 1.262 hold 1.485  cfg>core setup 0.673 hold 0.824  clk_cfg may lead 0.824 ns, lag 0.673 ns
    typ   core>cfg setup 3.766 hold 0.894  cfg>core setup 1.869 hold 0.494  clk_cfg may lead 0.494 ns, lag 0.894 ns
    fast  core>cfg setup 5.187 hold 0.539  cfg>core setup 2.520 hold 0.317  clk_cfg may lead 0.317 ns, lag 0.539 ns
    phase window: clk_cfg may lead by 0.306 ns and lag by 0.507 ns at every corner of both grades
    gate-scan: PASS on build/eco/flow/final.v, 2 s
    gate-reset: PASS on build/eco/flow/final.v, 1 s
    gate-isolation: PASS on build/eco/flow/final.v, 10 s
    gate-checks: 0 of 3 failed on build/eco/flow/final.v
    PASS  workload  llr_write_latency_cycles 6, 41600 beats
    PASS  stalls    llr_write_latency_cycles 6, 20976 beats
    0 failed, limit 8 cycles

The change at 125 MHz (signoff/ppmd_eco_125.toml)
-------------------------------------------------

Verdict and checks, as printed::

    SIGNOFF OPEN ppmd_eco_125 (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, faults
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  crossings    6 of 6 items passed, 83 s
    PASS  placement    3 of 3 items passed, 100 s
    PASS  antenna      1 of 1 items passed, 122 s
    OPEN  frozen       8 of 9 items passed, 452 s
    PASS  routing      6 of 6 items passed, 721 s
    PASS  grid         9 of 9 items passed, 763 s
    PASS  lvs          12 of 12 items passed, 1015 s
    PASS  bench        16 of 16 items passed, 1563 s
    PASS  parasitics   3 of 3 items passed, 2064 s
    PASS  electrical   28 of 28 items passed, 2065 s
    PASS  corners      15 of 15 items passed, 2065 s
    PASS  slack        60 of 60 items passed, 2065 s
    PASS  equiv        6 of 6 items passed, 2070 s
    PASS  power        4 of 4 items passed, 2253 s
    PASS  drc          3 of 3 items passed, 2696 s
    PASS  rtl          6 of 6 items passed, 2747 s
    PASS  clocks       24 of 24 items passed, 2762 s
    PASS  exceptions   3 of 3 items passed, 2762 s
    PASS  constrained  26 of 26 items passed, 2762 s
    PASS  sdc          30 of 30 items passed, 2763 s
    PASS  coverage     3 of 3 items passed, 2780 s
    PASS  macros       15 of 15 items passed, 2804 s
    PASS  ir           3 of 3 items passed, 3304 s
    PASS  gatesim      24 of 24 items passed, 3440 s
    PASS  mutants      2 of 2 items passed, 3601 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

Worst setup paths of ``func`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.071
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[37]$_DFF_PN0_``
   * - +0.078
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[17]$_DFF_PN0_``
   * - +0.098
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[23]$_DFF_PN0_``
   * - +0.104
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[26]$_DFF_PN0_``
   * - +0.105
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[5]$_DFF_PN0_``

Worst setup paths of ``pdoff`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.071
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[37]$_DFF_PN0_``
   * - +0.078
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[17]$_DFF_PN0_``
   * - +0.098
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[23]$_DFF_PN0_``
   * - +0.104
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[26]$_DFF_PN0_``
   * - +0.105
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[5]$_DFF_PN0_``

Worst setup paths of ``shift`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +13.958
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[0] (output port clocked by clk_core)``
   * - +14.076
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[5] (output port clocked by clk_core)``
   * - +14.108
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[3] (output port clocked by clk_core)``
   * - +14.131
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[4] (output port clocked by clk_core)``
   * - +14.146
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``llr_data[53] (output port clocked by clk_core)``

Worst hold paths of ``func`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.059
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.076
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_weight_unit.mantissa_d[5]$_DFF_PN0_``
     - ``u_datapath.u_weight_unit.LT1.u_macro``

Worst hold paths of ``pdoff`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.059
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.076
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_weight_unit.mantissa_d[5]$_DFF_PN0_``
     - ``u_datapath.u_weight_unit.LT1.u_macro``

Worst hold paths of ``shift`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.059
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[35]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.076
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[94]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.082
     - clk_core
     - ``u_datapath.u_weight_unit.mantissa_d[5]$_DFF_PN0_``
     - ``u_datapath.u_weight_unit.LT1.u_macro``

Worst items of the electrical check (the same in every mode unless the mode is named):

.. list-table::
   :header-rows: 1

   * - Item
     - Corner
     - As printed
   * - capacitance
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_estimator.MEAN0.u_macro/A_DOUT[63] 38.45 fF (at most 64)
   * - capacitance
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_estimator.MEAN0.u_macro/A_DOUT[63] 47.72 fF (at most 64)
   * - capacitance
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_estimator.MEAN0.u_macro/A_DOUT[63] 43.07 fF (at most 64)
   * - fanout
     - fast_1p32V_m40C
     - 0 pins over; worst _1140_/Y 8 (at most 8)
   * - fanout
     - slow_1p08V_125C
     - 0 pins over; worst _1140_/Y 8 (at most 8)
   * - fanout
     - typ_1p20V_25C
     - 0 pins over; worst _1140_/Y 8 (at most 8)
   * - slew
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[58] 0.1184 ns (at most 0.38)
   * - slew
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[58] 0.3417 ns (at most 0.5952)
   * - slew
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[58] 0.1964 ns (at most 0.476)

Static IR drop of each net at the workload, with its worst point:

.. list-table::
   :header-rows: 1

   * - Net
     - As printed
   * - VDD_AO
     - 0.322 % (at most 1.6), 3.86 mV at input44134 (6.742, 34.355)
   * - VDD_PD
     - 0.38133 % (at most 1.6), 4.58 mV at input44038 (2149.94, 509.964)
   * - VSS
     - 1.2922 % (at most 1.6), 15.5 mV at hold58223 (2154.68, 113.612)

Note of the run: static, with ideal supplies: VDD_AO at the 4 points of power.sources; VDD_PD at the 6 points of power.sources; VSS at the 6 points of power.sources.

Hand-off
--------

``make handoff`` ran after the release run on the same build. Its first part wrote release 1.5's
views into ``build/handoff`` and passed every check: the abstract (733 signal pins, 3 supply pins, 0
faults), the GDS labels, the supplies, the UPF, every standalone SDC within 0.3 ps of the expected
difference from sign-off (limit 10 ps), and the Liberty in a wrapper within 15.0 ps of flat timing
(limit 50 ps).

Its second part, the change's views, failed at commit 87485f9. Its spare-list step runs make again
with ``BUILD_DIR`` set to the change's folder, where the base's rules for the final files stand, and
that inner make held nothing old: it ran the base's flow in the change's folder, overwrote the
change's final DEF, ODB and netlist and its scan report with the base's, and the spare check then
failed on the used spares, which it found on their ties::

    FAIL spare_pd_4_5: used, its clock on spare_pd_4_tied_1, no ungated leaf of a pd tree
    spares: 16 failures

The sign-off runs and the own checks had read the change's files before that. Commit 7d0f62c holds
the final files old in that step and makes the change's stage take ``build/flow`` as its base. On
the release build, the change's final DEF, ODB and netlist were copied again from its stage, the
stage was run again to write its reports (the same final DEF,
``7930a21957920d5adfd2bbf1bdebb3a7240d2d282ebddf8fcafc42da842988de``), the GDS that the sign-off
runs had read was put back from the views (``af3dd38d1b278897...``), and ``make handoff-eco`` ran at
7d0f62c. It exited 0 after 4 minutes, and every view's check passed, every standalone SDC within 0.6 ps
of the expected difference from the change's sign-off runs and the Liberty in a wrapper within 15.0 ps
of flat timing::

    handoff upf: 181 clamps to 0, 1 to 1, enabled by clamp_enable high from u_clamp_enable (sg13g2_nor2b_2)
    spare_list: 1130 spare cells, 119 spare flip-flops, 23 cells used by the change, written to build/eco/flow/reports/spares_list.txt
    revision cells: 8 bits give 0x14, each on a Metal2 wire to one of its tie cells; written to build/handoff-eco/ppmd_revision.txt
    abstract: 733 signal pins, 3 supply pins, 0 faults
    labels: 0 faults
    supplies: 0 faults
    upf: 0 faults

The UPF holds one clamp to 0 more than release 1.5's (181), the new clamp of ``IRQ_STATUS[5]``, and
``ppmd_scan_chains.txt`` gives chains 2 and 5 at 457 and chain 14 at 80.

Not run
-------

Density and metal fill, dynamic IR drop, glitch power, DRC and LVS inside the SRAMs, and the kit's
extra DRC rules at this size. No spare buffer was needed as a new leaf, and no hold repair by spares
was made.
