PPMD specification
==================

The PPM demapper (PPMD) turns photon counts from a 64-pixel detector array
into 8-bit slot log-likelihood ratios (LLRs) for an SCPPM decoder. It weights
each pixel's count by log(1 + s/b), where s and b are the pixel's signal and
background means, and it tracks both means from the slot posteriors that the
decoder returns. The block sits between the photon slot binner (west) and the
decoder (east) of an optical ground receiver. It is one flat block, ``ppmd``,
in IHP SG13G2 at 115 MHz, and one layout also serves a 125 MHz grade (see
Speed grades). This document describes revision 1.4, which adds the
initial-pass interrupt (``INIT_DONE``, bit 5 of ``IRQ_STATUS`` and
``IRQ_ENABLE``) and reads 0x14 in the low byte of ``ID``. Revision 1.3 made
``ID`` name the revision, and revision 1.2 added the frame-error interrupt.

The datapath and its 12 SRAMs are on a switchable supply, VDD_PD. The
register block, the power control, the isolation clamps and a 129-bit
feed-through for the binner's time tags are on VDD_AO, which stays on while
the board turns VDD_PD off between passes.

Ports, registers and the software sequences are given in the PPMD interface
manual. This document gives the function behind them, bit for bit, and the
structure, clocking and floorplan of the block.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - ``clk_core``
     - 115 MHz (8.695 ns)
     - specification
   * - ``clk_cfg``
     - 57.5 MHz (17.39 ns)
     - ``clk_core`` / 2
   * - Symbol time at 64 lanes
     - 16 cycles
     - one slot per cycle, 16-PPM
   * - Symbol rate
     - 7.1875 Msymbols/s
     - 115 MHz / 16
   * - Coded bit rate
     - 28.75 Mb/s
     - 4 bits per 16-PPM symbol
   * - Count-to-LLR-written latency
     - 6 cycles (7 at 32 lanes)
     - pipeline below, limit 8
   * - Last posterior of a batch to first new-weight slot
     - at most 132 cycles (148 at 32 lanes)
     - 16 + 64 + 36 + 16 (16 + 64 + 36 + 32 at 32 lanes), limit 160
   * - Held symbols in the count store
     - 64
     - 4 x 512 words of 64 bits, 16 words of 128 bits a symbol
   * - LLR buffer
     - 512 symbols
     - 2 x 512 words of 64 bits, 8 LLRs a word
   * - Posterior buffer
     - 64 held symbols
     - 2 x 64 words of 64 bits

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - count c
     - 2
     - photons in one slot of one pixel, 0 to 3
   * - posterior P
     - 8
     - probability of the pulse in a slot, units of 1/256
   * - weight w
     - 8
     - unsigned, 5 fraction bits (32 is 1.0)
   * - slot LLR
     - 8
     - unsigned, saturated
   * - means s, b
     - 16
     - unsigned, 14 fraction bits (16384 is one photon a slot)
   * - E accumulator
     - 18
     - sum of P x c over a batch, saturating
   * - T accumulator
     - 14
     - sum of c over a batch, saturating
   * - log-table entry
     - 16
     - unsigned, 16 fraction bits

Combiner
--------

For each slot t of a symbol the combiner forms

.. code-block:: text

   sum  = c[0][t] * w[0] + c[1][t] * w[1] + ... + c[63][t] * w[63]
   llr  = min(255, sum >> SHIFT)

where c[p][t] is bits 2p+1:2p of the slot's count beat, w[p] the active
weight of pixel p and ``SHIFT`` the value of ``LLR_SCALE.SHIFT`` latched when
the symbol's slot 0 was accepted. The sum needs 16 bits (64 x 3 x 255 =
48,960).

The combiner has ``LANES`` lanes (64, or 32). With 64 lanes each lane takes
one pixel and a slot is combined every cycle. With 32 lanes each lane takes
two pixels in two cycles, the count port accepts a beat every other cycle
and the symbol rate halves.

Pipeline at 64 lanes, counted in ``clk_core`` edges from the edge that
accepts a count beat (edge 0):

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - count beat, slot number, symbol's shift
   * - 1
     - 64 products c x w (10 bits each)
   * - 2
     - 16 sums of four products
   * - 3
     - 4 sums of four
   * - 4
     - slot sum
   * - 5
     - shifted and saturated LLR, its LLR-buffer address and byte mask
   * - 6
     - LLR written into LLR0 (even slots) or LLR1 (odd slots)

