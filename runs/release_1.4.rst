Release 1.4
===========

Release 1.4 is commit 816190b: revision 1.2 with its register banks clock gated, a new layout built
at 8.0 ns in release 1.3's outline and pins, signed off at 115 MHz and at 125 MHz with the power
goals of 50.0 and 54.4 mW in the workload's traffic window. ``make signoff SIGNOFF_FLAGS=--release``
ran on a fresh clone of that commit with ``build/`` linked to an empty folder. It rebuilt release
1.3's layout from history, built the layout from synthesis to GDS, ran both grades' sign-off of it
side by side with ``--release``, and then the project's own checks. ``make handoff`` ran after it
on the same build. Both sign-off runs ended in **SIGNOFF PASS**, every own check passed, ``make
signoff`` and ``make handoff`` exited 0, and every view's check passed.

The release run took 43 minutes, the views 4. Release 1.3's rebuild and the flow took under 2
minutes each. The two sign-off runs took 18 (125 MHz, its last check at 1,067 s) and 16 minutes
(115 MHz, whose planted faults end it at 964 s) side by side, and the own checks the rest, most of
it the stricter antenna deck. DRC ran the kit's main rules only, since the command leaves out the extra rules at a
release of over 10,000 cells.

The final DEF has the SHA-256 ``ef13e3d2720b244b...``, that of the recorded runs' layout and of
attempt 7 in the power recovery's record.

Two earlier release runs of this work did not count. The first, of commit ca9ea91 (attempt 2's
layout, +0.001 ns at 125 MHz), was stopped once attempt 7 gave more margin. The second, of commit
4cf7f81, passed every check of both grades but ``record``, since the recorded figures were still
release 1.3's, and ``faults``: the planted ``clock_extra_buffer`` fault, a single buffer in front of
``clk_cfg``, no longer pushed that tree past the clock check's bound once the ECO round balanced it
to 0.001 ns. The fault now adds three buffers (commit f79abf0), and the figures were recorded on the
same layout (commit 816190b).

Release 1.3 rebuilt
-------------------

``make release-1.3`` ran first, from commit c8d42af with that commit's scripts at 8 threads, and
checked its final DEF against its own row of ``runs/release_layouts.sha256``::

    1.3/final.def: OK

Both grades' ``frozen`` checks started from it and found no change of outline, pins or pin order.

115 MHz configuration (signoff/ppmd.toml)
-----------------------------------------

Verdict and checks, as printed::

    SIGNOFF PASS ppmd: 32 passed; not applicable: rebuilt, levels
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  placement    3 of 3 items passed, 118 s
    PASS  antenna      1 of 1 items passed, 131 s
    PASS  grid         9 of 9 items passed, 134 s
    PASS  frozen       3 of 3 items passed, 137 s
    PASS  bench        16 of 16 items passed, 146 s
    PASS  crossings    6 of 6 items passed, 148 s
    PASS  rtl          6 of 6 items passed, 162 s
    PASS  parasitics   3 of 3 items passed, 189 s
    PASS  electrical   28 of 28 items passed, 190 s
    PASS  corners      15 of 15 items passed, 191 s
    PASS  slack        60 of 60 items passed, 191 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  macros       15 of 15 items passed, 368 s
    PASS  routing      6 of 6 items passed, 371 s
    PASS  power        4 of 4 items passed, 408 s
    PASS  exceptions   3 of 3 items passed, 492 s
    PASS  clocks       24 of 24 items passed, 493 s
    PASS  constrained  26 of 26 items passed, 493 s
    PASS  sdc          30 of 30 items passed, 494 s
    PASS  lvs          12 of 12 items passed, 554 s
    PASS  ir           3 of 3 items passed, 570 s
    PASS  drc          3 of 3 items passed, 581 s
    PASS  gatesim      24 of 24 items passed, 807 s
    PASS  mutants      2 of 2 items passed, 811 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       8 of 8 items passed, 964 s
    PASS  record       19 of 19 items passed, 0 s

