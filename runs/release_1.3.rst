Release 1.3
===========

Release 1.3 is commit c8d42af: a new layout of revision 1.2, built at 8.0 ns in release 1.2's
outline and pins, signed off at 115 MHz and at 125 MHz. ``make signoff SIGNOFF_FLAGS=--release`` ran
on a fresh clone of that commit with ``build/`` linked to an empty folder. It rebuilt release 1.2's
layouts from history, built the layout from synthesis to GDS, ran both grades' sign-off of it side by
side with ``--release``, and then the project's own checks. ``make handoff`` ran after it on the same
build. Both sign-off runs ended in **SIGNOFF PASS**, every own check passed, ``make signoff`` and
``make handoff`` exited 0, and every view's check passed.

The release run took 42 minutes, the views 4. Release 1.2's rebuild took about 1 minute and the
flow under 2. The two sign-off runs took 13 (125 MHz) and 28 minutes (115 MHz, whose planted faults
end it at 1,088 s) side by side, and the own checks 12 more, most of them the stricter antenna deck.
DRC ran the kit's main rules only, since the command leaves out the extra rules at a release of over
10,000 cells. The recorded runs before the release ran them too (862 rules) and passed.

The final DEF has the SHA-256 ``9602b31c7d5926f1...``, that of the recorded runs' layout, and every
view that ``make handoff`` wrote equals the one written from the recorded runs, byte for byte, GDS
aside.

A first release run, of commit bf8f7a2, gave the same verdicts and the same final DEF, and every own
check passed there too, but ``make signoff`` ended in an error: the record's excerpts of the 125 MHz
run looked for own-check lines in that run's console, which holds none. Commit c8d42af changes only
the record script and its call (``--no-own-checks`` for the second grade).

Release 1.2 rebuilt
-------------------

``make release-1.2`` ran first, from commit c103d7a with that commit's scripts at 8 threads, and
checked both final DEFs against ``runs/release_layouts.sha256``::

    1.2/final.def: OK
    1.2/eco.def: OK

The 125 MHz run's ``frozen`` check started from ``1.2/eco.def``.

115 MHz configuration (signoff/ppmd.toml)
-----------------------------------------

Verdict and checks, as printed::

    SIGNOFF PASS ppmd: 31 passed; not applicable: frozen, rebuilt, levels
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  placement    3 of 3 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  crossings    6 of 6 items passed, 76 s
    PASS  antenna      1 of 1 items passed, 94 s
    PASS  bench        16 of 16 items passed, 97 s
    PASS  grid         9 of 9 items passed, 110 s
    PASS  parasitics   3 of 3 items passed, 155 s
    PASS  rtl          6 of 6 items passed, 156 s
    PASS  electrical   28 of 28 items passed, 157 s
    PASS  corners      15 of 15 items passed, 158 s
    PASS  slack        60 of 60 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 248 s
    PASS  exceptions   3 of 3 items passed, 331 s
    PASS  clocks       24 of 24 items passed, 331 s
    PASS  constrained  26 of 26 items passed, 332 s
    PASS  power        4 of 4 items passed, 334 s
    PASS  sdc          30 of 30 items passed, 336 s
    PASS  routing      6 of 6 items passed, 343 s
    PASS  macros       15 of 15 items passed, 345 s
    PASS  gatesim      24 of 24 items passed, 392 s
    PASS  ir           3 of 3 items passed, 486 s
    PASS  mutants      2 of 2 items passed, 556 s
    PASS  drc          3 of 3 items passed, 564 s
    PASS  lvs          12 of 12 items passed, 572 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 1088 s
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
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[5]$_DFF_PN0_``
   * - +0.809
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``scan_out[5] (output port clocked by clk_core)``
   * - +0.830
     - clk_core
     - ``cnt_valid (input port clocked by clk_core)``
     - ``u_datapath.u_ingress.full_event$_DFF_PN0_``
   * - +0.835
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``scan_out[1] (output port clocked by clk_core)``
   * - +0.842
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR1.u_macro``
     - ``u_datapath.u_llr_buffer.LLR1.read_data[3]$_DFF_PN0_``