The count beat is also written into the count store at edge 1 when its
symbol is held.

At 32 lanes the second half of each beat reaches the lanes one edge after
the first, so the pipeline takes one more edge and the slot LLR is written
at edge 7, within the limit of 8. A symbol then lasts 32 cycles, which is
also the longest wait for a symbol boundary (see Pass spacing and order).
The first LLR beat of a symbol is valid at most 12 cycles after its slot 15
is accepted at both widths.

Weights
~~~~~~~

The weight bank holds two banks of 64 weights in flip-flops. One bank is
active and feeds the lanes, the other is the shadow bank that the weight unit
writes. A datapath reset sets every weight of both banks to 32 (1.0), so
that the LLRs are plain count sums, scaled by ``SHIFT``, until the first batch
completes. With the reset value of ``SHIFT`` (5) the LLR of a slot is then
its total count, saturated.

A set is the 64 weights of one batch, written in pixel order 0 to 63. The
banks swap under these rules:

- the first write of a set cancels a swap that is armed and not yet made;
- a swap is armed when the 64th weight of a set is written and the pass that
  produced it has been committed (see Estimator);
- an armed swap is made at the next symbol boundary, which is the first cycle
  in which the lanes are not in the middle of a symbol (between slot 15 of
  one symbol and slot 0 of the next, or with no symbol in progress).

Every swap therefore makes one complete set active, and every symbol is
combined with one set for all 16 of its slots. The estimator is never
stalled for a swap.

Held symbols and the count store
--------------------------------

Symbol i (numbered from 0 at each enable) is held when i mod D is 0, where D
is ``HOLD.D``. It is held symbol h = i / D. The ingress writes the 16 count
words of a held symbol into the count store, and the posterior intake keeps
the decoder's posterior of a held symbol for the estimator. Posteriors of
other symbols are accepted and dropped.

The count store is four 512x64 SRAMs used as two 128-bit pairs. Held symbol
h is stored in pair h mod 2 (CS0 and CS1 for pair 0, CS2 and CS3 for pair 1),
at words ((h / 2) mod 32) x 16 + t for slots t = 0 to 15, so the store keeps
the last 64 held symbols. Pixels 0 to 31 go into the first SRAM of the pair,
pixels 32 to 63 into the second. The ingress writes one word per cycle and
has priority. An estimator read that meets a write to the same pair waits,
for at most 16 cycles.

Held-symbol numbers are 16 bits wide in the ingress, the posterior intake,
the posterior buffer and the estimator. For its entries the count store
keeps only the number of the held symbol whose slot 0 it wrote last, and a
flag that such a write sets and an enable clears. Entry h mod 64 holds held
symbol h when the flag is set and (latest - h) mod 65536 is below 64, where
latest is the kept number. An entry counts as overwritten from the cycle in
which slot 0 of the later held symbol is written (edge 1 after its
acceptance). The test is exact for every lag that ``OWED`` can count, which
is at most 65,535 symbols, or 8,192 held symbols at D = 8.

Posterior intake
~~~~~~~~~~~~~~~~

The posterior intake numbers posterior beats as the ingress numbers symbols.
The posterior of held symbol h is put into the posterior buffer if, in the
cycle in which it is accepted, entry h mod 64 holds held symbol h by the
count store's test. Otherwise the ingress has already started to overwrite
the entry with a later held symbol, and the posterior is dropped and counted
in ``DROPS.OVERRUN``, whatever its lag. A posterior is never paired with the
counts of another symbol.

``OWED`` counts symbols whose slot 0 has been accepted and whose posterior
has not. A symbol enters the count at the edge after its slot 0 is accepted,
and a posterior leaves it at its own acceptance edge. A symbol counts as
complete, with all 16 count beats accepted, from the edge after its slot 15
is accepted, and ``post_ready`` is held low while no owed symbol is
complete. A posterior is therefore taken at the
earliest at the second edge after slot 15 of its symbol is accepted, and a
pass never reads a count word before the ingress has written it for that
held symbol. Only the newest owed symbol can be incomplete, so with two or
more symbols owed this rule never holds ready low. A posterior held back for
its counts is not taken, so it cannot be dropped as an overrun.
``CTRL.FLUSH`` and a datapath reset abandon a partly received symbol and set
``OWED`` to 0, so no posterior is left waiting and a stop still ends.

