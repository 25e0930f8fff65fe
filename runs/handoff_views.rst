Views for the chip
==================

The block is handed to the chip as a set of views that ``make handoff`` writes into
``build/handoff`` from the final layout in ``build/flow`` and from the full sign-off run of that
layout. The figures were first taken from a run on the flow at f96193d with the changes that this
record describes, on the final layout whose DEF has the SHA-256 ``7382d6e0fad8...``::

    make handoff THREADS=4 HANDOFF_IR=build/handoff-work/signoff -o build/flow/final.def -o build/flow/final.gds

The ``-o`` options keep make from remaking the final layout, which the views only read. The whole
target took 46 s. Why the drop came from another run than the parasitics is told under Open points.

``make handoff THREADS=4`` ran again after the recorded full sign-off run at c07fdb3 (run record
of the full sign-off), on its build, whose final DEF has the same SHA-256. It read the parasitics
and the drop from that run, took about 2 minutes and gave the same views and figures: the Liberty
in a wrapper within 7.5 ps of flat timing at slow and 2.6 ps at fast, the standalone constraints
equal to the originals in the flow's timer, and the drops and tap currents of the tables below.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Size
   * - ``ppmd.gds``
     - the signed-off GDS, a copy of ``final.gds``, whose hash the sign-off run recorded
     - 52.8 MB
   * - ``ppmd.lef``
     - abstract of 2198.40 by 1474.20 um, 733 signal pins, one pin for each supply, obstructions
     - 339 kB
   * - ``ppmd.v``
     - netlist of the 36,686 instances, fill left out
     - 6.9 MB
   * - ``ppmd_supplies.v``
     - the same netlist with 73,384 supply pins connected and the ports ``VDD_PD``, ``VDD_AO`` and ``VSS``
     - 8.1 MB
   * - ``ppmd_rcmax.spef``, ``ppmd_rcmin.spef``
     - parasitics of the sign-off run, 37,783 nets, see Parasitic corners
     - 41 MB each
   * - ``sdc/ppmd_MODE_CORNER.sdc``
     - standalone constraints of ``func``, ``pdoff`` and ``shift`` at ``slow``, ``typ`` and ``fast``
     - 258 to 287 kB each
   * - ``lib/ppmd_CORNER.lib``
     - timing model at ``slow``, ``typ`` and ``fast`` in the ``func`` constraints, 1,277 timing arcs each
     - 2.7 MB each
   * - ``ppmd.upf``
     - the power intent, a copy of ``power/ppmd.upf``
     - 2.6 kB
   * - ``ppmd_ir.txt``
     - static drop of each supply, its worst place and the current of each tap
     - 1.7 kB

The abstract's pins stand as follows. Each supply pin has a 10 by 10 um port on TopMetal2 at every
tap that the power grid stage made, at the points of ``reports/supply_sources.toml``. Metal1 to
Metal5 are obstructed over the whole outline. On TopMetal1 the 98 straps are obstructions, and on
TopMetal2 the 100 pieces of the straps that are left when the taps are cut out of them.

.. list-table::
   :header-rows: 1

   * - Pins
     - Layer
     - Edge
     - Count
   * - signal
     - Metal2
     - south
     - 147
   * - signal
     - Metal3
     - east
     - 326
   * - signal
     - Metal3
     - west
     - 260
   * - ``VDD_PD``
     - TopMetal2
     - north strap
     - 6
   * - ``VDD_AO``
     - TopMetal2
     - south strap
     - 4
   * - ``VSS``
     - TopMetal2
     - north and south straps
     - 6

The supply netlist was checked against the placement. Every cell whose centre lies in the ``PD``
region has its power pin on ``VDD_PD``, every other cell on ``VDD_AO``, and every cell its ground
pin on ``VSS``. That held for 34,277 cells and the 12 SRAMs (both ``VDD!`` and ``VDDARRAY!``) in
``PD``, 2,162 cells in ``AO_SOUTH``, 233 in ``AO_EAST`` and 2 in ``AO_WEST``.

Parasitic corners
-----------------

