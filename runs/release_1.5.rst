Release 1.5
===========

Release 1.5 is commit deed4fc: revision 1.3 of the interface, whose ``ID`` names the revision through
eight metal-configurable revision cells, and a new layout built at 8.0 ns in release 1.4's outline
and pins with spare clusters in both domains and decoupling cells, signed off at 115 MHz and at
125 MHz. ``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of that commit with
``build/`` linked to an empty folder. It rebuilt release 1.4's layout from history, built the layout
from synthesis to GDS, ran both grades' sign-off of it side by side with ``--release``, and then the
project's own checks. ``make handoff`` ran after it on the same build. Both sign-off runs ended in
**SIGNOFF PASS**, every own check passed, ``make signoff`` and ``make handoff`` exited 0, and every
view's check passed.

The release run took 58 minutes. Release 1.4's rebuild and the flow took under 2 minutes each. The
two sign-off runs went side by side: the 125 MHz run wrote its report 22 minutes after the flow
ended, and the 115 MHz run, whose planted faults end at 1,334 s, 40 minutes after. The own checks
took the last 14 minutes, 11 of them the stricter antenna deck. DRC ran the kit's main rules only,
since the command leaves out the extra rules at a release of over 10,000 cells.

The final DEF has the SHA-256 ``43856b5d5b5e08a1a7534954342e982b3c7f4a4537705315058241ed35d53b81``,
that of the recorded runs' layout (``runs/release_layouts.sha256``, row ``1.5/final.def``).

An earlier release run of this work, of commit 7efccc3, gave the same layout and the same verdicts,
and its ``make signoff`` exited 0, but its ``make handoff`` failed on the timing model's comparison
with flat timing::

    reset    in       7.7019    7.9772    275.3         -         -        -
    port slack: largest difference 275.3 ps, limit 50.0 ps

In flat timing, the reset ports' worst path under their delay bound now ends at an input of the
test-mode reset mux (``_1007_/A2``), where the case analysis of ``test_mode`` stops it, 0.99 ns after
the port through two repair buffers. The timing model has no check there. Outside ``shift`` the
reset group is now compared by each reset port's line against the clock that captures it, which
agreed within 1.2 ps in ``func`` at both grades (commit deed4fc), and the whole release was run again
at that commit.

Release 1.4 rebuilt
-------------------

``make release-1.4`` ran first, from commit 816190b with that commit's scripts at 8 threads. The
release 1.4 record gives only the first 16 hex digits of that release's final DEF,
``ef13e3d2720b244b``. The first rebuild of this work gave
``ef13e3d2720b244b728010a810318e656b8b76b55d9e14111a3c51ac6748453c``, which begins with them, and
only then was that full hash written as the release's row of ``runs/release_layouts.sha256``. The
release run's rebuild matched it::

    1.4/final.def: OK

A rebuild against a copy of the hash file with one digit of that row changed failed, as it should::

    1.4/final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match

``make release-1.3`` ran once more on its own row and passed (``1.3/final.def: OK``). Both grades'
``frozen`` checks started from release 1.4's DEF and found no change of outline, pins or pin order.

115 MHz configuration (signoff/ppmd.toml)
-----------------------------------------

Verdict and checks, as printed::

    SIGNOFF PASS ppmd: 32 passed; not applicable: rebuilt, levels
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  placement    3 of 3 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  antenna      1 of 1 items passed, 96 s
    PASS  crossings    6 of 6 items passed, 115 s
    PASS  bench        16 of 16 items passed, 141 s
    PASS  frozen       3 of 3 items passed, 159 s
    PASS  parasitics   3 of 3 items passed, 173 s
    PASS  electrical   28 of 28 items passed, 176 s
    PASS  grid         9 of 9 items passed, 180 s
    PASS  corners      15 of 15 items passed, 196 s
    PASS  slack        60 of 60 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 229 s
    PASS  rtl          6 of 6 items passed, 380 s
    PASS  power        4 of 4 items passed, 463 s
    PASS  exceptions   3 of 3 items passed, 515 s
    PASS  clocks       24 of 24 items passed, 515 s
    PASS  constrained  26 of 26 items passed, 515 s
    PASS  sdc          30 of 30 items passed, 516 s
    PASS  routing      6 of 6 items passed, 676 s
    PASS  macros       15 of 15 items passed, 781 s
    PASS  drc          3 of 3 items passed, 828 s
    PASS  ir           3 of 3 items passed, 893 s
    PASS  lvs          12 of 12 items passed, 920 s
    PASS  mutants      2 of 2 items passed, 1059 s
    PASS  gatesim      24 of 24 items passed, 1086 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 1334 s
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
    gate-scan: PASS on build/flow/final.v, 1 s
    gate-reset: PASS on build/flow/final.v, 1 s
    gate-isolation: PASS on build/flow/final.v, 8 s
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