The posterior buffer is a FIFO of 64 entries over POST0 (slots 0 to 7) and
POST1 (slots 8 to 15), with the held-symbol number of each entry in
flip-flops beside it.

Estimator
---------

A pass processes one held symbol from the posterior buffer, with its counts
from the count store and its pixels' words from the means memories. Sixteen
lanes run in pixel-major order: in pass cycle 16g + t, lane l takes pixel
16g + l and slot t. For each pixel the pass forms

.. code-block:: text

   E = P[0] * c[p][0] + ... + P[15] * c[p][15]     (at most 12,240)
   T = c[p][0] + ... + c[p][15]                       (at most 48)

so the pass reads each of the 16 count words of the symbol four times, once
for each group of 16 pixels, 64 reads in all.

The means memories MEAN0 and MEAN1 are a ping-pong pair with one word per
pixel: s in bits 15:0, b in bits 31:16, the E accumulator in bits 49:32 and
the T accumulator in bits 63:50. A pass reads every pixel's word from the
current memory and writes the updated word into the other. Each group's 16
words are updated one pixel per cycle once the group's sums are complete.
For every pixel:

.. code-block:: text

   Eacc = min(Eacc + E, 2^18 - 1)
   Tacc = min(Tacc + T, 2^14 - 1)

With K at most 8, Tacc stays at or below 48 x 256 = 12,288, so its bound
never acts. Eacc reaches its bound with unnormalized posteriors.

A batch is 2^K held symbols, counted in committed passes. The pass that
completes a batch also computes the batch estimates and applies forgetting
before it writes the word:

.. code-block:: text

   diff = max(0, Tacc * 256 - Eacc)
   xb   = min(65535, (diff * 4369) >> (10 + K))
   xs   = min(65535, max(0, ((Eacc * 64) >> K) - xb))
   s    = forget(s, xs)
   b    = forget(b, xb)
   Eacc = 0
   Tacc = 0

with

.. code-block:: text

   forget(m, x) = min(65535, max(0, m + r))
   r = x - m                                   when F is 0
   r = (x - m + 2^(F - 1)) >> F  (arithmetic)  when F is 1 to 15

E is the expected count in the pulse slot, whose mean is s + b, and T - E
covers the other 15 slots, whose mean is 15b. So b is (T - E) / 15 and s is
E - b, clamped at zero. The constant 4369 is 2^16 / 15 rounded down, and the
shifts bring both estimates to 14 fraction bits and divide by 2^K. The
completing pass also sends each pixel's new s and b to the weight unit in
pixel order, one pixel per cycle.

``K`` and ``F`` are latched when the first committed pass of a batch starts.
The latch is loaded at the start of every pass while no batch is open, and a
batch opens only when such a pass is committed, so a discarded first pass
leaves them to the next pass. A write to ``ESTIMATOR`` in the middle of a
batch therefore takes effect for the next batch, which keeps a batch from
running past its accumulators' range.

Commit and discard
~~~~~~~~~~~~~~~~~~

A pass is discarded if the ingress writes into its count-store entry in or
before the cycle of the pass's last count read (that is, if slot 0 of held
symbol h + 64 is accepted before the pass has read all its counts). The
pass applies the count store's test to its entry when it starts, since the
entry may have been overwritten while the posterior waited in the buffer, and
watches the ingress's writes from then until its last count read. A
discarded pass is counted in ``DROPS.DISCARD``, leaves the current means
memory as it is (the ping-pong pointer does not move), does not advance the
batch and arms no swap. Any shadow weights that it wrote are overwritten by
the next set. Otherwise the pass is committed: the pointer moves to the
memory just written and the batch count advances.

Pass spacing and order
~~~~~~~~~~~~~~~~~~~~~~

A pass reads the memory that the previous pass wrote, so a pass starts no
sooner than the cycle after the previous pass's last write. A pass takes 64
cycles of count reads and about 27 more cycles until its last write. The
lanes can therefore begin a held symbol about every 92 cycles, faster than
held symbols arrive at D = 8 (every 128 cycles), so the posterior buffer
drains after a decoder burst.

A held posterior that would complete a batch (counting the passes in
progress and those queued in the posterior buffer) is accepted only when the
posterior buffer is empty and the estimator is idle. Its pass then starts at
once. With symbols arriving at full rate, the edge that accepts the last
posterior of a batch and the edge that accepts slot 0 of the first symbol
combined with the new set are therefore at most 16 (count-store wait) + 64
(count reads) + 36 (intake, update, weight unit and swap arming) + 16
(symbol boundary) = 132 cycles apart, within the limit of 160. At 32 lanes
the symbol boundary takes up to 32 cycles, which gives 16 + 64 + 36 + 32 =
148 cycles, also within the limit.