Worst setup paths of ``pdoff`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.806
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[5]$_DFF_PN0_``
   * - +0.830
     - clk_core
     - ``cnt_valid (input port clocked by clk_core)``
     - ``u_datapath.u_ingress.full_event$_DFF_PN0_``
   * - +0.842
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR1.u_macro``
     - ``u_datapath.u_llr_buffer.LLR1.read_data[3]$_DFF_PN0_``
   * - +0.882
     - clk_core
     - ``u_datapath.u_count_store.CS3.u_macro``
     - ``u_datapath.u_count_store.CS3.read_data[61]$_DFF_PN0_``
   * - +0.901
     - clk_core
     - ``u_datapath.u_count_store.CS1.u_macro``
     - ``u_datapath.u_count_store.CS1.read_data[45]$_DFF_PN0_``

Worst setup paths of ``shift`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +12.753
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``llr_data[7] (output port clocked by clk_core)``
   * - +12.996
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[5] (output port clocked by clk_core)``
   * - +13.022
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[1] (output port clocked by clk_core)``
   * - +13.034
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[4] (output port clocked by clk_core)``
   * - +13.160
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[2] (output port clocked by clk_core)``

Worst hold paths of ``func`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.026
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[29]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.038
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[29]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.057
     - clk_core
     - ``scan_in[12] (input port clocked by clk_core)``
     - ``u_datapath.u_llr_buffer.LLR1.read_data[54]$_DFF_PN0_``
   * - +0.060
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[48]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.063
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[43]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``

Worst hold paths of ``pdoff`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.026
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[29]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.038
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[29]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.057
     - clk_core
     - ``scan_in[12] (input port clocked by clk_core)``
     - ``u_datapath.u_llr_buffer.LLR1.read_data[54]$_DFF_PN0_``
   * - +0.060
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[48]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.063
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[43]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``