125 MHz configuration (signoff/ppmd_125.toml)
---------------------------------------------

Verdict and checks, as printed::

    SIGNOFF PASS ppmd_125: 31 passed; not applicable: rebuilt, levels, faults
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  placement    3 of 3 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  crossings    6 of 6 items passed, 141 s
    PASS  frozen       3 of 3 items passed, 152 s
    PASS  antenna      1 of 1 items passed, 168 s
    PASS  bench        16 of 16 items passed, 321 s
    PASS  power        4 of 4 items passed, 460 s
    PASS  routing      6 of 6 items passed, 606 s
    PASS  lvs          12 of 12 items passed, 673 s
    PASS  parasitics   3 of 3 items passed, 690 s
    PASS  electrical   28 of 28 items passed, 691 s
    PASS  corners      15 of 15 items passed, 692 s
    PASS  slack        60 of 60 items passed, 692 s
    PASS  coverage     3 of 3 items passed, 698 s
    PASS  grid         9 of 9 items passed, 713 s
    PASS  rtl          6 of 6 items passed, 738 s
    PASS  ir           3 of 3 items passed, 889 s
    PASS  macros       15 of 15 items passed, 909 s
    PASS  exceptions   3 of 3 items passed, 982 s
    PASS  clocks       24 of 24 items passed, 982 s
    PASS  constrained  26 of 26 items passed, 983 s
    PASS  sdc          30 of 30 items passed, 984 s
    PASS  drc          3 of 3 items passed, 1036 s
    PASS  gatesim      24 of 24 items passed, 1234 s
    PASS  mutants      2 of 2 items passed, 1312 s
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

Spare cells
-----------

``make spares`` on the final layout (``reports/spares.txt``)::

    spares: pd 99 clusters of 643 cells and 247 ties, worst of 5936 flip-flops 135.6 um (u_datapath.u_estimator.lane\[1\].u_lane.acc_e\[9\]$_DFF_PN0_ to spare_pd_41)
    spares: ao 12 clusters of 180 cells and 60 ties, worst of 420 flip-flops 133.4 um (u_regs.write_data\[1\]$_DFFE_PP0P_ to spare_ao_3)
    spares: 123 spare flip-flops, 353 ungated leaves, 6844 chain nets
    spares: pass

The 823 spares are 2.2% of the 36,593 placed cells, and the 307 ties beside them another 0.8%. By
cell, across both domains: NAND2 62, NOR2 62, AND2 73, OR2 73, inverter 62, buffer 61, 2:1 mux 62,
XOR2 61, XNOR2 61, AOI21 62, OAI21 61 and 123 scan flip-flops (sg13g2_sdfrbpq_1), all of drive 1 and
of the masters placed. Every spare flip-flop has a leaf with a free load within 62.2 um; 41 of
those leaves hold no register at all and serve only the spare beside them. The three planted
faults (a cluster removed, a cluster moved into the strip, the free leaves beside a flip-flop filled
to 8) were caught in the 115 MHz run's ``faults`` check. The sign-off checks ``structure`` and
``equiv`` passed with the tied spares in the netlist, so no configuration names them.

The frame-error change of release 1.2 (7 cells on VDD_PD, 11 on VDD_AO with a clamp, 4
flip-flops) is covered by the mix within 300 um: at a pitch of 135 um about five datapath clusters,
and two or three of the strip's 15-cell clusters, lie within 300 um of any point of their domain.
This is counted from the grid; no change was built from the spares.

