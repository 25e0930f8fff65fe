Release 1.7
===========

Release 1.7 is commit 3f9c473: the tapeout database. Interface revision 1.4 is in the RTL, the
testbench and the model, laid out anew at 8.0 ns in release 1.5's outline, signal pins and pin order,
filled on Activ and Metal1 to Metal5 (``runs/fill_density.rst``), and signed off at 115 MHz and at
125 MHz. ``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of that commit with
``build/`` linked to an empty folder. It rebuilt release 1.5's layout from history and held it to
row ``1.5/final.def`` (``1.5/final.def: OK``), built this tree's layout from synthesis to GDS and
its fill, ran both grades' sign-off of the filled GDS side by side with ``--release``, ran the kit's
extra DRC rules on the same GDS in a run of each grade of its own without the release bars, and then
the project's own checks. ``make handoff`` then ran on the same build. Its first run, with the
scripts of commit 3f9c473, failed in the port timing (``handoff-ports``). Its second and third, with
those of commits 9fd953f and c0cb514, passed (Hand-off, below).

- ``signoff/ppmd.toml`` (115 MHz): **SIGNOFF PASS**, 32 passed, the 12 planted faults and the record
  among them.
- ``signoff/ppmd_125.toml`` (125 MHz): **SIGNOFF PASS**, 31 passed.
- The extra rules, ``signoff run signoff/ppmd.toml --only drc`` and the same for
  ``signoff/ppmd_125.toml``: ``drc`` passed in both (SIGNOFF PARTIAL, as ``--only`` prints).

The final DEF has the SHA-256 ``746693f93ccddabfc6a667369093b595121e9c850893165edf73a9e63b1209a2``,
row ``1.7/final.def`` of ``runs/release_layouts.sha256``; the layout of the recording runs at
commit bfac483 had the same.

The release run took 94 minutes (5,643 s). The extra rules' runs took 24 minutes at 4 threads (4.0 GB peak) and 56 minutes at 2 threads (7.5 GB peak); the two grades' sign-offs 56 and 42 minutes.

The layout
----------

The layout was built anew at 8.0 ns from the folded revision 1.4 source in release 1.5's outline,
signal pins and pin order, which ``frozen`` holds against release 1.5's final DEF in both
configurations (``make release-1.5`` rebuilds it first and checks row ``1.5/final.def``). Against
release 1.5's scripts it changes the top straps (14 um every 50 um on TopMetal1, 16 um every 56 um on
TopMetal2, the two pairs that carry the taps as before), the strip's spare clusters (every 160 um,
each gate kind twice and four flip-flops), the repairs' phase window (0.35 ns lead, 0.55 ns lag),
the place-and-route tool's effort (high), the clock port's own buffer (held at sg13g2_buf_2) and
useful skew in the ECO round. The first layout with the new straps alone read worse than release
1.5 on the two paths that bound the 125 MHz grade, ``post_valid`` to ``post_ready`` and LLR0's
read registers. With release 1.5's straps the same scripts read -0.007 ns there, and 0.27 ns of
difference on one long port path from a change of the top straps' positions is placement's spread,
not a cause that the straps' width explains. The fixes were put on those paths and their
registers. Each attempt below is one run of ``make final`` at 8 threads; "flow" is the ECO round's
worst setup slack in the flow's timer with the phase window's margins, and sign-off is the 125 MHz
configuration's ``slack`` and ``clocks`` (``--only``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Flow (ns)
     - Sign-off at 125 MHz
   * - 1
     - new straps, strip spares and phase targets on the folded source
     - -0.274
     - not run
   * - 2
     - useful skew in the ECO round, one buffer or delay cell, target 0.05 ns
     - -0.165
     - not run
   * - 3
     - the tool at high effort in every stage
     - -0.071
     - setup +0.052, hold +0.051 ns
   * - 4
     - the same with a higher area price for speed
     - global route overflowed on one edge
     - not run
   * - 5
     - useful skew aimed at 0.15 ns
     - +0.092
     - setup +0.104, hold +0.065 ns; ``clocks`` failed: 159 ps of clock-pin slew at the early
       datapath-reset register, behind a sg13g2_buf_16 that the tree builder had put on the port's
       own net
   * - 6
     - the port net's buffer held at sg13g2_buf_2
     - +0.064
     - setup +0.113, hold +0.075 ns; ``clocks`` failed: 159.5 ps at CS3's read register behind a
       delay cell of the useful skew
   * - 7
     - useful skew by buffers alone, up to two on a register
     - +0.079
     - setup +0.128, hold +0.091 ns, ``clocks`` passed
   * - 8
     - a denser VDD_PD spare grid (125 um) for more spare reach
     - global route overflowed on one edge; with the planned reach of 125 um alone, detailed
       placement's check failed in the routing stage
     - not run
   * - 9
     - attempt 7's scripts from a fresh clone, as the first release run (commit 3d04d8c)
     - +0.006
     - setup +0.093, hold +0.070 ns, ``clocks`` passed; the run failed on three items below
   * - 10
     - every placed cell locked while the ECO round repairs
     - -0.033
     - setup +0.058, hold +0.056 ns, ``clocks`` passed; with the fill's load +0.042 ns