Worst setup paths of ``func`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.789
     - clk_core
     - ``post_valid (input port clocked by clk_core)``
     - ``u_datapath.u_posterior_buffer.post_ready$_DFF_PN0_``
   * - +0.810
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[9]$_DFF_PN0_``
   * - +0.819
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``scan_out[3] (output port clocked by clk_core)``
   * - +0.820
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[12]$_DFF_PN0_``
   * - +0.826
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
   * - +0.789
     - clk_core
     - ``post_valid (input port clocked by clk_core)``
     - ``u_datapath.u_posterior_buffer.post_ready$_DFF_PN0_``
   * - +0.810
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[9]$_DFF_PN0_``
   * - +0.820
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[12]$_DFF_PN0_``
   * - +0.826
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[23]$_DFF_PN0_``
   * - +0.827
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[29]$_DFF_PN0_``

Worst setup paths of ``shift`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +11.679
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[3] (output port clocked by clk_core)``
   * - +11.751
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[4] (output port clocked by clk_core)``
   * - +11.834
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[2] (output port clocked by clk_core)``
   * - +11.939
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``llr_data[39] (output port clocked by clk_core)``
   * - +11.948
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[1] (output port clocked by clk_core)``

Worst hold paths of ``func`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.056
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[42]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.065
     - clk_core
     - ``scan_in[7] (input port clocked by clk_core)``
     - ``u_datapath.st_batches[1]$_DFF_PN0_``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[91]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.077
     - clk_core
     - ``u_regs.write_data[10]$_DFFE_PP0P_``
     - ``u_datapath.u_weight_unit.LT0.u_macro``
   * - +0.077
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[26]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``

Worst hold paths of ``pdoff`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.056
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[42]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.065
     - clk_core
     - ``scan_in[7] (input port clocked by clk_core)``
     - ``u_datapath.st_batches[1]$_DFF_PN0_``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[91]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.077
     - clk_core
     - ``u_regs.write_data[10]$_DFFE_PP0P_``
     - ``u_datapath.u_weight_unit.LT0.u_macro``
   * - +0.077
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[26]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``