The kit has one extraction corner for OpenRCX, ``IHP_rcx_patterns.rules``, which holds a single
model (``DensityRate 1 0``) and which its LibreLane set-up uses for the nominal corner only. The
flow platform's ``rcx_patterns.rules`` and ``IHP_rcx_patterns.rules`` are the same file as the
kit's, and its ``setRC.tcl`` holds one set of layer values for estimates. The kit's
``ihp-sg13g2.min.magic.rules`` and ``ihp-sg13g2.max.magic.rules`` are generated with open tools
and are not used by the set-up, the flow or sign-off, and the kit's ``parasitics/itf`` has a
typical file only.

Sign-off's parasitics step extracts once with ``IHP_rcx_patterns.rules`` (``define_process_corner
-ext_model_index 0``, cut resistances set on the layers) and writes the result three times. The
files differ only in ``*C_UNIT``, which is 1.12 pF at ``slow``, 1 pF at ``typ`` and 0.88 pF at
``fast``, so every capacitance is scaled and no resistance is. ``ppmd_rcmax.spef`` is therefore
the sign-off run's ``slow_1p08V_125C.spef`` (nominal capacitance times 1.12) and
``ppmd_rcmin.spef`` its ``fast_1p32V_m40C.spef`` (times 0.88). They are no extraction at the
kit's RC corners, since the kit has none.

Standalone constraints
----------------------

The constraints of each mode take the port budgets from the clock tree through sign-off's
``at_mean_arrival``, which gives each port delay a reference pin, the clock pin of the register
nearest the mean arrival. ``flow/standalone_sdc.tcl`` reads the parasitics and then the mode's constraints, as
sign-off does, writes them out flat, and turns each delay against a reference pin into a number
against the clock at its port. Since the pin's arrival differs by corner, there is one file for
every mode and corner. An input takes the early or late arrival of the pin as the timer does. An
output takes its worst path's capture time, which includes the timer's credit for the clock path
that the launching register shares with the reference pin, since a number cannot carry that
credit by itself. The credit is up to 0.200 ns at ``slow``, 0.126 ns at ``typ`` and 0.085 ns at
``fast``. In ``shift`` the bound on the resets ignores the clock latency but counts the output
delay, so it gets 254 bounds of its own, one for each output that a reset reaches.

.. list-table::
   :header-rows: 1

   * - Corner
     - Reference pin of ``clk_core``
     - Early, late (ns)
     - Reference pin of ``clk_cfg``
     - Early, late (ns)
   * - slow
     - ``u_datapath.u_count_store.entry_tag[28][6]``
     - 1.8904, 2.0894
     - ``u_regs.axi_rvalid``
     - 1.9055, 2.1061
   * - typ
     - ``u_datapath.u_posterior_buffer.held_memory[10][3]``
     - 1.1987, 1.3249
     - ``u_regs.axi_rdata[8]``
     - 1.1960, 1.3219
   * - fast
     - ``u_datapath.u_estimator.s3_posterior[2]``
     - 0.7968, 0.8807
     - ``u_regs.write_data[9]``
     - 0.8113, 0.8967

``scripts/port_slack.tcl`` times the final layout with its parasitics in one session for each
mode, corner and set of constraints, and ``scripts/compare_port_slack.py`` compares the worst
setup and hold slack of each port group and overall. For all three modes at ``slow`` and ``fast``
the standalone constraints gave the same slack as the original ones in every group, to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup (ns)
     - Slow hold (ns)
     - Fast setup (ns)
     - Fast hold (ns)
     - Largest difference in a group (ps)
   * - func
     - 0.3035
     - 0.1398
     - 2.6158
     - 0.0298
     - 0.0
   * - pdoff
     - 0.3035
     - 0.1398
     - 2.6530
     - 0.0298
     - 0.0
   * - shift
     - 11.4606
     - 0.1398
     - 16.6252
     - 0.0298
     - 0.0

Sign-off's timer picks other reference pins for ``clk_core`` than the flow's timer does, with the
same mean arrival to within 1 ps (``u_datapath.u_weight_bank.shadow[389]`` at slow), and gives more
credit at the outputs. The same comparison in OpenROAD, the timer of sign-off, with
``PORT_DEF=build/flow/final.def`` and ``openroad -no_init -no_splash -threads 4 -exit
scripts/port_slack.tcl``, matched sign-off's figures for the original constraints (worst output
setup 0.5709 ns at slow to ``llr_data``, as sign-off's 0.57091). There the standalone ``func``
constraints gave inputs within 0.8 ps and outputs 34 to 170 ps less slack at ``slow`` and 16 to
73 ps less at ``fast``. The hand-off constraints are thus never easier than the signed-off ones.