Revision cells
--------------

``scripts/revision_cells.py`` on the final DEF (``ppmd_revision.txt`` of the views)::

    revision cells: 8 bits give 0x13, each on a Metal2 wire to one of its tie cells

Each bit's buffer input is on Via1 and Metal2 alone, with two vias, and the other tie cell's output
on a Metal2 pad over one via. LVS and DRC passed with the wiring in both runs. The bench reads
``ID`` = 0x50504D13 in eleven of its runs; an RTL copy with the revision byte 0x12 failed those
eleven (``register 000 reads 50504d12, expected 50504d13``).

Decoupling cells
----------------

Placed before detailed routing in free stretches of each domain, 4 sites kept free at each end. The
routed and final DEF hold the same cells in each domain after an ECO round that resized or added 8
cells and rerouted 20 nets:

.. list-table::
   :header-rows: 1

   * - Domain
     - sg13g2_decap_8
     - sg13g2_decap_4
     - Area (um2)
     - Capacitance (nF)
     - Leakage (mW)
   * - VDD_PD
     - 43,276
     - 3,790
     - 577,146
     - 1.603
     - 0.0357
   * - VDD_AO (strip and columns)
     - 14,745
     - 1,098
     - 195,242
     - 0.543
     - 0.0121

The capacitance per cell is 35.475 fF (decap_8) and 17.921 fF (decap_4), taken by an AC analysis in
ngspice of the kit's netlists of the cells with its typical models at 1.2 V and 25 C, 1 MHz
(``scripts/decap_capacitance.py``; the same at 10 kHz and 1 GHz). Leakage is that of the sign-off
power run at the typical corner. The spares add 0.0002 mW and the revision cells 0.000002 mW.

As an analysis, not a sign-off check (``scripts/decap_figures.py`` on each run's power table): the
charge that one ``clk_core`` edge draws from a rail, its clock-tree and register power in the
traffic window divided by frequency and voltage, against the charge that the rail's decoupling cells
hold at a 5% droop (60 mV):

.. list-table::
   :header-rows: 1

   * - Rail
     - Clock tree and registers at 115 MHz (mW)
     - Charge per edge (pC)
     - Decap charge at 5% (pC)
     - Ratio
   * - VDD_PD
     - 9.99 and 10.81
     - 150.7
     - 96.2
     - 0.64
   * - VDD_AO
     - 1.03 and 2.81
     - 27.8
     - 32.6
     - 1.17

The charge per edge is the same at 125 MHz, within 0.01 pC. The SRAMs' charge is left out. Dynamic
IR drop was not run.

Clock trees and gates
---------------------

``make clocks`` on the extracted layout::

    trees at slow
    tree         registers   mean_ns    min_ns    max_ns   skew_ns    off_ns
    datapath          5936     2.480     2.392     2.584     0.192     0.000
    clk_core_ao        262     2.431     2.417     2.479     0.062    -0.049
    clk_cfg            157     2.487     2.470     2.504     0.034     0.007

    trees at fast
    tree         registers   mean_ns    min_ns    max_ns   skew_ns    off_ns
    datapath          5936     1.042     0.999     1.111     0.112     0.000
    clk_core_ao        262     0.998     0.987     1.008     0.022    -0.044
    clk_cfg            157     1.043     1.032     1.062     0.031     0.001

    spare flip-flops, on no tree: 123

The 425 gated branches lie from -0.085 to +0.096 ns of the datapath tree's mean at slow and from
-0.042 to +0.054 ns at fast. The datapath tree's mean insertion delay is 2.480 ns at slow, against
2.173 ns at release 1.4, since leaves now span at most 100 um. The clock-pin slew is 69 ps (129 ps
at release 1.4) and the port registers lie within 107 ps of their mean (143 ps). The gates' enable
checks: worst setup 1.489 ns (115 MHz) and 0.794 ns (125 MHz) at slow, worst hold 0.308 ns at fast,
426 gates.

Phase window of clk_cfg
-----------------------

``make handoff`` timed the paths between the two clocks on the final layout with the sign-off runs'
parasitics, in each grade's ``func`` constraints (``ppmd_clock_phase.txt``,
``ppmd_clock_phase_125.txt``)::

    115 MHz
    slow  core>cfg setup 1.932 hold 1.505  cfg>core setup 1.315 hold 0.802  clk_cfg may lead 0.802 ns, lag 1.315 ns
    typ   core>cfg setup 4.469 hold 0.873  cfg>core setup 2.360 hold 0.478  clk_cfg may lead 0.478 ns, lag 0.873 ns
    fast  core>cfg setup 5.890 hold 0.507  cfg>core setup 2.934 hold 0.306  clk_cfg may lead 0.306 ns, lag 0.507 ns
    125 MHz
    slow  core>cfg setup 1.237 hold 1.505  cfg>core setup 0.720 hold 0.802  clk_cfg may lead 0.802 ns, lag 0.720 ns
    typ   core>cfg setup 3.774 hold 0.873  cfg>core setup 1.897 hold 0.478  clk_cfg may lead 0.478 ns, lag 0.873 ns
    fast  core>cfg setup 5.195 hold 0.507  cfg>core setup 2.536 hold 0.306  clk_cfg may lead 0.306 ns, lag 0.507 ns

