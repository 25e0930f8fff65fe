Power recovery by clock gating
==============================

Release 1.3 clocked every flip-flop of the block on every edge. The datapath had one root gate,
open whenever VDD_PD is up, and each register with a load enable held its value through a
multiplexer. This record follows the job that gated the register banks: where the power went, which
banks were gated and why, and each attempt on a routed layout. Power figures are sign-off's
(``signoff run signoff/ppmd.toml --only power``, typical corner, glitches left out) in the traffic
window below; timing figures are sign-off's at 125 MHz (``signoff run signoff/ppmd_125.toml --only
timing``), each run with an ``--out`` of its own.

The window
----------

The workload run makes 51,549 cycles. It powers up, loads the tables, carries traffic and drains.
``make power-window`` runs it under a probe harness and finds the traffic: the first accepted count
beat is in cycle 3,739 and the last LLR beat in cycle 45,349, 41,611 cycles at both periods. The
bench's cycle is 1 ps longer than the period it is given (8.696 and 8.001 ns), and sign-off counts the
same time, so the windows are:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``from_ns``
     - ``to_ns``
   * - 115 MHz (``signoff/ppmd.toml``)
     - 32,509.996
     - 394,359.252
   * - 125 MHz (``signoff/ppmd_125.toml``)
     - 29,911.739
     - 362,841.350

Both configurations set ``[power]`` ``from_ns`` and ``to_ns`` to them, so that power and IR drop are
those of the peak, and the goals (50.0 mW at 115 MHz, 54.4 mW at 125 MHz) apply to the window.

Attempt 0: release 1.3 in the window
------------------------------------

Release 1.3's layout (runs ``build/signoff/att0_115`` and ``att0_125``) reads 63.22 mW at 115 MHz and
68.71 mW at 125 MHz in the window, against 58.95 and 64.07 mW over the whole run. ``make power-units``
shares sign-off's per-instance power out by unit; clock-tree buffers carry no unit path, so each is
shared among the units by the clock pins it reaches. Clock gates count as registers.

.. list-table:: Release 1.3, 115 MHz, in the window (mW)
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Register
     - Clock
     - Logic
     - Macro
     - Total
   * - ``u_datapath.u_estimator``
     - 1,527
     - 7.89
     - 3.09
     -
     - 2.58
     - 13.55
   * - ``u_datapath.u_count_store``
     - 834
     - 3.87
     - 1.70
     -
     - 3.22
     - 8.79
   * - ``u_datapath.u_llr_buffer``
     - 295
     - 1.36
     - 0.59
     -
     - 6.37
     - 8.33
   * - ``u_datapath.u_combiner``
     - 960
     - 5.15
     - 1.99
     -
     -
     - 7.14
   * - ``u_datapath.u_posterior_buffer``
     - 839
     - 4.26
     - 1.66
     -
     - 0.81
     - 6.72
   * - ``u_datapath.u_weight_bank``
     - 1,043
     - 4.24
     - 2.08
     -
     -
     - 6.32
   * - ``u_feedthrough``
     - 258
     - 2.52
     - 0.80
     -
     -
     - 3.32
   * - ``u_datapath.u_ingress``
     - 170
     - 0.89
     - 0.35
     -
     -
     - 1.24
   * - ``u_datapath.u_weight_unit``
     - 157
     - 0.81
     - 0.33
     -
     - 0.02
     - 1.15
   * - ``u_regs``
     - 155
     - 0.39
     - 0.27
     -
     -
     - 0.65
   * - rest of the datapath, power, resets
     - 105
     - 0.53
     - 0.25
     - 1.06
     -
     - 1.84
   * - top level (flow buffers, clamps)
     -
     -
     - 0.01
     - 4.14
     -
     - 4.15
   * - all
     - 6,343
     - 31.89
     - 13.12
     - 5.21
     - 13.00
     - 63.22

Registers and their clock took 71% of the window's power. Sign-off's own groups were clock 13.12,
sequential 31.89, combinational 5.21 and macro 13.00 mW.

Bank activity
-------------

``make power-window POWER_REVISION=c8d42af`` measured in the window, cycle by cycle, how often each
bank's load enable was high (the "used" column is the share of edges whose data a register actually
needed, where it loaded every cycle):