Timing model and the block's ports
----------------------------------

``flow/timing_model.tcl`` writes each corner's Liberty in a session of its own, from the final
database, the corner's sign-off parasitics and the standalone ``func`` constraints of the corner
without their driving cells. The model's ports were then timed in a wrapper that only instantiates
``ppmd`` (``scripts/port_wrapper.py``), with the standalone ``func`` constraints of the corner,
against flat timing of the final layout with the same constraints.

The first models, from the committed recipe, missed flat timing by up to 281 ps on the outputs and
1.84 ns on the asynchronous inputs at ``slow``:

.. code-block:: text

    Liberty in a wrapper against flat timing, func at slow
    group    side   setup_ns     other  diff_ps   hold_ns     other  diff_ps
    llr      out      0.4103    0.6912    280.9    0.6928    0.5519   -140.9
    post     out      0.5937    0.8416    247.9    1.1469    0.9677   -179.2
    irq_pwr  in       8.1841   10.0074   1823.3         -         -        -
    reset    in       7.4012    9.2380   1836.8         -         -        -

Two causes were found, and the first was also tried alone on the committed recipe.

The recipe loaded the flow's own extraction, ``12_eco.spef``, at every corner. That file is the
nominal extraction with no corner scaling, so the slow model had 12% less wire capacitance than
flat timing at ``slow`` and its clock-to-output arcs were short. With the sign-off parasitics of
each corner in the same recipe, every group except the asynchronous inputs came within 7.5 ps.

The bound on ``rst_core_n``, ``rst_cfg_n`` and ``pwr_pd_good`` is a ``set_max_delay
-ignore_clock_latency`` to the first stage of each synchronizer. The model states every input as
a setup check against the clock at its port, so the capture register's clock latency is taken off
the arc, and in the wrapper the bound was 1.85 ns looser at ``slow`` and 0.80 ns at ``fast``. The
timing model now puts the latency back on the setup arcs of the inputs whose bound ignores it. The
latency is taken for each row of the table at the row's clock slew (1.71 to 2.26 ns at ``slow``),
because the wrapper reads the arc at the slew that the clock's driving cell gives. One constant
added to all rows left 54 ps.

.. list-table:: Difference of the wrapper from flat timing (ps), before and after
   :header-rows: 1

   * - Ports
     - Side
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - ``cnt_*``
     - in
     - -4.0, +1.2
     - +108.7, -2.1
     - -57.2, +1.1
     - +33.7, -1.5
   * - ``cnt_*``
     - out
     - +216.7, -4.2
     - -148.1, +2.3
     - +16.5, -2.1
     - -24.4, +1.3
   * - ``tag_*`` (feed-through)
     - in
     - -32.8, +0.4
     - +42.2, -2.5
     - -26.8, +0.7
     - +19.5, -1.4
   * - ``tag_*`` (feed-through)
     - out
     - +143.3, -3.9
     - -53.3, +2.1
     - +52.3, -2.0
     - -8.5, +1.4
   * - ``llr_*``
     - in
     - -64.4, +1.1
     - +92.0, -2.1
     - -55.5, +0.9
     - +19.8, -1.5
   * - ``llr_*``
     - out
     - +280.9, -7.5
     - -140.9, +2.3
     - -12.3, -2.1
     - -37.1, +1.4
   * - ``post_*``
     - in
     - -95.9, +0.8
     - +84.0, -2.2
     - -59.9, +0.5
     - +40.8, -1.5
   * - ``post_*``
     - out
     - +247.9, -7.1
     - -179.2, +0.2
     - -16.5, -1.9
     - +1.3, +1.2
   * - ``axi_*``
     - in
     - +51.9, -0.2
     - +19.7, -0.5
     - -45.5, 0.0
     - +10.1, -0.3
   * - ``axi_*``
     - out
     - +99.8, -1.6
     - -28.6, +1.0
     - +1.7, -0.7
     - -2.0, +0.4
   * - ``scan_*``
     - in
     - -60.2, -4.4
     - +32.3, 0.0
     - -71.9, -2.6
     - +20.8, -1.6
   * - ``scan_*``
     - out
     - +230.4, -4.5
     - -40.8, +0.8
     - +56.1, -2.5
     - -1.8, +0.2
   * - ``irq``, ``pwr_*``
     - in
     - +1823.3, -0.7
     - no check
     - +781.8, -0.3
     - no check
   * - ``irq``, ``pwr_*``
     - out
     - +94.9, -2.1
     - -27.0, +1.1
     - -15.1, -0.9
     - -4.7, +0.4
   * - ``rst_*``
     - in
     - +1836.8, -1.2
     - no check
     - +774.4, -0.3
     - no check