The window is 0.306 ns lead and 0.507 ns lag at every corner of both grades, against 0.077 ns and
0.320 ns at release 1.4 and the goal of 0.15 ns and 0.40 ns. At 125 MHz slow, 1.237 ns of setup is
left from ``clk_core`` to ``clk_cfg`` and 0.720 ns the other way (0.461 and 0.915 ns at release 1.4).
The integration notes give the four slacks per corner before and after.

Power before and after
----------------------

In the traffic window (cycles 3,739 to 45,349), at the typical corner, release 1.4's layout against
release 1.5's:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - 1.4 at 115 MHz
     - 1.5 at 115 MHz
     - 1.4 at 125 MHz
     - 1.5 at 125 MHz
   * - Clock network
     - 11.22
     - 11.03
     - 12.19
     - 11.99
   * - Registers and clock gates
     - 13.69
     - 13.62
     - 14.87
     - 14.80
   * - Logic
     - 4.23
     - 4.28
     - 4.60
     - 4.64
   * - SRAMs
     - 11.49
     - 11.49
     - 12.49
     - 12.49
   * - Total
     - 40.63
     - 40.42
     - 44.16
     - 43.92

Leakage of the whole block is 0.060 mW at the typical corner, of which the decoupling cells take
0.048 mW, the spares 0.0002 mW and the revision cells 0.000002 mW. Both goals (50.0 and 54.4 mW) hold.

Hand-off
--------

``make handoff`` wrote the views of both grades from this run in 4 minutes and exited 0. Every view's
check passed: the abstract (733 signal pins, 3 supply pins, 0 faults), the GDS labels, the supplies
with every text view read for the SRAM array supply's other spelling (0 faults), the UPF (0 faults),
every standalone SDC within 0.3 ps of the expected difference from sign-off (limit 10 ps), and the
Liberty in a wrapper within 15.0 ps of flat timing (limit 50 ps, the reset ports in ``shift``). The
new views::

    spare_list: 1130 spare cells, 123 spare flip-flops, written to build/flow/reports/spares_list.txt
    revision cells: 8 bits give 0x13, each on a Metal2 wire to one of its tie cells; written to build/handoff/ppmd_revision.txt

The spare list holds the 823 spares and their 307 ties. The IR reports give VDD_PD 34.10 mW and
VDD_AO 6.30 mW at 115 MHz (37.00 and 6.85 mW at 125 MHz). The UPF puts 80,907 netlist cells on VDD_PD
and 18,607 on VDD_AO, and its script counts 43,452 fill cells of the layout that the netlist leaves
out.

Not run
-------

Density and metal fill, dynamic IR drop (the charge figures above are an estimate), glitch power,
DRC and LVS inside the SRAMs, the kit's extra DRC rules at this size, and any change built from the
spares or a revision bit flipped in the layout.