The first release run (commit 3d04d8c, a fresh clone) ended in SIGNOFF FAIL at both grades on three
items. ``gatesim`` failed the ``resets`` test from one random start (seed 1, plain and ``seed=5``):
the test drives random inputs while the resets are held, and the bench counted a posterior as taken
at cycle 2, before the netlist's reset tree had reached ``post_ready``. Sign-off asks a bench to
judge no output before reset has acted, so the bench now judges no stream handshake before
``rst_core_n`` has been held for eight edges (commit e70ba56); the netlist then passed from seeds 1
to 3. ``faults`` could not run its three spare faults, whose clean run failed: a read register of CS1
stood 155.2 um from its nearest spare cluster, over 150 um. At high effort the ECO round's repair had
moved 227 placed cells of the routed layout, such registers by up to 330 um, so every placed cell is
now locked while it repairs (commit bfac483); the farthest VDD_PD flip-flop is then 135.0 um from a
cluster. ``record`` failed on the wire length (3.52e6 um against the recorded 3.39e6 um), and the
figures of the new layout were recorded in a run of their own (commit 3f9c473), since a release run
may not write them.

Attempts 5 to 7 were built in a folder whose placement and tree stages had been made at attempt 4's
higher area price: the tool's settings file was not among the stages' inputs then, so removing that
price did not redo them. Every release run built every stage from nothing, and the settings file is
among every stage's inputs since commit 0333a36. Attempt 8 raised the spare plan's density for the
same reach margin and was undone: it added 27 clusters, and an antenna diode then found no place in
its domain.

Sign-off at 115 MHz (signoff/ppmd.toml)
----------------------------------------

Verdict and checks, as printed::

    SIGNOFF PASS ppmd: 32 passed; not applicable: rebuilt, levels
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  crossings    6 of 6 items passed, 102 s
    PASS  antenna      1 of 1 items passed, 110 s
    PASS  frozen       3 of 3 items passed, 121 s
    PASS  placement    3 of 3 items passed, 165 s
    PASS  grid         9 of 9 items passed, 292 s
    PASS  electrical   28 of 28 items passed, 341 s
    PASS  parasitics   3 of 3 items passed, 342 s
    PASS  slack        60 of 60 items passed, 346 s
    PASS  corners      15 of 15 items passed, 346 s
    PASS  power        4 of 4 items passed, 595 s
    PASS  routing      6 of 6 items passed, 865 s
    PASS  coverage     3 of 3 items passed, 868 s
    PASS  bench        16 of 16 items passed, 868 s
    PASS  rtl          6 of 6 items passed, 995 s
    PASS  macros       15 of 15 items passed, 1116 s
    PASS  lvs          12 of 12 items passed, 1315 s
    PASS  ir           3 of 3 items passed, 1495 s
    PASS  clocks       24 of 24 items passed, 1515 s
    PASS  exceptions   3 of 3 items passed, 1515 s
    PASS  constrained  26 of 26 items passed, 1516 s
    PASS  sdc          30 of 30 items passed, 1516 s
    PASS  drc          3 of 3 items passed, 1533 s
    PASS  gatesim      24 of 24 items passed, 1920 s
    PASS  mutants      2 of 2 items passed, 2046 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       12 of 12 items passed, 1285 s
    PASS  record       19 of 19 items passed, 0 s

Worst setup paths of ``func`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.519
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``scan_out[3] (output port clocked by clk_core)``
   * - +0.551
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``scan_out[4] (output port clocked by clk_core)``
   * - +0.631
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``scan_out[1] (output port clocked by clk_core)``
   * - +0.699
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``scan_out[5] (output port clocked by clk_core)``
   * - +0.746
     - clk_core
     - ``u_power.u_datapath_rst.stage2$_DFF_P_``
     - ``scan_out[0] (output port clocked by clk_core)``

Worst setup paths of ``pdoff`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.753
     - clk_core
     - ``u_datapath.u_count_store.CS3.u_macro``
     - ``u_datapath.u_count_store.CS3.read_data[62]$_DFF_PN0_``
   * - +0.764
     - clk_core
     - ``u_datapath.u_count_store.CS3.u_macro``
     - ``u_datapath.u_count_store.CS3.read_data[55]$_DFF_PN0_``
   * - +0.775
     - clk_core
     - ``u_datapath.u_count_store.CS3.u_macro``
     - ``u_datapath.u_count_store.CS3.read_data[54]$_DFF_PN0_``
   * - +0.807
     - clk_core
     - ``post_valid (input port clocked by clk_core)``
     - ``u_datapath.u_posterior_buffer.post_ready$_DFF_PN0_``
   * - +0.826
     - clk_core
     - ``u_datapath.u_count_store.CS3.u_macro``
     - ``u_datapath.u_count_store.CS3.read_data[56]$_DFF_PN0_``