A positive difference is slack that the wrapper shows and flat timing does not. The recipe fails
when a group differs by more than 50 ps (``HANDOFF_WRAPPER_LIMIT``). The flat slack of each group
is in the tables that ``make handoff`` prints.

Other modes
-----------

Models of ``pdoff`` and ``shift`` at ``slow`` were written by the same script with
``HANDOFF_SDC`` set to the mode's standalone constraints without driving cells, and their arcs
compared with the ``func`` model by ``scripts/compare_arcs.py``. The ``shift`` run stops with
FLW-0067 after the model is written, since in test mode each reset reaches every register of its
side.

``pdoff`` uses 1,115 arcs, all of them in the ``func`` view. The 162 arcs that it lacks are the
clock-to-output arcs of ``cnt_ready``, ``llr_*``, ``post_ready`` and 13 ``scan_out`` bits, whose
clamps hold them constant while ``VDD_PD`` is off. The ``func`` view covers ``pdoff``.

``shift`` uses 1,452 arcs, of which 256 are not in the ``func`` view. These are the paths of the
reset ports in test mode, where they clear the registers directly: an arc from ``rst_core_n`` or
``rst_cfg_n`` through the clears to 254 outputs, and a setup check of each reset against the other
clock (``rst_core_n`` to ``clk_cfg``, ``rst_cfg_n`` to ``clk_core``). The ``func`` view does not
cover them, and a chip that times scan shift from the views needs a ``shift`` model. The scan
ports themselves have their arcs in the ``func`` view. Only the presence of arcs was compared, not
their values.

IR drop
-------

``flow/ir_report.py`` reads the static analysis of the sign-off run and writes ``ppmd_ir.txt``.
The current of a tap is the current of the resistors that leave the tap's shape. Together the taps
of each net carry the power over the supply voltage to within 0.2%.

.. list-table::
   :header-rows: 1

   * - Net
     - Power (mW)
     - Worst drop
     - Where
     - Tap currents (mA)
   * - ``VDD_PD``
     - 51.60
     - 6.62 mV (0.55%)
     - ``input42934/VDD``, x 2149.64, y 419.26 um
     - 6.917, 7.412, 6.954, 7.761, 7.828, 6.161
   * - ``VDD_AO``
     - 6.03
     - 5.02 mV (0.42%)
     - ``input43116/VDD``, x 6.92, y 48.82 um
     - 2.203, 1.074, 0.359, 1.390
   * - ``VSS``
     - 57.70
     - 11.64 mV (0.97%)
     - ``output43435/VSS``, x 2157.09, y 173.67 um
     - 15.411, 14.031, 13.926 (north), 2.532, 0.823, 1.335 (south)

The taps are listed from west to east. The power is the mean over the bench's whole workload run
at ``typ`` in mode ``func``, and not a peak over a shorter window, since sign-off analyses no other.

Checks and their faulty inputs
------------------------------

Each check exits 1 when it fails or cannot read its inputs. Each was run once on a faulty input in
``build/handoff-work/bad``.