Worst hold paths of ``shift`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.056
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[42]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.065
     - clk_core
     - ``scan_in[7] (input port clocked by clk_core)``
     - ``u_datapath.st_batches[1]$_DFF_PN0_``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[91]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.077
     - clk_core
     - ``u_regs.write_data[10]$_DFFE_PP0P_``
     - ``u_datapath.u_weight_unit.LT0.u_macro``
   * - +0.077
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[26]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``

Worst items of the electrical check (the same in every mode unless the mode is named):

.. list-table::
   :header-rows: 1

   * - Item
     - Corner
     - As printed
   * - capacitance
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_estimator.MEAN1.u_macro/A_DOUT[35] 34.61 fF (at most 64)
   * - capacitance
     - slow_1p08V_125C
     - 0 pins over; worst load_slew50713/X 286.2 fF (at most 300)
   * - capacitance
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_estimator.MEAN1.u_macro/A_DOUT[35] 38.71 fF (at most 64)
   * - fanout
     - fast_1p32V_m40C
     - 0 pins over; worst _0897_/Y 8 (at most 8)
   * - fanout
     - slow_1p08V_125C
     - 0 pins over; worst _0897_/Y 8 (at most 8)
   * - fanout
     - typ_1p20V_25C
     - 0 pins over; worst _0897_/Y 8 (at most 8)
   * - slew
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[51] 0.1214 ns (at most 0.38)
   * - slew
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[51] 0.3438 ns (at most 0.5952)
   * - slew
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[51] 0.1954 ns (at most 0.476)
   * - fanout (shift)
     - slow_1p08V_125C
     - 0 pins over; worst clkbuf_0__0178_/X 8 (at most 8)
   * - fanout (shift)
     - typ_1p20V_25C
     - 0 pins over; worst clkbuf_0__0178_/X 8 (at most 8)
   * - fanout (shift)
     - fast_1p32V_m40C
     - 0 pins over; worst clkbuf_0__0178_/X 8 (at most 8)

Static IR drop of each net at the workload, with its worst point:

.. list-table::
   :header-rows: 1

   * - Net
     - As printed
   * - VDD_AO
     - 0.29858 % (at most 1.6), 3.58 mV at input45021 (6.916, 41.895)
   * - VDD_PD
     - 0.44 % (at most 1.6), 5.28 mV at clkbuf_2_1_0_u_datapath__00813_ (1202.64, 510.807)
   * - VSS
     - 1.0952 % (at most 1.6), 13.1 mV at output45334 (2191.4, 128.312)

Note of the run: static, with ideal supplies: VDD_AO at the 4 points of power.sources; VDD_PD at the 6 points of power.sources; VSS at the 6 points of power.sources.

The project's own checks, as printed::

    clocks: every tree and gated branch within 0.15 ns of the datapath tree at slow and fast
    tm2: 0 wide line pairs closer than 5.0 um over more than 50 um; closest pair beside a wide line 30.000 um (4.800 22.560 2193.600 52.560)
    antenna-strict: 0 markers on 0 gates, 0 over 1.1 times the limit, 0 without a ratio; no ratio reported
    gate-scan: PASS on build/flow/final.v, 2 s
    gate-reset: PASS on build/flow/final.v, 0 s
    gate-isolation: PASS on build/flow/final.v, 11 s
    gate-checks: 0 of 3 failed on build/flow/final.v
    PASS  workload  llr_write_latency_cycles 6, 41600 beats
    PASS  stalls    llr_write_latency_cycles 6, 20976 beats
    0 failed, limit 8 cycles
    current-density: 0 of 506799 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.466 on VSS Metal1 at 2121.18 98.28
    current-density: 0 of 506799 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.506 on VSS Metal1 at 2121.18 98.28
    gating: build/signoff/full: worst setup 1.338 ns (func, slow_1p08V_125C), worst hold 0.279 ns (func, fast_1p32V_m40C), 408 gates
    gating: build/signoff/grade125: worst setup 0.643 ns (func, slow_1p08V_125C), worst hold 0.279 ns (func, fast_1p32V_m40C), 408 gates
    timer agreement: worst setup at slow, u_datapath.u_llr_buffer.LLR0.u_macro to u_datapath.u_llr_buffer.LLR0.read_data[9]$_DFF_PN0_/D: flow +0.8109 ns, sign-off +0.8102 ns, apart +0.7 ps (limit 30 ps) ok
    timer agreement: worst hold at fast, u_datapath.u_ingress.beat_counts[42]$_DFFE_PN0P_ to u_datapath.u_count_store.CS0.u_macro/A_DIN[42]: flow +0.0555 ns, sign-off +0.0559 ns, apart -0.4 ps (limit 30 ps) ok
    timer agreement: worst setup at slow, u_datapath.u_llr_buffer.LLR0.u_macro to u_datapath.u_llr_buffer.LLR0.read_data[9]$_DFF_PN0_/D: flow +0.1159 ns, sign-off +0.1152 ns, apart +0.7 ps (limit 30 ps) ok
    timer agreement: worst hold at fast, u_datapath.u_ingress.beat_counts[42]$_DFFE_PN0P_ to u_datapath.u_count_store.CS0.u_macro/A_DIN[42]: flow +0.0555 ns, sign-off +0.0559 ns, apart -0.4 ps (limit 30 ps) ok

125 MHz configuration (signoff/ppmd_125.toml)
---------------------------------------------

Verdict and checks, as printed::

    SIGNOFF PASS ppmd_125: 31 passed; not applicable: rebuilt, levels, faults
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  antenna      1 of 1 items passed, 45 s
    PASS  placement    3 of 3 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  grid         9 of 9 items passed, 92 s
    PASS  crossings    6 of 6 items passed, 139 s
    PASS  frozen       3 of 3 items passed, 142 s
    PASS  bench        16 of 16 items passed, 254 s
    PASS  rtl          6 of 6 items passed, 261 s
    PASS  parasitics   3 of 3 items passed, 332 s
    PASS  electrical   28 of 28 items passed, 336 s
    PASS  corners      15 of 15 items passed, 338 s
    PASS  slack        60 of 60 items passed, 362 s
    PASS  coverage     3 of 3 items passed, 363 s
    PASS  routing      6 of 6 items passed, 369 s
    PASS  macros       15 of 15 items passed, 475 s
    PASS  power        4 of 4 items passed, 539 s
    PASS  lvs          12 of 12 items passed, 579 s
    PASS  exceptions   3 of 3 items passed, 708 s
    PASS  clocks       24 of 24 items passed, 709 s
    PASS  constrained  26 of 26 items passed, 709 s
    PASS  sdc          30 of 30 items passed, 710 s
    PASS  drc          3 of 3 items passed, 747 s
    PASS  ir           3 of 3 items passed, 832 s
    PASS  gatesim      24 of 24 items passed, 1006 s
    PASS  mutants      2 of 2 items passed, 1067 s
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
   * - +0.094
     - clk_core
     - ``post_valid (input port clocked by clk_core)``
     - ``u_datapath.u_posterior_buffer.post_ready$_DFF_PN0_``
   * - +0.115
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[9]$_DFF_PN0_``
   * - +0.125
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[12]$_DFF_PN0_``
   * - +0.131
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[23]$_DFF_PN0_``
   * - +0.132
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[29]$_DFF_PN0_``

Worst setup paths of ``pdoff`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.094
     - clk_core
     - ``post_valid (input port clocked by clk_core)``
     - ``u_datapath.u_posterior_buffer.post_ready$_DFF_PN0_``
   * - +0.115
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[9]$_DFF_PN0_``
   * - +0.125
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[12]$_DFF_PN0_``
   * - +0.131
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[23]$_DFF_PN0_``
   * - +0.132
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[29]$_DFF_PN0_``