Worst hold paths of ``shift`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.026
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[29]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.038
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[29]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.057
     - clk_core
     - ``scan_in[12] (input port clocked by clk_core)``
     - ``u_datapath.u_llr_buffer.LLR1.read_data[54]$_DFF_PN0_``
   * - +0.060
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[48]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.063
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[43]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``

Worst items of the electrical check (the same in every mode unless the mode is named):

.. list-table::
   :header-rows: 1

   * - Item
     - Corner
     - As printed
   * - capacitance
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_count_store.CS1.u_macro/A_DOUT[35] 49.04 fF (at most 64)
   * - capacitance
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_count_store.CS1.u_macro/A_DOUT[35] 61.21 fF (at most 64)
   * - capacitance
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_count_store.CS1.u_macro/A_DOUT[35] 55.11 fF (at most 64)
   * - fanout
     - fast_1p32V_m40C
     - 0 pins over; worst clkbuf_leaf_0__0212_/X 8 (at most 8)
   * - fanout
     - slow_1p08V_125C
     - 0 pins over; worst clkbuf_leaf_0__0212_/X 8 (at most 8)
   * - fanout
     - typ_1p20V_25C
     - 0 pins over; worst clkbuf_leaf_0__0212_/X 8 (at most 8)
   * - slew
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR1.u_macro/A_DIN[58] 0.1071 ns (at most 0.38)
   * - slew
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_weight_unit.LT1.u_macro/A_ADDR[5] 0.271 ns (at most 0.5952)
   * - slew
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_ADDR[5] 0.1657 ns (at most 0.476)

Static IR drop of each net at the workload, with its worst point:

.. list-table::
   :header-rows: 1

   * - Net
     - As printed
   * - VDD_AO
     - 0.30725 % (at most 1.6), 3.69 mV at input43710 (9.316, 56.384)
   * - VDD_PD
     - 0.55183 % (at most 1.6), 6.62 mV at input43599 (2150.85, 479.892)
   * - VSS
     - 1.2099 % (at most 1.6), 14.5 mV at output44036 (2156.61, 128.307)

Note of the run: static, with ideal supplies: VDD_AO at the 4 points of power.sources; VDD_PD at the 6 points of power.sources; VSS at the 6 points of power.sources.

The project's own checks, as printed::

    clocks: every tree within 0.15 ns of the datapath tree at slow
    clocks: every tree within 0.15 ns of the datapath tree at fast
    tm2: 0 wide line pairs closer than 5.0 um over more than 50 um; closest pair beside a wide line 30.000 um (4.800 22.560 2193.600 52.560)
    antenna-strict: 0 markers on 0 gates, 0 over 1.1 times the limit, 0 without a ratio; no ratio reported
    gate-scan: PASS on build/flow/final.v, 1 s
    gate-reset: PASS on build/flow/final.v, 1 s
    gate-isolation: PASS on build/flow/final.v, 10 s
    gate-checks: 0 of 3 failed on build/flow/final.v
    PASS  workload  llr_write_latency_cycles 6, 41600 beats
    PASS  stalls    llr_write_latency_cycles 6, 20976 beats
    0 failed, limit 8 cycles
    current-density: 0 of 498856 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.502 on VSS Metal1 at 2112.06 98.28
    timer agreement: worst setup at slow, u_datapath.u_llr_buffer.LLR0.u_macro to u_datapath.u_llr_buffer.LLR0.read_data[5]$_DFF_PN0_/D: flow +0.7913 ns, sign-off +0.8061 ns, apart -14.8 ps (limit 30 ps) ok
    timer agreement: worst hold at fast, u_datapath.u_ingress.beat_counts[29]$_DFFE_PN0P_ to u_datapath.u_count_store.CS2.u_macro/A_DIN[29]: flow +0.0238 ns, sign-off +0.0261 ns, apart -2.3 ps (limit 30 ps) ok
    timer agreement: worst setup at slow, u_datapath.u_llr_buffer.LLR0.u_macro to u_datapath.u_llr_buffer.LLR0.read_data[5]$_DFF_PN0_/D: flow +0.0963 ns, sign-off +0.1112 ns, apart -14.9 ps (limit 30 ps) ok
    timer agreement: worst hold at fast, u_datapath.u_ingress.beat_counts[29]$_DFFE_PN0P_ to u_datapath.u_count_store.CS2.u_macro/A_DIN[29]: flow +0.0238 ns, sign-off +0.0261 ns, apart -2.3 ps (limit 30 ps) ok

Figures, as printed::

    figures: bench_symbol_rate_msps=7.188 bench_llr_latency_cycles=10 bench_weight_latency_cycles=132 bench_cycles=51549 synth_cells=27535 die_area_um2=3.2409e+06 core_area_um2=3.1936e+06 cell_area_um2=7.0868e+05 wire_length_um=3.5057e+06 power_mw=58.951 period_ns=8.695 setup_slack_ns=0.80615 hold_slack_ns=0.026145 timed_endpoints=60646 exceptions=12 excepted_endpoints=38604 max_delays_ns=48.695

125 MHz configuration (signoff/ppmd_125.toml)
---------------------------------------------

The 125 MHz run's console holds the sign-off alone. The own checks print into the 115 MHz console
above; those of the 125 MHz workload (current density) and of this run (the timer comparison) are
among them.

Verdict and checks, as printed::

    SIGNOFF PASS ppmd_125: 31 passed; not applicable: rebuilt, levels, faults
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  antenna      1 of 1 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 70 s
    PASS  crossings    6 of 6 items passed, 112 s
    PASS  frozen       3 of 3 items passed, 136 s
    PASS  grid         9 of 9 items passed, 142 s
    PASS  bench        16 of 16 items passed, 179 s
    PASS  placement    3 of 3 items passed, 215 s
    PASS  parasitics   3 of 3 items passed, 255 s
    PASS  electrical   28 of 28 items passed, 268 s
    PASS  corners      15 of 15 items passed, 272 s
    PASS  slack        60 of 60 items passed, 274 s
    PASS  rtl          6 of 6 items passed, 325 s
    PASS  power        4 of 4 items passed, 348 s
    PASS  coverage     3 of 3 items passed, 364 s
    PASS  routing      6 of 6 items passed, 388 s
    PASS  macros       15 of 15 items passed, 576 s
    PASS  drc          3 of 3 items passed, 582 s
    PASS  clocks       24 of 24 items passed, 624 s
    PASS  exceptions   3 of 3 items passed, 624 s
    PASS  constrained  26 of 26 items passed, 624 s
    PASS  sdc          30 of 30 items passed, 625 s
    PASS  ir           3 of 3 items passed, 647 s
    PASS  gatesim      24 of 24 items passed, 657 s
    PASS  mutants      2 of 2 items passed, 726 s
    PASS  lvs          12 of 12 items passed, 768 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

Worst setup paths of ``func`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.111
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[5]$_DFF_PN0_``
   * - +0.135
     - clk_core
     - ``cnt_valid (input port clocked by clk_core)``
     - ``u_datapath.u_ingress.full_event$_DFF_PN0_``
   * - +0.147
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR1.u_macro``
     - ``u_datapath.u_llr_buffer.LLR1.read_data[3]$_DFF_PN0_``
   * - +0.187
     - clk_core
     - ``u_datapath.u_count_store.CS3.u_macro``
     - ``u_datapath.u_count_store.CS3.read_data[61]$_DFF_PN0_``
   * - +0.206
     - clk_core
     - ``u_datapath.u_count_store.CS1.u_macro``
     - ``u_datapath.u_count_store.CS1.read_data[45]$_DFF_PN0_``