While the binner pauses inside a symbol the swap waits. A set still waiting
when the first weight of the next set is written is never used.

Initial pass
~~~~~~~~~~~~

When the datapath reset is released, a pass of 64 cycles writes
{``S_INIT``, ``B_INIT``, 0, 0} into every word of MEAN0 and MEAN1, sets the
pointer to MEAN0 and the batch count to zero, and then sets
``STATUS.INIT_DONE``. In revision 1.4 the edge that sets it also sets the
``INIT_DONE`` interrupt bit (see Register block).

Weight unit
-----------

For each pixel the weight unit computes w = log2(s + b) - log2(b) as

.. code-block:: text

   a    = max(1, s + b)                  (17 bits)
   d    = max(1, b)
   L(x) = e(x) * 65536 + LT[m(x)]
   w    = min(255, max(0, (L(a) - L(d)) >> 11))     (arithmetic shift)

where e(x) is the position of the leading one of x (0 to 16) and m(x) is the
8 bits below it (x shifted left by 16 - e(x), bits 15:8). LT0 serves L(a)
and LT1 serves L(d), so both lookups happen in the same cycle. The tables are
loaded by software after each power-up with the same contents, normally

.. code-block:: text

   LT[m] = round(65536 * log2(1 + m / 256)),   m = 0 to 255

The floors keep a zero background finite: b = 0 gives log2(s) in weight
units, close to the weight of a background of one LSB. The saturation at 255
covers s / b above about 250.

LLR buffer and egress
---------------------

The LLR buffer is a FIFO of 512 symbols. Word j of LLR0 holds the even slots
of symbol j mod 512 (slot 2n in byte n) and word j of LLR1 holds the odd
slots (slot 2n + 1 in byte n). Each slot is written alone, with its byte
mask, so at full rate each macro is written every other cycle and is free in
the cycles between. The egress reads both words of the oldest complete symbol
in free cycles into a 128-bit register and sends it as two beats. A symbol
leaves every three cycles with the macros free and about every four at full
input rate, so the buffer drains four to five times faster than it fills and
a backlog from a decoder stall clears once the decoder runs again.

Room for a symbol is reserved when its slot 0 is accepted and released when
its second beat is taken.

Stop and flush
--------------

``STATUS.STOPPED`` is high when the datapath is disabled, no symbol is in
progress at the ingress or in the combiner, the LLR buffer and the posterior
buffer are empty, ``OWED`` is 0 and the estimator and weight unit are idle.
The initial pass does not count as estimator activity and does not hold
``STATUS.STOPPED`` low, so the log tables can be loaded while it runs.
Because ``OWED`` must reach 0 before a stop ends, every symbol sent to the
decoder gets its posterior before the datapath can be enabled again or
powered down. The numbering of posteriors after the next enable therefore
starts in step with the numbering of symbols. ``CTRL.FLUSH`` abandons a stop
for a decoder that the system has reset.

Register block
--------------

The register block runs on ``clk_cfg`` in the always-on domain. Settings
reach the datapath as levels. Because every ``clk_cfg`` edge is a ``clk_core``
edge and the clocks come from one source, every path between the register
block and the datapath is timed as a synchronous path with no synchronizer.
``CTRL.FLUSH`` and the ``IRQ_STATUS`` clears are pulses one ``clk_cfg``
cycle long, and the datapath acts on their first ``clk_core`` cycle.

``ID`` bits 7:0 come from eight revision cells (``ppmd_revision_cell``), each
a tie-high and a tie-low cell and a buffer whose input the layout joins to one
of them by a Metal2 wire, so that a later revision can change the byte by
that layer alone. The value is the localparam ``REVISION`` (0x14), which the
cells' wiring must give. Release 1.6 made revision 1.4 on release 1.5's
layout by rewiring bits 0, 1 and 2 from 0x13 on Metal2. The RTL now holds
revision 1.4 itself, so a new layout is wired for 0x14 from the start.

Datapath accesses (``WEIGHT``, ``LOG_TABLE``) use a four-phase handshake:
the register block raises a request with the address, data and byte mask
held, the datapath answers with an acknowledge and read data, the request
falls and the acknowledge follows. The register block aborts a pending
access with SLVERR when it sees the clamp enable or the datapath reset, and
starts no new one until the acknowledge is low.