Worst setup paths of ``shift`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +11.679
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[3] (output port clocked by clk_core)``
   * - +11.751
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[4] (output port clocked by clk_core)``
   * - +11.834
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[2] (output port clocked by clk_core)``
   * - +11.939
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``llr_data[39] (output port clocked by clk_core)``
   * - +11.948
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[1] (output port clocked by clk_core)``

Worst hold paths of ``func`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.056
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[42]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.065
     - clk_core
     - ``scan_in[7] (input port clocked by clk_core)``
     - ``u_datapath.st_batches[1]$_DFF_PN0_``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[91]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.077
     - clk_core
     - ``u_regs.write_data[10]$_DFFE_PP0P_``
     - ``u_datapath.u_weight_unit.LT0.u_macro``
   * - +0.077
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[26]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``

Worst hold paths of ``pdoff`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.056
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[42]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.065
     - clk_core
     - ``scan_in[7] (input port clocked by clk_core)``
     - ``u_datapath.st_batches[1]$_DFF_PN0_``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[91]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.077
     - clk_core
     - ``u_regs.write_data[10]$_DFFE_PP0P_``
     - ``u_datapath.u_weight_unit.LT0.u_macro``
   * - +0.077
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[26]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``

Worst hold paths of ``shift`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.056
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[42]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.065
     - clk_core
     - ``scan_in[7] (input port clocked by clk_core)``
     - ``u_datapath.st_batches[1]$_DFF_PN0_``
   * - +0.075
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[91]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.077
     - clk_core
     - ``u_regs.write_data[10]$_DFFE_PP0P_``
     - ``u_datapath.u_weight_unit.LT0.u_macro``
   * - +0.077
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[26]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``

Worst items of the electrical check (the same in every mode unless the mode is named):