Worst setup paths of ``shift`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +13.239
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[3] (output port clocked by clk_core)``
   * - +13.271
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[4] (output port clocked by clk_core)``
   * - +13.352
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[1] (output port clocked by clk_core)``
   * - +13.420
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[5] (output port clocked by clk_core)``
   * - +13.466
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[0] (output port clocked by clk_core)``

Worst hold paths of ``func`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.056
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[92]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.060
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[92]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[19]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.076
     - clk_core
     - ``scan_in[10] (input port clocked by clk_core)``
     - ``u_datapath.u_llr_buffer.LLR1.read_data[44]$_DFF_PN0_``
   * - +0.084
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[19]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``

Worst hold paths of ``pdoff`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.056
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[92]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.060
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[92]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[19]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.076
     - clk_core
     - ``scan_in[10] (input port clocked by clk_core)``
     - ``u_datapath.u_llr_buffer.LLR1.read_data[44]$_DFF_PN0_``
   * - +0.084
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[19]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``

Worst hold paths of ``shift`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.056
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[92]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.060
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[92]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[19]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.076
     - clk_core
     - ``scan_in[10] (input port clocked by clk_core)``
     - ``u_datapath.u_llr_buffer.LLR1.read_data[44]$_DFF_PN0_``
   * - +0.084
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[19]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``

Worst items of the electrical check (the same in every mode unless the mode is named):

.. list-table::
   :header-rows: 1

   * - Item
     - Corner
     - As printed
   * - capacitance
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR0.u_macro/A_DOUT[59] 49.4 fF (at most 64)
   * - capacitance
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR0.u_macro/A_DOUT[59] 61.66 fF (at most 64)
   * - capacitance
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR0.u_macro/A_DOUT[59] 55.51 fF (at most 64)
   * - fanout
     - fast_1p32V_m40C
     - 0 pins over; worst _0923_/Y 8 (at most 8)
   * - fanout
     - slow_1p08V_125C
     - 0 pins over; worst _0923_/Y 8 (at most 8)
   * - fanout
     - typ_1p20V_25C
     - 0 pins over; worst _0923_/Y 8 (at most 8)
   * - slew
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[25] 0.1136 ns (at most 0.38)
   * - slew
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR0.u_macro/A_DIN[46] 0.3197 ns (at most 0.5952)
   * - slew
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR0.u_macro/A_DIN[46] 0.1886 ns (at most 0.476)
   * - fanout (shift)
     - slow_1p08V_125C
     - 0 pins over; worst _0945_/X 8 (at most 8)
   * - fanout (shift)
     - typ_1p20V_25C
     - 0 pins over; worst _0945_/X 8 (at most 8)
   * - fanout (shift)
     - fast_1p32V_m40C
     - 0 pins over; worst _0945_/X 8 (at most 8)

Static IR drop of each net at the workload, with its worst point:

.. list-table::
   :header-rows: 1

   * - Net
     - As printed
   * - VDD_AO
     - 0.34775 % (at most 1.6), 4.17 mV at input39885 (6.742, 79.044)
   * - VDD_PD
     - 0.31708 % (at most 1.6), 3.81 mV at u_datapath._23800_ (1808.06, 873.345)
   * - VSS
     - 0.697 % (at most 1.6), 8.36 mV at hold60862 (2192.61, 135.867)

Note of the run: static, with ideal supplies: VDD_AO at the 4 points of power.sources; VDD_PD at the 6 points of power.sources; VSS at the 6 points of power.sources.