.. list-table::
   :header-rows: 1

   * - Check
     - Faulty input
     - Result
   * - ``scripts/check_abstract.py``
     - the written LEF without the Metal4 and TopMetal2 obstructions and with one ``VSS`` port moved 100 um
     - exit 1, 3 faults: ``VSS`` off its taps, no obstruction on Metal4, none on TopMetal2
   * - ``scripts/check_abstract.py``
     - the LEF of the committed recipe
     - exit 1, 24 faults: tap pins named ``VDD_PD_north_0`` and so on, no supply pins, Metal1 to Metal5 partly open
   * - ``scripts/check_supplies.py``
     - the supply netlist with ``VDDARRAY!`` of ``CS0`` and ``VDD`` of ``ANTENNA_10`` on ``VDD_AO``
     - exit 1, both found
   * - ``scripts/check_upf.py``
     - the UPF with ``load_upf power/ppmd_clamps.upf`` added
     - exit 1
   * - ``scripts/check_signoff_run.py``
     - ``build/signoff/full`` after its rerun, for the ir check
     - exit 1, the check ir is error
   * - ``flow/ir_report.py``
     - a copy of the run with ``n/a`` as a voltage, then without ``VSS.current.csv``
     - exit 1 each time
   * - ``scripts/compare_port_slack.py``
     - the wrapper timing of the committed recipe's models
     - exit 1, 20 slacks over 50 ps at ``slow``
   * - ``scripts/port_wrapper.py``, ``scripts/compare_arcs.py``
     - ``ppmd_ir.txt`` in place of a netlist or a Liberty file
     - exit 1 each

Commands of the other runs
--------------------------

The runs outside ``make handoff`` used the same scripts with their environment set by hand, the
make variables of the flow exported and ``$(PNR_RUN)`` standing for the place-and-route tool's
command line with 4 threads. The committed recipe's ``flow/timing_model.tcl`` and its constraint
copies were put into ``build/handoff-work/before`` with its first line pointing at
``flow/common.tcl``::

    HANDOFF_DIR=build/handoff-work/before HANDOFF_CORNER=slow $(PNR_RUN) build/handoff-work/before/timing_model.tcl
    PORT_CORNER=slow PORT_MODEL=build/handoff-work/before/ppmd_slow.lib PORT_WRAPPER=build/handoff-work/views/ppmd_wrapper.v \
        PORT_SDC=build/handoff/sdc/ppmd_func_slow.sdc PORT_REPORT=build/handoff-work/before/model_slow.txt \
        HANDOFF_SIGNOFF=build/signoff/full $(PNR_RUN) scripts/port_slack.tcl
    python3 scripts/compare_port_slack.py build/handoff-work/views/timing/standalone_func_slow.txt \
        build/handoff-work/before/model_slow.txt --limit 0.05 --skip all

The same at ``fast``, and once more with the recipe's ``read_spef`` pointed at the sign-off
parasitics of the corner. The models of the other modes, each renamed after its mode once
written::

    sed '/^set_driving_cell/d' build/handoff/sdc/ppmd_shift_slow.sdc > build/handoff-work/modes/ppmd_shift_slow.model.sdc
    HANDOFF_DIR=build/handoff-work/modes HANDOFF_CORNER=slow HANDOFF_SIGNOFF=build/signoff/full \
        HANDOFF_SDC=build/handoff-work/modes/ppmd_shift_slow.model.sdc $(PNR_RUN) flow/timing_model.tcl
    python3 scripts/compare_arcs.py build/handoff/lib/ppmd_slow.lib build/handoff-work/modes/lib/ppmd_shift_slow.lib

Open points
-----------

The full sign-off run in ``build/signoff/full`` was made again on the same layout while the views
were written, from a working tree whose testbench did not build, so its power and ir checks ended in errors. The
parasitics and their check are from that run. The drop is from a run of the ir check alone on the
tree at 8966cf3 and the same DEF, ``signoff run signoff/ppmd.toml --only ir -j 4 --out
build/handoff-work/signoff``, whose figures equal those of the earlier full run. With a whole
sign-off run, ``make handoff`` reads both from ``build/signoff/full``.

The GDS labels the supply taps with the names of the power grid stage (``VDD_PD_north_0`` and so
on), while the abstract, the netlists and the models name them ``VDD_PD``, ``VDD_AO`` and
``VSS``. An LVS of the chip that takes the block's labels as its ports must map those names.

The UPF names the hierarchy of the RTL (``u_datapath``, ``u_datapath/u_count_store/CS0/u_macro``),
which the flat netlist keeps only in its instance names. With ``/`` read as ``.`` 13 of its 14
objects are found there. ``u_datapath/st_busy``, the output that ``pd_clamp_high`` names, has no
net of that name in the flat netlist.

The standalone constraints carry no comments of the originals, so the reasons for their
exceptions and case analysis stand in the constraint files only. The output delays keep the
reference pins' credit of the flow's timer, which a register of the chip does not share.

The supply netlist check takes each cell's domain from the centre of its placement, so a cell
that the flow put in another fence than the one it stands in would be reported.