.. list-table::
   :header-rows: 1

   * - Item
     - Corner
     - As printed
   * - capacitance
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_estimator.MEAN1.u_macro/A_DOUT[35] 34.61 fF (at most 64)
   * - capacitance
     - slow_1p08V_125C
     - 0 pins over; worst load_slew50713/X 286.2 fF (at most 300)
   * - capacitance
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_estimator.MEAN1.u_macro/A_DOUT[35] 38.71 fF (at most 64)
   * - fanout
     - fast_1p32V_m40C
     - 0 pins over; worst _0897_/Y 8 (at most 8)
   * - fanout
     - slow_1p08V_125C
     - 0 pins over; worst _0897_/Y 8 (at most 8)
   * - fanout
     - typ_1p20V_25C
     - 0 pins over; worst _0897_/Y 8 (at most 8)
   * - slew
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[51] 0.1214 ns (at most 0.38)
   * - slew
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[51] 0.3438 ns (at most 0.5952)
   * - slew
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[51] 0.1954 ns (at most 0.476)
   * - fanout (shift)
     - slow_1p08V_125C
     - 0 pins over; worst clkbuf_0__0178_/X 8 (at most 8)
   * - fanout (shift)
     - typ_1p20V_25C
     - 0 pins over; worst clkbuf_0__0178_/X 8 (at most 8)
   * - fanout (shift)
     - fast_1p32V_m40C
     - 0 pins over; worst clkbuf_0__0178_/X 8 (at most 8)

Static IR drop of each net at the workload, with its worst point:

.. list-table::
   :header-rows: 1

   * - Net
     - As printed
   * - VDD_AO
     - 0.3245 % (at most 1.6), 3.89 mV at input45021 (6.916, 41.895)
   * - VDD_PD
     - 0.47817 % (at most 1.6), 5.74 mV at clkbuf_2_1_0_u_datapath__00813_ (1202.64, 510.807)
   * - VSS
     - 1.1903 % (at most 1.6), 14.3 mV at output45334 (2191.4, 128.312)

Note of the run: static, with ideal supplies: VDD_AO at the 4 points of power.sources; VDD_PD at the 6 points of power.sources; VSS at the 6 points of power.sources.

Clock gates
-----------

The layout holds 408 clock gates: the root gate, the RTL's 291 bank gates and 116 copies that the
flow made where a gate's registers spread. ``make gating-slack`` reads each run's per-endpoint
slacks; the gates' enable checks are timed in all three modes at all three corners::

    gating: build/signoff/full: worst setup 1.338 ns (func, slow_1p08V_125C), worst hold 0.279 ns (func, fast_1p32V_m40C), 408 gates
    gating: build/signoff/grade125: worst setup 0.643 ns (func, slow_1p08V_125C), worst hold 0.279 ns (func, fast_1p32V_m40C), 408 gates

Every mode and corner at 115 MHz::

    mode   corner             gates  setup_ns   hold_ns
    func   fast_1p32V_m40C      408     3.285     0.279
    func   slow_1p08V_125C      408     1.338     0.750
    func   typ_1p20V_25C        408     2.595     0.444
    pdoff  fast_1p32V_m40C      408     3.285     0.279
    pdoff  slow_1p08V_125C      408     1.338     0.750
    pdoff  typ_1p20V_25C        408     2.595     0.444
    shift  fast_1p32V_m40C      408    18.404     0.279
    shift  slow_1p08V_125C      408    16.308     0.750
    shift  typ_1p20V_25C        408    17.652     0.444

and at 125 MHz::

    mode   corner             gates  setup_ns   hold_ns
    func   fast_1p32V_m40C      408     2.590     0.279
    func   slow_1p08V_125C      408     0.643     0.750
    func   typ_1p20V_25C        408     1.900     0.444
    pdoff  fast_1p32V_m40C      408     2.590     0.279
    pdoff  slow_1p08V_125C      408     0.643     0.750
    pdoff  typ_1p20V_25C        408     1.900     0.444
    shift  fast_1p32V_m40C      408    18.404     0.279
    shift  slow_1p08V_125C      408    16.308     0.750
    shift  typ_1p20V_25C        408    17.652     0.444

The worst setup is the enable of a ``store_data`` gate of the posterior buffer, which comes from the
``post_valid`` port; in ``shift`` it is that of the ingress's held-symbol gate.