The project's own checks, as printed::

    clocks: every tree and gated branch within 0.15 ns of the datapath tree at slow and fast
    tm2: 0 wide line pairs closer than 5.0 um over more than 50 um; closest pair beside a wide line 30.000 um (4.800 22.560 2193.600 52.560)
    antenna-strict: 0 markers on 0 gates, 0 over 1.1 times the limit, 0 without a ratio; no ratio reported
    spares: pd 94 clusters of 611 cells and 235 ties, worst of 5938 flip-flops 135.0 um (u_datapath.u_weight_bank.weights\[377\]$_DFF_PN0_ to spare_pd_36)
    spares: ao 13 clusters of 390 cells and 130 ties, worst of 422 flip-flops 122.2 um (u_feedthrough.stage2_data\[93\]$_DFF_PP0_ to spare_ao_12)
    spares: 146 spare flip-flops, 365 ungated leaves, 7169 chain nets
    spares: pass
    spare reserve: 13 changes like release 1.6's, the farthest strip flip-flop from a free spare of its kind 136.6 um (sg13g2_mux2_1, spares_12.txt), 0 over 150 um
    gate-scan: PASS on build/flow/final.v, 2 s
    gate-reset: PASS on build/flow/final.v, 0 s
    gate-isolation: PASS on build/flow/final.v, 8 s
    gate-checks: 0 of 3 failed on build/flow/final.v
    PASS  workload  llr_write_latency_cycles 6, 41600 beats
    PASS  stalls    llr_write_latency_cycles 6, 20976 beats
    0 failed, limit 8 cycles
    Activ      global  34.56%  windows  31.80% (at 400, 674) to  37.46% (at 0, 0)
    GatPoly    global  22.51%  windows  19.18% (at 800, 674) to  25.92% (at 0, 0)
    Metal1     global  34.98%  windows  32.63% (at 400, 674) to  37.08% (at 0, 0)
    Metal2     global  17.28%  windows  11.02% (at 0, 0) to  21.64% (at 800, 674)
    Metal3     global  22.24%  windows  15.45% (at 0, 0) to  25.98% (at 800, 674)
    Metal4     global  20.82%  windows  12.31% (at 0, 0) to  26.49% (at 800, 674)
    Metal5     global  12.56%  windows  10.18% (at 1398, 674) to  15.20% (at 400, 0)
    TopMetal1  global  28.68%  windows  27.71% (at 400, 0) to  29.65% (at 1398, 400)
    TopMetal2  global  26.26%  windows  25.96% (at 1398, 0) to  28.00% (at 400, 400)
    Activ      global  36.36%  windows  35.58% (at 800, 674) to  37.94% (at 0, 0)
    GatPoly    global  22.51%  windows  19.18% (at 800, 674) to  25.92% (at 0, 0)
    Metal1     global  41.77%  windows  40.11% (at 0, 400) to  43.75% (at 400, 674)
    Metal2     global  36.80%  windows  30.81% (at 0, 400) to  36.94% (at 1398, 0)
    Metal3     global  37.09%  windows  32.37% (at 0, 400) to  39.25% (at 1398, 674)
    Metal4     global  41.65%  windows  36.15% (at 1200, 400) to  43.32% (at 400, 674)
    Metal5     global  46.85%  windows  38.66% (at 1200, 0) to  51.75% (at 1398, 674)
    TopMetal1  global  28.68%  windows  27.71% (at 400, 0) to  29.65% (at 1398, 400)
    TopMetal2  global  26.26%  windows  25.96% (at 1398, 0) to  28.00% (at 400, 400)
    current-density: 0 of 1197354 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.605 on VSS Metal1 at 2158.22 98.34
    current-density: 0 of 1197354 segments and vias over the limit at 1.25 times the run's currents; worst ratio 0.657 on VSS Metal1 at 2158.22 98.34
    gating: build/signoff/full: worst setup 1.493 ns (func, slow_1p08V_125C), worst hold 0.302 ns (func, fast_1p32V_m40C), 412 gates
    gating: build/signoff/grade125: worst setup 0.798 ns (func, slow_1p08V_125C), worst hold 0.302 ns (func, fast_1p32V_m40C), 412 gates
    timer agreement: worst setup at slow, u_power.u_datapath_rst.stage2$_DFF_P_ to u_regs.irq_enable[0]$_DFFE_PP0P_/D: flow +1.5151 ns, sign-off +1.5213 ns, apart -6.2 ps (limit 30 ps) ok
    timer agreement: worst hold at fast, u_datapath.u_ingress.beat_counts[92]$_DFFE_PN0P_ to u_datapath.u_count_store.CS3.u_macro/A_DIN[28]: flow +0.0556 ns, sign-off +0.0562 ns, apart -0.6 ps (limit 30 ps) ok
    timer agreement: worst setup at slow, u_datapath.u_count_store.CS3.u_macro to u_datapath.u_count_store.CS3.read_data[62]$_DFF_PN0_/D: flow +0.0590 ns, sign-off +0.0583 ns, apart +0.7 ps (limit 30 ps) ok
    timer agreement: worst hold at fast, u_datapath.u_ingress.beat_counts[92]$_DFFE_PN0P_ to u_datapath.u_count_store.CS3.u_macro/A_DIN[28]: flow +0.0556 ns, sign-off +0.0562 ns, apart -0.6 ps (limit 30 ps) ok
    115 MHz
    slow  core>cfg setup 1.557 hold 1.790  cfg>core setup 0.957 hold 1.219  clk_cfg may lead 1.219 ns, lag 0.957 ns
    typ   core>cfg setup 4.284 hold 1.079  cfg>core setup 2.188 hold 0.678  clk_cfg may lead 0.678 ns, lag 1.079 ns
    fast  core>cfg setup 5.770 hold 0.677  cfg>core setup 2.862 hold 0.397  clk_cfg may lead 0.397 ns, lag 0.677 ns
    125 MHz
    slow  core>cfg setup 0.862 hold 1.790  cfg>core setup 0.610 hold 1.219  clk_cfg may lead 0.862 ns, lag 0.610 ns
    typ   core>cfg setup 3.589 hold 1.079  cfg>core setup 1.841 hold 0.678  clk_cfg may lead 0.678 ns, lag 1.079 ns
    fast  core>cfg setup 5.075 hold 0.677  cfg>core setup 2.514 hold 0.397  clk_cfg may lead 0.397 ns, lag 0.677 ns
    phase window: clk_cfg may lead by 0.306 ns and lag by 0.507 ns at every corner of both grades
    fill timing: pass, no negative slack in 3 modes at 3 corners with the fill, and the phase window held
    fill timing: pass, no negative slack in 3 modes at 3 corners with the fill, and the phase window held


Sign-off at 125 MHz (signoff/ppmd_125.toml)
--------------------------------------------