Event counters and interrupt status bits are kept in the datapath, on
``clk_core`` beside their events, and the register block reads their held
values, so no single-cycle event is lost at the slower clock.

The ingress counts the slots of each symbol itself and compares its count
with ``cnt_last`` on every accepted beat. A beat whose ``cnt_last`` is high
on a slot other than 15, or low on slot 15, is a frame error: it sets the
sticky ``STATUS.FRAME_ERROR`` until the next datapath reset and raises the
``FRAME_ERROR`` interrupt event, bit 4. The symbol still ends after its
sixteenth beat, so one bad beat does not shift the framing of later symbols.

Revision 1.4 adds the ``INIT_DONE`` interrupt event, bit 5. The event is
the initial pass's done signal high while the ``STATUS.INIT_DONE`` register
is still low, so the interrupt bit and ``STATUS.INIT_DONE`` rise at the same
edge, at the end of each initial pass. The bit is held, enabled, cleared and
clamped like the other five. Bit 5 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` reads
0 and ignores writes in earlier revisions.

Clocks and resets
-----------------

``clk_core`` clocks the feed-through and the power control in the always-on
domain, and the datapath through a root clock gate (``ppmd_clock_gate``,
sg13g2_slgcp_1) inside the datapath. The gate's enable is ``POWER.PD_REQ``
registered on ``clk_core`` in the power control, and nothing else, and
``scan_en`` forces the gate open in shift. That register has no reset of its
own (``PD_REQ`` is reset by ``rst_cfg_n``), so after ``rst_core_n`` falls
alone the datapath clock keeps running until and after the datapath reset
acts at the fourth rising edge of ``clk_core``. ``clk_cfg`` clocks only the
register block. The clock trees of both domains and of ``clk_cfg`` are built
to one insertion delay, that of the datapath tree behind its root gate.

Register banks that load in few cycles are clock gated behind the root gate,
and the register block's settings on ``clk_cfg``. Each bank gate is an
instance of ``ppmd_clock_gate`` in the RTL, not a gate inferred by synthesis.
The RTL then fixes what the gates must satisfy, and the bench, the
equivalence checks and the four-state simulations see the gates as built:

- the test enable of every gate is ``scan_en``, so that shift clocks every
  flip-flop;
- a bank gate drives a bank of at least 8 flip-flops of its own power
  domain, and its enable comes from reset registers of that domain;
- a bank that spreads over the die has one gate for each group of its
  flip-flops that sits together (a lane, a pixel, an entry), so that each
  gate is placed by its group;
- an enable that would reach its gate late is registered one stage earlier
  in the RTL.

Synthesis would infer one gate for each enable whatever the spread of its
registers, and would leave the test enable and the least bank size to its
options. The power control, the reset synchronizers and the ``pwr_pd_good``
synchronizer are never gated, and the root gate keeps its always-on enable.
A gated bank holds its value through the closed gate, so its flip-flops
have no hold multiplexer.

Each reset port goes through a ``ppmd_reset_sync`` of two stages that
registers assertion and release on the side's own clock. Its flip-flops have
no asynchronous clear outside test mode, so the reset of each side changes
only just after an edge of its own clock. A reset of one side alone then
reaches the other side's flip-flops only through timed paths, and no
flip-flop of the other side can see a reset edge inside its setup window. In
test mode the synchronizer passes the port's reset straight through, so that
the resets can be controlled from the tester.

The datapath reset is asserted while the ``clk_core`` side is in reset or
``POWER.PD_RESET`` is 1. It goes through a synchronizer of its own in
``ppmd_power`` and drives the datapath's asynchronous clears. Because the
datapath flip-flops see that reset low as soon as VDD_PD rises, they power up
cleared.

Power intent and clamps
-----------------------

The UPF has two domains: PD (``u_datapath`` with the 12 SRAMs) on VDD_PD and
AO (the rest of ``ppmd``) on VDD_AO, with VSS shared. Every datapath output
that reaches a port or an always-on cell passes one clamp cell on VDD_AO
whose enable, ``clamp_enable``, is ``POWER.CLAMP`` gated off by
``test_mode``. One instantiated cell, ``u_clamp_enable``, makes that enable,
so that the net keeps its name through synthesis and the power intent can
name it:

.. list-table::
   :header-rows: 1

   * - Datapath outputs
     - Clamp
     - Value
   * - ``cnt_ready``, ``llr_valid``, ``llr_last``, ``llr_data``, ``post_ready``
     - ``ppmd_iso_and``
     - 0
   * - status, counters, interrupt status, access acknowledge and read data
     - ``ppmd_iso_and``
     - 0
   * - ``busy`` (the inverse of ``STATUS.STOPPED``)
     - ``ppmd_iso_or``
     - 1

Signals from the always-on domain into the datapath need no clamp.

Speed grades
------------

One layout is signed off at two speed grades. They differ only in the clock
period of ``func`` and ``pdoff``. Every port budget is given in ns, because
the binner's and the decoder's timing does not scale with this block's
clock, so the budgets are the same at both grades. Uncertainty, on-chip
variation, corners, modes, the 25 MHz shift clock, the IR-drop limit and the
latencies in cycles are the same too.

.. list-table::
   :header-rows: 1

   * - Item
     - 115 MHz grade
     - 125 MHz grade
   * - ``clk_core``
     - 8.695 ns
     - 8.0 ns
   * - ``clk_cfg``
     - 17.39 ns
     - 16.0 ns
   * - Symbol rate
     - 7.1875 Msymbols/s
     - 7.8125 Msymbols/s
   * - Coded bit rate
     - 28.75 Mb/s
     - 31.25 Mb/s
   * - Count-to-LLR-written latency
     - 6 cycles (52 ns)
     - 6 cycles (48 ns)
   * - Last posterior of a batch to first new-weight slot
     - at most 132 cycles
     - at most 132 cycles

The layout is built at 8.0 ns, which also meets 8.695 ns, since every port
budget stays and every internal path gains 0.695 ns. Its outline, pins and
pin order are those of release 1.2, so the chip can take it in place of the
release 1.2 layout. Each grade has its own constraints of ``func`` and
``pdoff``, its own sign-off configuration, and its own standalone
constraints and power figures among the hand-off views.

Structure
---------

One module per file, named as below. Instance names are fixed, since the
floorplan, the constraints and the power intent find cells through them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Domain
     - Content
   * - (top)
     - ``ppmd``
     - AO
     - clamps ``u_iso_*``, wiring
   * - ``u_core_rst``, ``u_cfg_rst``
     - ``ppmd_reset_sync``
     - AO
     - port reset synchronizers
   * - ``u_regs``
     - ``ppmd_regs``
     - AO
     - AXI4-Lite registers, ``pwr_pd_good`` synchronizer (``ppmd_sync``)
   * - ``u_power``
     - ``ppmd_power``
     - AO
     - datapath reset synchronizer, clock enable
   * - ``u_feedthrough``
     - ``ppmd_feedthrough``
     - AO
     - two register stages, ``stage1_*`` at the west, ``stage2_*`` at the east
   * - ``u_datapath``
     - ``ppmd_datapath``
     - PD
     - root clock gate ``u_clock_gate``, the units below
   * - ``u_ingress``
     - ``ppmd_ingress``
     - PD
     - port register, symbol and held counters, shift latch
   * - ``u_count_store``
     - ``ppmd_count_store``
     - PD
     - CS0 to CS3, latest held number, read arbitration
   * - ``u_combiner``
     - ``ppmd_combiner``
     - PD
     - ``ppmd_lane`` x LANES, ``ppmd_adder_tree``, scaling
   * - ``u_weight_bank``
     - ``ppmd_weight_bank``
     - PD
     - two banks, swap control
   * - ``u_weight_unit``
     - ``ppmd_weight_unit``
     - PD
     - LT0, LT1, normalizers, log difference
   * - ``u_estimator``
     - ``ppmd_estimator``
     - PD
     - ``ppmd_estimator_lane`` x 16, MEAN0, MEAN1, update pipeline
   * - ``u_posterior_buffer``
     - ``ppmd_posterior_buffer``
     - PD
     - intake check, POST0, POST1, owed count
   * - ``u_llr_buffer``
     - ``ppmd_llr_buffer``
     - PD
     - LLR0, LLR1, FIFO pointers, egress register

SRAMs sit behind ``ppmd_sram_512x64``, ``ppmd_sram_64x64`` and
``ppmd_sram_256x16``, whose macro instance is ``u_macro``. The wrappers tie
the BIST inputs off and ``A_DLY`` high. Every read is captured in a register
at the macro's pins with no logic between, because the 512x64 macro's clock
to output is about 6.5 ns at the slow corner.