Worst setup paths of ``pdoff`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.111
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR0.u_macro``
     - ``u_datapath.u_llr_buffer.LLR0.read_data[5]$_DFF_PN0_``
   * - +0.135
     - clk_core
     - ``cnt_valid (input port clocked by clk_core)``
     - ``u_datapath.u_ingress.full_event$_DFF_PN0_``
   * - +0.147
     - clk_core
     - ``u_datapath.u_llr_buffer.LLR1.u_macro``
     - ``u_datapath.u_llr_buffer.LLR1.read_data[3]$_DFF_PN0_``
   * - +0.187
     - clk_core
     - ``u_datapath.u_count_store.CS3.u_macro``
     - ``u_datapath.u_count_store.CS3.read_data[61]$_DFF_PN0_``
   * - +0.206
     - clk_core
     - ``u_datapath.u_count_store.CS1.u_macro``
     - ``u_datapath.u_count_store.CS1.read_data[45]$_DFF_PN0_``

Worst setup paths of ``shift`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +12.753
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``llr_data[7] (output port clocked by clk_core)``
   * - +12.996
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[5] (output port clocked by clk_core)``
   * - +13.022
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[1] (output port clocked by clk_core)``
   * - +13.034
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[4] (output port clocked by clk_core)``
   * - +13.160
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[2] (output port clocked by clk_core)``

Worst hold paths of ``func`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.026
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[29]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.038
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[29]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.057
     - clk_core
     - ``scan_in[12] (input port clocked by clk_core)``
     - ``u_datapath.u_llr_buffer.LLR1.read_data[54]$_DFF_PN0_``
   * - +0.060
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[48]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.063
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[43]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``

Worst hold paths of ``pdoff`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.026
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[29]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.038
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[29]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.057
     - clk_core
     - ``scan_in[12] (input port clocked by clk_core)``
     - ``u_datapath.u_llr_buffer.LLR1.read_data[54]$_DFF_PN0_``
   * - +0.060
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[48]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.063
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[43]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``