Verdict and checks, as printed::

    SIGNOFF PASS ppmd_125: 31 passed; not applicable: rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  placement    3 of 3 items passed, 79 s
    PASS  crossings    6 of 6 items passed, 80 s
    PASS  frozen       3 of 3 items passed, 515 s
    PASS  antenna      1 of 1 items passed, 530 s
    PASS  grid         9 of 9 items passed, 535 s
    PASS  routing      6 of 6 items passed, 876 s
    PASS  rtl          6 of 6 items passed, 1201 s
    PASS  power        4 of 4 items passed, 1228 s
    PASS  parasitics   3 of 3 items passed, 1345 s
    PASS  electrical   28 of 28 items passed, 1346 s
    PASS  corners      15 of 15 items passed, 1346 s
    PASS  slack        60 of 60 items passed, 1346 s
    PASS  lvs          12 of 12 items passed, 1405 s
    PASS  coverage     3 of 3 items passed, 1406 s
    PASS  bench        16 of 16 items passed, 1431 s
    PASS  ir           3 of 3 items passed, 1488 s
    PASS  macros       15 of 15 items passed, 1509 s
    PASS  drc          3 of 3 items passed, 1745 s
    PASS  clocks       24 of 24 items passed, 1836 s
    PASS  constrained  26 of 26 items passed, 1836 s
    PASS  exceptions   3 of 3 items passed, 1836 s
    PASS  sdc          30 of 30 items passed, 1838 s
    PASS  gatesim      24 of 24 items passed, 2380 s
    PASS  mutants      2 of 2 items passed, 2522 s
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
   * - +0.058
     - clk_core
     - ``u_datapath.u_count_store.CS3.u_macro``
     - ``u_datapath.u_count_store.CS3.read_data[62]$_DFF_PN0_``
   * - +0.069
     - clk_core
     - ``u_datapath.u_count_store.CS3.u_macro``
     - ``u_datapath.u_count_store.CS3.read_data[55]$_DFF_PN0_``
   * - +0.080
     - clk_core
     - ``u_datapath.u_count_store.CS3.u_macro``
     - ``u_datapath.u_count_store.CS3.read_data[54]$_DFF_PN0_``
   * - +0.112
     - clk_core
     - ``post_valid (input port clocked by clk_core)``
     - ``u_datapath.u_posterior_buffer.post_ready$_DFF_PN0_``
   * - +0.131
     - clk_core
     - ``u_datapath.u_count_store.CS3.u_macro``
     - ``u_datapath.u_count_store.CS3.read_data[56]$_DFF_PN0_``

Worst setup paths of ``pdoff`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.058
     - clk_core
     - ``u_datapath.u_count_store.CS3.u_macro``
     - ``u_datapath.u_count_store.CS3.read_data[62]$_DFF_PN0_``
   * - +0.069
     - clk_core
     - ``u_datapath.u_count_store.CS3.u_macro``
     - ``u_datapath.u_count_store.CS3.read_data[55]$_DFF_PN0_``
   * - +0.080
     - clk_core
     - ``u_datapath.u_count_store.CS3.u_macro``
     - ``u_datapath.u_count_store.CS3.read_data[54]$_DFF_PN0_``
   * - +0.112
     - clk_core
     - ``post_valid (input port clocked by clk_core)``
     - ``u_datapath.u_posterior_buffer.post_ready$_DFF_PN0_``
   * - +0.131
     - clk_core
     - ``u_datapath.u_count_store.CS3.u_macro``
     - ``u_datapath.u_count_store.CS3.read_data[56]$_DFF_PN0_``

Worst setup paths of ``shift`` at its binding corner, slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +13.239
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[3] (output port clocked by clk_core)``
   * - +13.271
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[4] (output port clocked by clk_core)``
   * - +13.352
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[1] (output port clocked by clk_core)``
   * - +13.420
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[5] (output port clocked by clk_core)``
   * - +13.466
     - path delay
     - ``rst_core_n (input port clocked by clk_core)``
     - ``scan_out[0] (output port clocked by clk_core)``

Worst hold paths of ``func`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.056
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[92]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.060
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[92]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[19]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.076
     - clk_core
     - ``scan_in[10] (input port clocked by clk_core)``
     - ``u_datapath.u_llr_buffer.LLR1.read_data[44]$_DFF_PN0_``
   * - +0.084
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[19]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``