``make clocks`` traced every tree through the gates on the extracted layout::

    trees at slow
    tree         registers   mean_ns    min_ns    max_ns   skew_ns    off_ns
    datapath          5936     2.173     2.101     2.322     0.222     0.000
    clk_core_ao        262     2.162     2.117     2.198     0.081    -0.011
    clk_cfg            157     2.175     2.154     2.194     0.039     0.001

    trees at fast
    tree         registers   mean_ns    min_ns    max_ns   skew_ns    off_ns
    datapath          5936     0.940     0.892     1.013     0.121     0.000
    clk_core_ao        262     0.889     0.869     0.899     0.030    -0.051
    clk_cfg            157     0.926     0.920     0.936     0.016    -0.014

    clocks: every tree and gated branch within 0.15 ns of the datapath tree at slow and fast

The 407 gated branches lie from -0.072 to +0.133 ns of the datapath tree's mean at slow
(``reports/clocks.txt`` lists each). The planted fault ``clock_gate_late`` delayed one branch by
0.51 ns and was caught.

Power before and after
----------------------

In the traffic window (cycles 3,739 to 45,349), at the typical corner, release 1.3's layout against
release 1.4's:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - 1.3 at 115 MHz
     - 1.4 at 115 MHz
     - 1.3 at 125 MHz
     - 1.4 at 125 MHz
   * - Clock network
     - 13.12
     - 11.22
     - 14.26
     - 12.19
   * - Registers and clock gates
     - 31.89
     - 13.69
     - 34.66
     - 14.87
   * - Logic
     - 5.21
     - 4.23
     - 5.66
     - 4.60
   * - SRAMs
     - 13.00
     - 11.49
     - 14.13
     - 12.49
   * - Total
     - 63.22
     - 40.63
     - 68.71
     - 44.16

By unit at 115 MHz (``make power-units`` on the release run)::

    unit                              flip-flops  register mW     clock mW     logic mW     macro mW     total mW
    u_cfg_rst                                  2         0.01         0.01         0.00         0.00         0.01
    u_core_rst                                 2         0.01         0.02         0.00         0.00         0.03
    u_datapath                                98         0.17         0.17         0.79         0.00         1.13
    u_datapath.u_clock_gate                    0         0.01         0.00         0.00         0.00         0.01
    u_datapath.u_combiner                    960         5.23         2.93         0.00         0.00         8.15
    u_datapath.u_count_store                 838         0.52         0.93         0.00         2.98         4.44
    u_datapath.u_estimator                  1530         3.54         2.89         0.00         2.57         9.00
    u_datapath.u_ingress                     170         0.80         0.45         0.00         0.00         1.25
    u_datapath.u_llr_buffer                  297         0.38         0.36         0.00         5.91         6.65
    u_datapath.u_posterior_buffer            841         0.63         0.77         0.00         0.01         1.41
    u_datapath.u_weight_bank                1043         0.28         0.62         0.00         0.00         0.89
    u_datapath.u_weight_unit                 159         0.17         0.18         0.00         0.02         0.37
    u_feedthrough                            258         2.53         0.63         0.00         0.00         3.15
    u_iso_*                                    0         0.00         0.00         0.00         0.00         0.00
    u_power                                    3         0.02         0.03         0.00         0.00         0.05
    u_regs                                   155         0.25         0.37         0.00         0.00         0.62
    top-level                                  0         0.00         0.00         3.44         0.00         3.44
    all                                     6356        14.54        10.37         4.23        11.49        40.63

Hand-off
--------

``make handoff`` wrote the views of both grades from this run and exited 0. Every view's check
passed: the abstract (733 signal pins, 3 supply pins, 0 faults), the GDS labels, the supplies with
every text view read for the SRAM array supply's other spelling (0 faults), the UPF (0 faults,
``clamp_enable`` active high from ``u_clamp_enable``), every standalone SDC within 0.2 ps of the
expected difference from sign-off (limit 10 ps), and the Liberty of ``shift`` within 13.4 ps of
flat timing (limit 50 ps). The power table states each grade's window; the IR reports give VDD_PD
34.30 mW and VDD_AO 6.33 mW at 115 MHz, 37.30 and 6.88 mW at 125 MHz.
