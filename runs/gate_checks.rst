Gate-level checks on the placed netlist
=======================================

The project's own gate-level checks run on a netlist of the flow in the event simulator, in four
states, with the kit's cell and SRAM models and no delays. ``make gate-checks`` runs the three of
them on ``build/flow/7_placed.v``, or on another stage's netlist with ``GATE_STAGE``, and fails if
any of them fails or if the netlist is missing.

.. list-table::
   :header-rows: 1

   * - Check
     - What is run
     - Passes when
   * - ``gate-scan``
     - test mode and shift, both clocks at 40 ns from one source, a walking one, a walking zero
       and random bits of its own on every chain
     - every chain gives back its own bits at exactly the length of the flow's scan report, without
       inversion, and the report's chains hold every scan flop of the netlist
   * - ``gate-reset``
     - both resets for 16 ``clk_core`` cycles from an all-unknown start, then the power-up sequence
       of the PPMD interface manual over AXI (``PD_REQ``, ``pwr_pd_good``, ``PD_RESET`` 0, ``CLAMP`` 0),
       then 256 cycles after ``STATUS.INIT_DONE``
     - none of the 16 control outputs is unknown at any falling edge of ``clk_core`` from the end of
       reset on, and every power-up access answers OKAY
   * - ``gate-isolation``
     - ``POWER`` at its reset value and ``test_mode`` 0, every net driven by a cell of the layout's
       group PD forced unknown for the whole run, 160 random register operations (reads, writes and
       refused accesses) and random stream and feed-through inputs
     - no output bit and no D or Q of an always-on flop is unknown, the clamped outputs are 0, each
       access answers as the interface manual gives for an isolated datapath, the feed-through is
       bit-exact two cycles later, and every net that a switched cell drives reaches always-on
       cells and ports only through a ``u_iso_*`` clamp

The switched domain is taken from the group PD of the stage's DEF and not from instance names,
because the 4,944 cells that the flow added to PD carry no ``u_datapath`` prefix. The
force list, the list of always-on flop pins and the clamp structure check are written by
``scripts/sim_isolation_lists.tcl``, and the chain lengths by ``scripts/sim_scan_chains.tcl``.

Results at f3ee05d
------------------

The netlist is ``7_placed.v`` of commit f3ee05d, built by ``make place THREADS=2`` in a clean
export of that commit, because ``build/flow`` held netlists of flow changes that were not yet
committed. Times are wall-clock seconds on two threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
     - Time
   * - ``gate-scan``
     - pass
     - 16 chains, 6,339 flops, 2,408 bits shifted, lengths 455 and 456 (chains 0 to 12), 263, 77
       and 78, as reported
     - 1 s
   * - ``gate-reset``
     - pass
     - 439 samples of 16 control outputs, 0 unknown, ``STATUS.INIT_DONE`` after 7 reads
     - 1 s
   * - ``gate-isolation``, simulation
     - pass
     - 32,661 nets of 32,001 switched cells forced, all read back unknown at the end, 836 flop pins
       watched, 2,549 cycles, 192 accesses (65 refused), 2,545 feed-through beats
     - 7 s
   * - ``gate-isolation``, clamp structure
     - fail
     - 4 switched nets read by always-on cells that are not clamps
     - with the above

The whole ``gate-checks`` run took 9 s. Seeds 2 to 5 gave the same results.

Switched nets read by always-on cells
-------------------------------------

No unknown reached a port or an always-on flop in simulation, since each of these paths ends in PD
or in a clamp. Each one is still an always-on cell whose input floats while VDD_PD is off, against
the rule of the specification's section Power intent and clamps that every datapath output passes
a clamp before it reaches an always-on cell. All four are cells that the flow added or moved, and
their domains come from the flow's assignment of such cells::

    FAIL \u_regs.write_data[11]_pd: switched net read by load_slew45283/A, which is no clamp
    FAIL net46109: switched net read by _0990_/A, which is no clamp
    FAIL net49053: switched net read by rebuffer49126/A, which is no clamp
    FAIL net50164: switched net read by rebuffer50272/A, which is no clamp

.. list-table::
   :header-rows: 1

   * - Net and driver (PD)
     - Always-on reader (AO_SOUTH)
     - Loads behind the reader
   * - ``u_regs.write_data[11]_pd`` from ``pd_split_70``
     - ``load_slew45283`` (buf_4)
     - ``A_DIN`` of LT0 and LT1 only
   * - ``net46109`` from ``load_slew46180``, which buffers ``u_regs.write_strobe[1]`` after ``_0989_``
     - ``_0990_`` (inv_2)
     - ``A_BM`` of LT1 only
   * - ``net49053`` from ``rebuffer49124``, end of chain 1 (``lane[15].u_lane.product[8]``)
     - ``rebuffer49126``, ``rebuffer50407``, ``rebuffer50408`` (inv_8)
     - ``u_iso_scan_out.g_bit[1]``
   * - ``net50164`` from ``rebuffer50270``, end of chain 0 (``lane[8].u_lane.product[8]``)
     - ``rebuffer50272``, ``rebuffer50273`` (inv_8)
     - ``u_iso_scan_out.g_bit[0]``