Worst hold paths of ``pdoff`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.056
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[92]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.060
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[92]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[19]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.076
     - clk_core
     - ``scan_in[10] (input port clocked by clk_core)``
     - ``u_datapath.u_llr_buffer.LLR1.read_data[44]$_DFF_PN0_``
   * - +0.084
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[19]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``

Worst hold paths of ``shift`` at its binding corner, fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Group
     - Start
     - End
   * - +0.056
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[92]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS3.u_macro``
   * - +0.060
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[92]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS1.u_macro``
   * - +0.070
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[19]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS0.u_macro``
   * - +0.076
     - clk_core
     - ``scan_in[10] (input port clocked by clk_core)``
     - ``u_datapath.u_llr_buffer.LLR1.read_data[44]$_DFF_PN0_``
   * - +0.084
     - clk_core
     - ``u_datapath.u_ingress.beat_counts[19]$_DFFE_PN0P_``
     - ``u_datapath.u_count_store.CS2.u_macro``

Worst items of the electrical check (the same in every mode unless the mode is named):

.. list-table::
   :header-rows: 1

   * - Item
     - Corner
     - As printed
   * - capacitance
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR0.u_macro/A_DOUT[59] 49.4 fF (at most 64)
   * - capacitance
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR0.u_macro/A_DOUT[59] 61.66 fF (at most 64)
   * - capacitance
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR0.u_macro/A_DOUT[59] 55.51 fF (at most 64)
   * - fanout
     - fast_1p32V_m40C
     - 0 pins over; worst _0923_/Y 8 (at most 8)
   * - fanout
     - slow_1p08V_125C
     - 0 pins over; worst _0923_/Y 8 (at most 8)
   * - fanout
     - typ_1p20V_25C
     - 0 pins over; worst _0923_/Y 8 (at most 8)
   * - slew
     - fast_1p32V_m40C
     - 0 pins over; worst u_datapath.u_count_store.CS3.u_macro/A_DIN[25] 0.1136 ns (at most 0.38)
   * - slew
     - slow_1p08V_125C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR0.u_macro/A_DIN[46] 0.3197 ns (at most 0.5952)
   * - slew
     - typ_1p20V_25C
     - 0 pins over; worst u_datapath.u_llr_buffer.LLR0.u_macro/A_DIN[46] 0.1886 ns (at most 0.476)
   * - fanout (shift)
     - slow_1p08V_125C
     - 0 pins over; worst _0945_/X 8 (at most 8)
   * - fanout (shift)
     - typ_1p20V_25C
     - 0 pins over; worst _0945_/X 8 (at most 8)
   * - fanout (shift)
     - fast_1p32V_m40C
     - 0 pins over; worst _0945_/X 8 (at most 8)

Static IR drop of each net at the workload, with its worst point:

.. list-table::
   :header-rows: 1

   * - Net
     - As printed
   * - VDD_AO
     - 0.37792 % (at most 1.6), 4.53 mV at input39885 (6.742, 79.044)
   * - VDD_PD
     - 0.34458 % (at most 1.6), 4.13 mV at u_datapath._23800_ (1808.06, 873.345)
   * - VSS
     - 0.7575 % (at most 1.6), 9.09 mV at hold60862 (2192.61, 135.867)

Note of the run: static, with ideal supplies: VDD_AO at the 4 points of power.sources; VDD_PD at the 6 points of power.sources; VSS at the 6 points of power.sources.


Extra rules, as printed
-----------------------

::

    signoff 1.6d: ppmd (block, ihp-sg13g2); logs in /var/cache/ppmd-rel17c/signoff/extra
    PASS  drc          3 of 3 items passed, 1464 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    SIGNOFF PARTIAL ppmd (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    	Elapsed (wall clock) time (h:mm:ss or m:ss): 24:26.12
    	Maximum resident set size (kbytes): 3974568

    signoff 1.6d: ppmd_125 (block, ihp-sg13g2); logs in /var/cache/ppmd-rel17c/signoff/extra125
    PASS  drc          3 of 3 items passed, 3376 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    SIGNOFF PARTIAL ppmd_125 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    	Elapsed (wall clock) time (h:mm:ss or m:ss): 56:18.19
    	Maximum resident set size (kbytes): 7451532

Fill timing of the 125 MHz grade, as printed::

    mode   corner side  sign-off              base              fill  change  worst endpoint with fill
    --------------------------------------------------------------------------------------------------
    func   slow   setup    0.058   0.058 (  0.058)   0.042 (  0.042)  -0.016  u_datapath.u_count_store.CS3.read_data[62]$_DFF_PN0_/D
    func   slow   hold     0.206   0.206 (  0.206)   0.233 (  0.233)  +0.027  u_datapath.u_count_store.CS3.u_macro/A_DIN[28]
    func   typ    setup    1.510   1.510 (  3.087)   1.498 (  3.056)  -0.012  u_datapath.u_posterior_buffer.post_ready$_DFF_PN0_/D
    func   typ    hold     0.098   0.098 (  0.098)   0.113 (  0.113)  +0.015  u_datapath.u_count_store.CS3.u_macro/A_DIN[28]
    func   fast   setup    2.264   2.264 (  4.751)   2.271 (  4.714)  +0.007  tag_out_data[1]
    func   fast   hold     0.056   0.056 (  0.056)   0.065 (  0.065)  +0.009  u_datapath.u_count_store.CS3.u_macro/A_DIN[28]
    pdoff  slow   setup    0.058   0.058 (  0.058)   0.042 (  0.042)  -0.016  u_datapath.u_count_store.CS3.read_data[62]$_DFF_PN0_/D
    pdoff  slow   hold     0.206   0.206 (  0.206)   0.233 (  0.233)  +0.027  u_datapath.u_count_store.CS3.u_macro/A_DIN[28]
    pdoff  typ    setup    1.510   1.510 (  3.087)   1.498 (  3.056)  -0.012  u_datapath.u_posterior_buffer.post_ready$_DFF_PN0_/D
    pdoff  typ    hold     0.098   0.098 (  0.098)   0.113 (  0.113)  +0.015  u_datapath.u_count_store.CS3.u_macro/A_DIN[28]
    pdoff  fast   setup    2.264   2.264 (  4.751)   2.271 (  4.714)  +0.007  tag_out_data[1]
    pdoff  fast   hold     0.056   0.056 (  0.056)   0.065 (  0.065)  +0.009  u_datapath.u_count_store.CS3.u_macro/A_DIN[28]
    shift  slow   setup   13.239  13.239 ( 31.504)  13.117 ( 31.181)  -0.123  scan_out[0]
    shift  slow   hold     0.206   0.206 (  0.206)   0.233 (  0.233)  +0.027  u_datapath.u_count_store.CS3.u_macro/A_DIN[28]
    shift  typ    setup   15.925  15.925 ( 34.872)  15.841 ( 34.700)  -0.083  scan_out[0]
    shift  typ    hold     0.098   0.098 (  0.098)   0.113 (  0.113)  +0.015  u_datapath.u_count_store.CS3.u_macro/A_DIN[28]
    shift  fast   setup   17.408  17.408 ( 36.746)  17.337 ( 36.647)  -0.071  scan_out[2]
    shift  fast   hold     0.056   0.056 (  0.056)   0.065 (  0.065)  +0.009  u_datapath.u_count_store.CS3.u_macro/A_DIN[28]
    
    Phase of clk_cfg against clk_core with the fill (published window: lead 0.306 ns, lag 0.507 ns), in ns:
    
    corner lead base lead fill  lag base  lag fill
    slow       0.862     0.664     0.610     0.602
    typ        0.678     0.710     1.079     1.152
    fast       0.397     0.414     0.677     0.720
    
    Capacitance added by the fill, nominal (before each corner's factor): 53955.6 fF on 36194 nets, 3130.1 fF of it on 3212 clock nets.
    
    net                                                           added_fF
    net42515                                                         76.64
    net42610                                                         69.16
    net42555                                                         63.47
    net45621                                                         57.25
    net42563                                                         55.42
    u_datapath._01260_                                               55.27
    net42587                                                         54.43
    net42582                                                         54.29
    net42630                                                         52.99

Hand-off
--------

``make handoff`` on the release build, with the scripts of commit 3f9c473, wrote every view and
passed the views' checks (abstract, GDS labels, supplies, UPF), then failed in ``handoff-ports``::

    standalone func against the sign-off run build/signoff/full, at fast
    axi      in       9.3791    9.4117     32.6      44.6    0.1086    0.1535     44.9      44.6
    port slack: largest difference from the expected 12.0 ps, limit 10.0 ps
    port slack: axi in differs by 32.6 ps, -12.0 ps from the expected

The log's later lines, that the next steps' logs could not be opened, follow from that failure: the
step's commands are joined by ``&&`` and each failure handler prints its log's tail, so every later
handler ran on a log that had not been written. The first account of this failure, that the logs
folder was missing, was wrong.

Sign-off's timing lists the worst path of each endpoint, and an input counts where such a path
starts from it. The check held that listing, moved to the mean clock arrival, against the worst
path from each input in sign-off's timer with the standalone constraints. At the fast corner the
worst path from an ``axi_*`` input (9.4 ns of slack) ends at a register whose own worst path starts
elsewhere, so sign-off's listing does not hold it. The timer's run now counts its inputs the same
way (``PORT_LISTED``), and the difference came to 0.3 ps.

The same run then failed where the Liberty in a wrapper is held to flat timing, in ``shift`` at the
slow corner::

    rst_cfg_n in:clk_core   32.8802   32.7245   -155.7
    port slack: rst_cfg_n in:clk_core differs by -155.7 ps

The model counts an asynchronous input against the clock at its port and gives its setup arc the
capture latency of the register that ends the worst path. With the useful skew of the ECO round the
registers that ``rst_cfg_n`` clears in test mode spread further in latency, and one with an earlier
clock sets the model's arc, which is then tighter than flat timing by the difference. The flat run
now works out the slack that the model must give (the least, over the registers reached, of the
slack plus the register's capture latency, less the worst path's latency) and the comparison holds
the model to it: -155.0 ps expected against -155.7 ps. The model stays on the safe side of flat
timing for these arcs. A model report with flat timing's slack on that arc (32.8802 ns, what the
old comparison wanted) now fails, 155.0 ps from the expected.

``make handoff`` with the scripts of commit 9fd953f then passed on the same build in 5 min 42 s, and
with those of commit c0cb514, which mark the views that leave out the fill's load, in 6 min 0 s,
with the same figures::

    abstract: 733 signal pins, 3 supply pins, 0 faults
    labels: 0 faults
    supplies: 0 faults
    upf: 0 faults
    port slack: largest difference from the expected 0.4 ps, limit 10.0 ps    (each set, slow)
    port slack: largest difference from the expected 0.3 ps, limit 10.0 ps    (each set, fast)
    port slack: largest difference from the expected 6.5 ps, limit 50.0 ps    (Liberty in a wrapper, func, slow)
    port slack: largest difference from the expected 3.8 ps, limit 50.0 ps    (func, fast; shift, slow)
    port slack: largest difference from the expected 2.5 ps, limit 50.0 ps    (shift, fast)

The views are written from the filled layout. ``ppmd.gds`` is the filled GDS that both grades'
runs signed off (the same SHA-256 as ``final_filled.gds``). ``ppmd.lef`` closes Metal1 to Metal5
over the outline and has 112 obstructions over the straps on TopMetal1 and 98 on TopMetal2, which
are not filled. ``ppmd_fill.txt`` gives the fill's layers, densities and keep-outs, and the fill's
cost on each port group and the ``clk_cfg`` phase window with the fill at both grades. The
parasitics, Liberty, power, IR and phase reports come from sign-off's extraction of the database and
do not carry the fill's load, and each says so (the Liberty in its library comment, each SPEF in a
comment line after its header, the reports in a closing line). The SPEF with its comment line read
in the timer with the same annotation as sign-off's own file (1,055 unannotated drivers in both,
not read further).
The Liberty of each corner is written in a session with that corner alone.

.. list-table::
   :header-rows: 1

   * - Hand-off figure
     - 115 MHz
     - 125 MHz
   * - Power in the window (``ppmd_power.txt``)
     - 39.758 mW, 14.386 uJ in 361.849 us
     - 43.206 mW, 14.385 uJ in 332.930 us
   * - ``clk_cfg`` lead and lag, fast (``ppmd_clock_phase*.txt``)
     - 0.397 ns, 0.677 ns
     - 0.397 ns, 0.677 ns
   * - ``clk_cfg`` lead and lag, slow
     - 1.219 ns, 0.957 ns
     - 0.862 ns, 0.610 ns
   * - Spares (``ppmd_spares.txt``)
     - 1,366 cells with ties, 146 flip-flops
     -
   * - Revision cells (``ppmd_revision.txt``)
     - 8 bits, 0x14
     -

After the release
-----------------

The strip's reserve check (``make spare-reserve``) got a planted fault after the release,
``strip_spares_halved``: every always-on cluster keeps half its spares of each gate kind, one of
most kinds as the strip had before release 1.7. On release 1.7's final DEF the fault leaves the
cluster reach check passing (``spares: pass``, the farthest always-on flip-flop 122.0 um from a
cluster) and the reserve check failing, with 75 cases over 150 um::

    .../spares_9.txt: u_regs.write_data\[20\]$_DFFE_PP0P_ is 265.7 um from a free sg13g2_a21oi_1, over 150 um
    spare reserve: 13 changes like release 1.6's, the farthest strip flip-flop from a free spare of its kind 588.4 um (sg13g2_a21oi_1, spares_0.txt), 75 over 150 um

``signoff run signoff/ppmd.toml -j 4 --only faults`` with the new entry, on the release build, took
20 min 30 s (3.0 GB peak)::

    PASS  faults       13 of 13 items passed, 1230 s

Density figures in the release log
----------------------------------

The release run's console log shows a failed density-figures call in the middle of ``make final``,
between the repair and global-route stages::

    ERROR: FileNotFoundError: [Errno 2] No such file or directory: 'build/flow/reports/density_filled.json'
      scripts/density_figures.py:82
    cat: build/flow/reports/density_filled.txt: No such file or directory
    make[1]: *** [flow/fill.mk:32: density-figures] Error 1
    make[1]: Leaving directory '/work/rel17c'

No stage of ``make final`` calls ``density-figures``. The only calls are the sign-off recipe's two,
after the layout checks. In this run both of them printed every layer's figures, the filled GDS's
ending in ``TopMetal2 global 26.26%``, and wrote ``density_unfilled.json`` and
``density_filled.json`` at 16:53 and 16:58. The failed call's command line and its
``Entering directory`` are nowhere in the log, and its lines are not in
``build/signoff/console.txt``, which the recipe writes with ``tee``. The call found its GDS and
opened its text report, and the report folder was gone when the script came to write. This run's
``build/flow/reports`` existed from the power-grid stage on, so the call was not working in this
run's folder. It was a make started in a folder that was removed while it ran, most likely an
earlier checkout at the same path. The files at hand do not show what started it. The two lines
``/bin/bash: line 1: build/signoff/extra_status.txt: No such file or directory`` (and the same for
``extra125``) inside the 115 MHz run's output are of the same kind, since the run's own status files
were written at 16:02 and 16:34 and its wait for them ended.

No check of the release run failed without failing it, so the recipe and ``flow/fill.mk`` are
unchanged. A failed call sets the recipe's status (``$(MAKE) density-figures || status=1``), and the
target exits non-zero when its layout is missing
(``density-figures: no layout build/flow/missing.gds``) and when its report folder is removed while
the script runs. The second case, on release 1.7's filled GDS, printed the log's lines again and
ended in ``make: *** [flow/fill.mk:32: density-figures] Error 1`` after 5 min 38 s.