.. list-table::
   :header-rows: 1

   * - Bank
     - Flip-flops
     - Load enable
     - Duty
     - Gated
   * - weight bank shadow words (64 of 8)
     - 512
     - write of the pixel
     - 0.09%
     - one gate a pixel
   * - weight bank active words
     - 512
     - swap
     - 0.09%
     - 8 gates, 8 pixels each
   * - posterior held numbers (64 of 8)
     - 512
     - store of the entry
     - 0.01%
     - one gate an entry
   * - posterior ``store_data``, ``store_held``
     - 136
     - every cycle, used 0.77%
     - 100%
     - 3 gates on ``incoming``
   * - count store entry tags (64 of 8)
     - 512
     - overwrite of the entry
     - 0.01%
     - one gate an entry, and 8 for the valid bits
   * - LLR egress words
     - 128
     - load, or beat taken
     - 6.2 and 18.7%
     - one gate each
   * - estimator count reads, lanes, sums and means
     - 842
     - every cycle, used 48 to 50%
     - 100%
     - gates by stage, one a lane
   * - estimator batch and forgetting
     - 431
     - every cycle, used 6.5%
     - 100%
     - gates by stage
   * - weight unit pipeline
     - 117
     - every cycle, used 6.4%
     - 100%
     - gates by stage
   * - SRAM read registers (12 wrappers)
     - 672
     - every cycle, used 0.8 to 24%
     - 100%
     - one gate a wrapper, on the registered read
   * - register block settings (``clk_cfg``)
     - 59
     - AXI write
     - 0%
     - 5 gates
   * - combiner lanes and adder tree
     - 888
     - beat
     - 99.97%
     - not gated
   * - ingress beat registers
     - 133
     - beat
     - 99.97%
     - not gated
   * - feed-through
     - 258
     - every cycle
     - 100%
     - not gated

Every bank whose enable or use stays under about half of the window's cycles is gated. The combiner,
the ingress beat registers and the feed-through load in nearly every cycle of the traffic and stay
free, as do counters, pointers and handshake flags, and banks under 8 flip-flops. The RTL holds 291
gates; the layout clones 116 more where a gate's registers spread (``doc/floorplan.rst``, Clock
trees), for 407 bank gates and the root gate.

SRAM inputs
-----------

Each macro was already enabled only in a cycle that reads or writes it, but its data and address
pins moved in idle cycles. Counted in the workload's window (pin changes in idle cycles):

.. list-table::
   :header-rows: 1

   * - Macros
     - Pin
     - Before
     - After
     - Fix
   * - CS0 to CS3
     - A_DIN
     - 46,500 to 46,600
     - 0 to 203
     - write data held at 0 unless the pair is written
   * - CS0 to CS3
     - A_ADDR
     - 8,900 to 10,000
     - 300 to 1,400
     - an unread pair keeps its read address with the slot bits at 0
   * - LLR0, LLR1
     - A_DIN
     - 123,000 to 125,000
     - 0 to 25,000
     - data only on the byte written
   * - LLR0, LLR1
     - A_ADDR
     - 2,600
     - 1 to 3
     - address select on write or request
   * - POST0, POST1
     - A_DIN
     - 458,000
     - 0
     - ``store_data`` gated
   * - MEAN0, MEAN1
     - A_DIN
     - 1,630 to 1,640
     - 960 to 1,230
     - ``write_data`` gated by its write
   * - LT0, LT1
     - A_ADDR
     - 17,943
     - 255
     - the mantissa registers gated

LLR1's byte mask still changes in idle cycles, since the combiner's byte enable is shared by both
macros. Sign-off's macro power in the window fell from 13.00 mW (attempt 0) to 11.49 mW (attempt 2).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Power, 115 MHz (mW)
     - Clock
     - Sequential
     - Logic
     - Macro
     - Setup, 125 MHz slow (ns)
     - Hold, fast (ns)
     - Gating setup / hold (ns)
   * - 0: release 1.3
     - 63.22
     - 13.12
     - 31.89
     - 5.21
     - 13.00
     - +0.111
     - +0.026
     - 2.98 / 1.30 (root gate)
   * - 1: gated RTL, first layout
     - 40.34
     - 10.93
     - 13.66
     - 4.26
     - 11.49
     - -0.636
     - +0.091
     - 0.28 / 0.32
   * - 2: reset tree and tree balance
     - 40.62
     - 11.22
     - 13.69
     - 4.23
     - 11.49
     - +0.001
     - +0.055
     - 0.61 / 0.28
   * - 3: SRAM clocks one level early
     -
     -
     -
     -
     -
     - -0.004
     - +0.039
     -
   * - 4: LLR read registers at the pins
     - not routed
     -
     -
     -
     -
     -
     -
     -
   * - 5: LLR read gates delayed
     - 40.60
     -
     -
     -
     -
     - +0.074
     - +0.032
     -
   * - 6: the same, a stronger delay cell
     - not routed
     -
     -
     -
     -
     -
     -
     -
   * - 7: attempt 2, ECO setup margin 0.05 ns
     - 40.63
     - 11.22
     - 13.69
     - 4.23
     - 11.49
     - +0.094
     - +0.056
     - 0.64 / 0.28