The first two are always-on cells between two parts of PD, and they belong in PD. The last two are
repair inverters between a datapath chain end and its clamp, which belong on the side of their
driver. The same check on the netlist of ebbebad found five such nets, and one more kind: the
buffer ``fanout40801`` in PD carried ``u_regs.address[8]`` to ``SCD`` of
``u_regs.u_pd_good_sync.stage2``, so that chain 14 passed through the switched domain.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Switched cells (flow-added)
     - Faults
     - Kinds
   * - ebbebad, placed
     - 30,812 (4,832)
     - 5
     - always-on buffers between PD parts (3), repair inverters before a chain-end clamp (1), a PD
       buffer in an always-on chain (1)
   * - f3ee05d, placed
     - 32,001 (4,944)
     - 4
     - always-on cells between PD parts (2), repair inverters before a chain-end clamp (2)

A placed netlist of later flow changes, not yet committed, showed the same kinds, among them the
synthesized inverter ``_0940_`` reading ``u_datapath._17952_``.

Faults seen to fail
-------------------

Each fault was written into a scratch copy of the f3ee05d netlist or scan report by ``sed`` or
``awk`` and run through the same make target with ``GATE_NETLIST``, ``GATE_SCAN_REPORT`` or
``GATE_DEF`` pointing at the copy.

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Result
   * - ``gate-scan``
     - ``SCD`` of ``u_datapath.st_owed[3]`` tied low
     - chain 8 FAIL broken, its last 456 bits all 0
   * - ``gate-scan``
     - port buffer of ``scan_out[14]`` turned into an inverter
     - chain 14 FAIL inverted
   * - ``gate-scan``
     - report with chain 9 one longer and chain 10 one shorter
     - chain 9 FAIL shorter than reported, chain 10 FAIL longer than reported
   * - ``gate-scan``
     - report with chain 9 one longer
     - FAIL before simulation: PD holds 5921 scan flops, its chains 5922
   * - ``gate-reset``
     - ``RESET_B`` of ``u_regs.axi_bvalid`` tied high
     - ``axi_bvalid`` unknown from the first sample after reset, every power-up access hung
   * - ``gate-isolation``
     - clamp enable of ``u_iso_cnt_ready`` tied off
     - ``cnt_ready`` unknown in all 2,549 samples
   * - ``gate-isolation``
     - clamp enable of ``u_iso_st_busy`` tied off
     - D and Q of ``u_regs.axi_rdata[1]`` unknown from the first ``STATUS`` read, 31 access errors
   * - ``gate-isolation``
     - loads of ``u_iso_acc_ack`` moved ahead of the clamp
     - 2 more structure faults (``_0172_`` read by ``_1003_/A1`` and ``_1550_/A1``), simulation clean
   * - all three
     - ``GATE_STAGE=99_none``, no netlist
     - each FAIL with no netlist, ``gate-checks`` exit 2

Lines from the faulty runs::

    chain  8  clk_core/PD  reported  456  FAIL broken, last 456 bits out: 456 zeros, 0 ones, 0 unknown
    chain 14  clk_cfg/AO  reported   77  length 77 FAIL inverted
    chain  9  clk_core/PD  reported  456  length 455 FAIL shorter than reported
    FAIL 139.0 ns, after reset: axi_bvalid is unknown
    FAIL 461.0 ns: u_regs.axi_rdata[1]$_DFFE_PP0P_/D is unknown
    FAIL _0172_: switched net read by _1003_/A1, which is no clamp

Limits
------

The simulation finds only the unknowns that the traffic carries to a port or an always-on flop. A
clamp lost on ``acc_ack`` stays hidden there, because the register block reads the acknowledge
only while an access is in flight, and no access reaches an isolated datapath. The structure check
finds a missing clamp but not a clamp whose enable is tied off, which only the simulation finds.
``SCD`` pins are left to the structure check, since ``scan_en`` is 0 in the isolation run.

The kit's models were used without delays. The simulator was seen to give the old value to a flop
whose clock passes a clock gate and four buffers, so no delay was added to the flops' outputs. No
netlist after the clock tree was written yet, so the checks have not run on a clock tree or a
routed netlist. The reset check covers both resets together from an unknown start. Each reset
alone, the log tables and stream traffic after power-up are left to the testbench.