Worst hold paths of ``shift`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.026
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[29]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.038
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[29]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.057
     - clk_core
     - ``scan_in[12] (input port clocked by clk_core)``
     - ``u_datapath.u_llr_buffer.LLR1.read_data[54]$_DFF_PN0_``
   * - +0.060
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[48]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``
   * - +0.063
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[43]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``

Worst items of the electrical check (the same in every mode unless the mode is named):

.. list-table::
   :header-rows: 1

   * - Item
     - Corner
     - As printed
   * - capacitance
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_count_store.CS1.u_macro/A_DOUT[35] 49.04 fF (at most 64)
   * - capacitance
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_count_store.CS1.u_macro/A_DOUT[35] 61.21 fF (at most 64)
   * - capacitance
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_count_store.CS1.u_macro/A_DOUT[35] 55.11 fF (at most 64)
   * - fanout
     - fast_1p32V_m40C
     - 0 pins over; worst clkbuf_leaf_0__0212_/X 8 (at most 8)
   * - fanout
     - slow_1p08V_125C
     - 0 pins over; worst clkbuf_leaf_0__0212_/X 8 (at most 8)
   * - fanout
     - typ_1p20V_25C
     - 0 pins over; worst clkbuf_leaf_0__0212_/X 8 (at most 8)
   * - slew
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR1.u_macro/A_DIN[58] 0.1071 ns (at most 0.38)
   * - slew
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_weight_unit.LT1.u_macro/A_ADDR[5] 0.271 ns (at most 0.5952)
   * - slew
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_ADDR[5] 0.1657 ns (at most 0.476)

Static IR drop of each net at the workload, with its worst point:

.. list-table::
   :header-rows: 1

   * - Net
     - As printed
   * - VDD_AO
     - 0.33392 % (at most 1.6), 4.01 mV at input43710 (9.316, 56.384)
   * - VDD_PD
     - 0.59975 % (at most 1.6), 7.2 mV at input43599 (2150.85, 479.892)
   * - VSS
     - 1.315 % (at most 1.6), 15.8 mV at output44036 (2156.61, 128.307)

Note of the run: static, with ideal supplies: VDD_AO at the 4 points of power.sources; VDD_PD at the 6 points of power.sources; VSS at the 6 points of power.sources.

Figures, as printed::

    figures: bench_symbol_rate_msps=7.8125 bench_llr_latency_cycles=10 bench_weight_latency_cycles=132 bench_cycles=51549 synth_cells=27535 die_area_um2=3.2409e+06 core_area_um2=3.1936e+06 cell_area_um2=7.0868e+05 wire_length_um=3.5057e+06 power_mw=64.07 period_ns=8 setup_slack_ns=0.11115 hold_slack_ns=0.026145 timed_endpoints=60646 exceptions=12 excepted_endpoints=38604 max_delays_ns=48

Views
-----

``make handoff`` printed, among its lines::

    handoff upf: 180 clamps to 0, 1 to 1, enabled by clamp_enable high from u_clamp_enable (sg13g2_nor2b_2)
    abstract: build/handoff/ppmd.lef, macro ppmd, 2198.40 by 1474.20 um
    abstract: 733 signal pins, 3 supply pins, 0 faults
    labels: 0 faults
    supplies: 0 faults
    upf: VDD_PD reaches 110957 cells of the layout, 35364 of them in the netlist; PD has 35364 elements
    upf: build/handoff/ppmd.upf, UPF 2.1, 23 commands, 35736 design objects named
    upf: 0 faults

The standalone constraints of every grade, mode and corner were within 0.3 ps of the expected
difference from their sign-off run at slow and 0.2 ps at fast (limit 10 ps, 14 comparisons), and the
Liberty in a wrapper within 18.5 ps of flat timing at slow and 12.4 ps at fast, for ``func``,
``shift`` and ``func`` at 125 MHz (limit 50 ps). The figures of each view are in the hand-off record.