Attempts 1 to 7 ran in the build folder of a second work tree; their sign-off runs are named below
as they stand there. Attempt 1 (``att1_115`` and ``att1_t125``) was the gated
RTL through the flow with the changes needed to route it: the gates' test enables joined to the scan
enable net, the trees built from the clocks' roots so that the tree builder balances the gated
branches, the gates cloned where their registers spread, and one more track of Metal3 and Metal5 in
the global route. Power fell by 22.9 mW, all of it in the gated banks: the weight bank from 6.32 to
0.90 mW, the posterior buffer from 6.72 to 1.41, the count store from 8.79 to 4.44, the estimator
from 13.55 to 9.00 and the LLR buffer from 8.33 to 6.65. Timing at 8.0 ns failed on 93 endpoints, all
behind the datapath reset. The gates' reset terms had put netlist inverters on the reset net, the
flow took them for part of its tree and kept its chain of 20 repair buffers (7.4 ns), and the early
launch register, moved to the clock port's net with the tree's root buffer far away, saw a 0.47 ns
clock slew (sign-off's limit is 0.15 ns).

Attempt 2 (``att2_115`` and ``att2_t125``) rebuilt the reset tree with the clock trees, put the early
register and the tree's root buffer beside the port, and balanced the always-on trees again on the
extracted routes in the ECO stage: the placement's estimates had left them 0.2 ns late at slow.
Setup passed at +0.001 ns on the LLR0 read (6.78 ns of access into its read register), every tree and
gated branch was within 0.15 ns of the datapath tree, and the scan, reset and isolation simulations
passed on its netlist.

Attempts 3 to 7 looked for setup margin at 125 MHz, where attempt 2 left +0.001 ns on the read of
LLR0 (``att2_t125``)::

    u_datapath.u_llr_buffer.LLR0.u_macro/A_CLK      2.301
    u_datapath.u_llr_buffer.LLR0.u_macro/A_DOUT[25] 9.079   (6.778 ns access)
    u_datapath.u_llr_buffer.LLR0.read_data[25]/D    9.522   (slew 0.436 ns)
    library setup time                             -0.455
    slack (MET)                                     0.0009

The LLR buffer's SRAMs face the always-on strip, so their read registers stand away from the data
pins, and the macro's weak output reaches them with a slow edge that costs most of the setup time.

- Attempt 3 moved every SRAM's clock pin one level up its tree, 0.11 ns earlier. The path moved to
  another bit whose register stood further off (slew 0.54 ns), and read -0.004 ns. Undone.
- Attempt 4 placed the LLR buffer's read registers at their macros' data pins after global
  placement. The pins face the strip, so the registers landed in it and legalization moved them;
  global route read -0.198 ns, and detailed routing stopped because an antenna diode stood outside
  its domain after the fill. Undone.
- Attempt 5 clocked the LLR read registers' gates through a sg13g2_buf_1 (``att4_t125``):
  +0.074 ns setup and +0.032 ns hold at 125 MHz, 40.60 mW at 115 MHz, but those gated branches came
  0.17 ns after the datapath tree's mean, over the clock check's bound of 0.15 ns. Undone.
- Attempt 6 used sg13g2_buf_4 for the delay, and detailed routing stopped on an antenna diode outside
  its domain after the fill, as in attempt 4. Undone. The flow's handling of such a diode stays a
  known weakness; the layouts of attempts 2 and 7 do not meet it.
- Attempt 7 kept attempt 2's layout to the routed stage and let the ECO round repair setup to a
  margin of 0.05 ns instead of zero (``att5_t125``, the same final DEF as the release's). The round
  resized or buffered 232 cells: +0.094 ns setup (``post_valid`` to ``post_ready``, with the LLR0
  read at +0.115 ns) and +0.056 ns hold at 125 MHz, every tree and gated branch within 0.15 ns of the
  datapath tree. It is the release's layout (``runs/release_1.4.rst``): 40.63 mW at 115 MHz and
  44.16 mW at 125 MHz in the window, against goals of 50.0 and 54.4 mW.

The gating slack column is the worst setup and hold of the gates' enable checks at 125 MHz (slow
and fast corners, every mode), from ``make gating-slack``; attempt 0 has the root gate alone.

