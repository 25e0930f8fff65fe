PPMD interface
==============

This manual gives what is seen at the ports and registers of ``ppmd``. The
arithmetic and the pipeline behind them are in the PPMD specification.

It describes revision 1.4 of the block. Revision 1.4 adds the initial-pass
interrupt, bit 5 (``INIT_DONE``) of ``IRQ_STATUS`` and ``IRQ_ENABLE``, which
in earlier revisions reads 0 and ignores writes. Revision 1.3 differs from
revision 1.2 only in ``ID``, whose low byte now names the revision. Revision
1.2 adds the frame-error interrupt, bit 4 of ``IRQ_STATUS`` and
``IRQ_ENABLE``, which in revision 1.1 reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - Difference from the revision before
   * - 1.1
     - 0x50504D01
     -
   * - 1.2
     - 0x50504D01
     - frame-error interrupt
   * - 1.3
     - 0x50504D13
     - ``ID`` names the revision
   * - 1.4
     - 0x50504D14
     - initial-pass interrupt, ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5

From revision 1.3 on, ``ID`` bits 7:4 give the major and bits 3:0 the minor
revision number. Revisions 1.1 and 1.2 read the same ``ID``, so software tells
them apart by writing ``IRQ_ENABLE`` bit 4 and reading it back.

Release 1.6 made revision 1.4 by a change of the metal layers on release
1.5's layout, and release 1.7 lays it out anew from the RTL. Software sees the
same revision in both.

Ports
-----

Every port is timed on the clock named in its row. ``clk_cfg`` is divided by
two from ``clk_core`` outside the block and arrives in phase with it, so the
two clocks are synchronous and every ``clk_cfg`` rising edge is also a
``clk_core`` rising edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - datapath, feed-through and power control clock, 115 MHz
   * - ``clk_cfg``
     - in
     - 1
     -
     - south
     - register clock, 57.5 MHz, ``clk_core`` divided by 2
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - reset of the ``clk_core`` side, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - south
     - reset of the ``clk_cfg`` side, active low
   * - ``cnt_valid``
     - in
     - 1
     - clk_core
     - west
     - count beat valid
   * - ``cnt_last``
     - in
     - 1
     - clk_core
     - west
     - marks slot 15 of a symbol
   * - ``cnt_data``
     - in
     - 128
     - clk_core
     - west
     - 2-bit count of pixel p in bits 2p+1:2p
   * - ``cnt_ready``
     - out
     - 1
     - clk_core
     - west
     - count beat accepted when high with ``cnt_valid``
   * - ``llr_valid``
     - out
     - 1
     - clk_core
     - east
     - LLR beat valid
   * - ``llr_last``
     - out
     - 1
     - clk_core
     - east
     - marks the second beat of a symbol
   * - ``llr_data``
     - out
     - 64
     - clk_core
     - east
     - eight slot LLRs, lowest slot in bits 7:0
   * - ``llr_ready``
     - in
     - 1
     - clk_core
     - east
     - decoder takes the beat
   * - ``post_valid``
     - in
     - 1
     - clk_core
     - east
     - posterior beat valid
   * - ``post_data``
     - in
     - 128
     - clk_core
     - east
     - posterior of slot t in bits 8t+7:8t
   * - ``post_ready``
     - out
     - 1
     - clk_core
     - east
     - posterior beat accepted when high with ``post_valid``
   * - ``tag_in_valid``
     - in
     - 1
     - clk_core
     - west
     - feed-through valid in
   * - ``tag_in_data``
     - in
     - 128
     - clk_core
     - west
     - feed-through time tag in
   * - ``tag_out_valid``
     - out
     - 1
     - clk_core
     - east
     - ``tag_in_valid`` two cycles later
   * - ``tag_out_data``
     - out
     - 128
     - clk_core
     - east
     - ``tag_in_data`` two cycles later
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - clk_cfg
     - south
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - clk_cfg
     - south
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - clk_cfg
     - south
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - clk_cfg
     - south
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - clk_cfg
     - south
     - read data
   * - ``irq``
     - out
     - 1
     - clk_cfg
     - south
     - interrupt, active high, level
   * - ``pwr_pd_req``
     - out
     - 1
     - clk_cfg
     - south
     - request for VDD_PD, high to power the datapath
   * - ``pwr_pd_good``
     - in
     - 1
     - async
     - south
     - VDD_PD is within range, synchronized inside
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - test mode, 0 in operation
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 16
     - clk_core, clk_cfg
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk_core, clk_cfg
     - south
     - scan chain outputs

Every output is driven by a register or, for datapath outputs, by a register
behind one isolation clamp. ``test_mode`` and ``scan_en`` must be 0 in
operation.

Streams
-------

All three streams follow the usual valid and ready rules. A beat is
transferred on a rising edge of ``clk_core`` where valid and ready are both
high. A valid, once high, must stay high with its data unchanged until the
beat is taken. A ready may fall without a transfer. The block lowers
``llr_valid`` without a transfer only when the clamps go on, when a datapath
reset acts or when ``CTRL.FLUSH`` empties the LLR buffer.

Count ingress
~~~~~~~~~~~~~

A symbol is 16 beats, one for each slot, slot 0 first. Symbols are numbered
from 0 at each enable of the datapath, in the order in which their slot 0 is
accepted. ``cnt_last`` must be high on slot 15 and low on the other slots.
The block counts slots itself. A beat with ``cnt_last`` high on another slot,
or slot 15 without it, is a frame error. It sets ``STATUS.FRAME_ERROR``,
which stays set until the next datapath reset, and in revision 1.2 also
``IRQ_STATUS.FRAME_ERROR``. The symbol still ends after its sixteenth beat.

``cnt_ready`` is low while the datapath is in reset or isolated, while it is
disabled (except for the rest of a symbol already started when the enable
was cleared), and while the LLR buffer has no room for another symbol. Room
is reserved for a whole symbol when its slot 0 is accepted, so a started
symbol is never held up in the middle by a full buffer.

After a datapath reset, or a ``CTRL.FLUSH`` that meets a symbol of which the
ingress has taken only some beats, the binner must start again with slot 0
of a new symbol. Because the ingress counts slots itself and ``cnt_last``
only flags errors, a binner that sends the rest of the abandoned symbol
misframes every later symbol.

LLR egress
~~~~~~~~~~

Each symbol leaves as two beats: slots 0 to 7, then slots 8 to 15 with
``llr_last`` high. Symbols leave in the order in which they were accepted.
A symbol is sent only after all 16 of its LLRs are in the buffer. With an
empty buffer and ``llr_ready`` high, the first beat of a symbol is valid at
most 12 cycles after its slot 15 is accepted.

Posterior ingress
~~~~~~~~~~~~~~~~~

One beat carries the 16 slot posteriors of one symbol, 8 bits each, in units
of 1/256. The i-th posterior beat after an enable belongs to the i-th symbol.
``post_ready`` is low while the datapath is in reset or isolated, and also:

- while no owed symbol has all 16 count beats accepted, so that a posterior
  never arrives ahead of its symbol's counts;
- while the posterior buffer is full (64 held posteriors);
- for a held posterior that would be the last of a batch, until the posterior
  buffer is empty and the estimator is idle.

Posteriors of symbols that are not held are accepted and dropped.

Feed-through
~~~~~~~~~~~~

``tag_out_valid`` and ``tag_out_data`` equal ``tag_in_valid`` and
``tag_in_data`` of exactly two ``clk_core`` cycles earlier. The path has no
handshake and is unaffected by ``rst_cfg_n``, the register block and the
power state of the datapath. ``rst_core_n`` clears both stages.

Register block
--------------

AXI4-Lite, 12-bit byte address, 32-bit data, on ``clk_cfg``. Registers sit
on word addresses, and address bits 1:0 are ignored, so an unaligned address
reads and writes its word. The block takes one access at a time:
``axi_awready`` and ``axi_wready`` rise together, in the same cycle, only
when both ``axi_awvalid`` and ``axi_wvalid`` are high and no response is
outstanding.
When a write and a read are both presented to an idle block in the same
cycle, the write is taken first. Byte strobes are honoured on every
read-write field. Responses are OKAY (0) or SLVERR (2). SLVERR is returned for
an unmapped address, a write to a read-only register, a refused write and a
datapath access that could not be made. A refused or failed write changes
nothing, except a ``LOG_TABLE`` write aborted by a reset (see Datapath
accesses), and a failed read returns 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50504D14
     - [31:8] 0x50504D, [7:0] revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``, [1] ``FLUSH`` (write 1, reads 0)
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [0] ``RUNNING``, the datapath's copy of ``CTRL.ENABLE`` (1 while
       enabled, 0 while a stop runs, when stopped, in reset and while
       isolated), [1] ``STOPPED``, [2] ``INIT_DONE``, [3] ``PD_GOOD``,
       [4] ``PD_IN_RESET``, [5] ``FRAME_ERROR``
   * - 0x00C
     - ``POWER``
     - RW
     - 0x6
     - [0] ``PD_REQ``, [1] ``PD_RESET``, [2] ``CLAMP``
   * - 0x010
     - ``HOLD``
     - RW
     - 8
     - [6:0] ``D``, held-symbol interval, 8 to 64
   * - 0x014
     - ``ESTIMATOR``
     - RW
     - 0x0204
     - [3:0] ``K``, 0 to 8, batch of 2^K held symbols; [11:8] ``F``, 0 to 15,
       forgetting shift
   * - 0x018
     - ``LLR_SCALE``
     - RW
     - 5
     - [3:0] ``SHIFT``, right shift of the slot sum
   * - 0x01C
     - ``INIT_MEANS``
     - RW
     - 0x04001000
     - [15:0] ``S_INIT``, [31:16] ``B_INIT``, written to every pixel by the
       initial pass
   * - 0x020
     - ``DROPS``
     - RO
     - 0
     - [15:0] ``OVERRUN``, held posteriors dropped at intake; [31:16]
       ``DISCARD``, estimator passes discarded
   * - 0x024
     - ``BATCHES``
     - RO
     - 0
     - [15:0] batches completed
   * - 0x028
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``BATCH``, [1] ``OVERRUN``, [2] ``STOPPED``, [3] ``LLR_FULL``,
       [4] ``FRAME_ERROR`` (revision 1.2), [5] ``INIT_DONE`` (revision 1.4)
   * - 0x02C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [5:0], one bit for each ``IRQ_STATUS`` bit ([4] from revision 1.2, [5]
       from revision 1.4)
   * - 0x030
     - ``OWED``
     - RO
     - 0
     - [15:0] symbols owed a posterior; [25:16] symbols with room reserved in
       the LLR buffer, from the acceptance of slot 0 to the transfer of the
       second beat (512 when full)
   * - 0x200 to 0x2FC
     - ``WEIGHT[64]``
     - RO
     -
     - [7:0] active weight of pixel (offset - 0x200) / 4
   * - 0x400 to 0x7FC
     - ``LOG_TABLE[256]``
     - RW
     -
     - [15:0] entry (offset - 0x400) / 4 of both log tables

Fields and bits not listed read 0 and ignore writes. ``STATUS``, ``DROPS``,
``BATCHES``, ``IRQ_STATUS`` and ``OWED`` are held in the datapath on
``clk_core`` and read as held values. While the datapath is isolated they
read 0, except ``STATUS.PD_GOOD`` and ``STATUS.PD_IN_RESET``, which are kept
in the always-on domain. The counters saturate and are cleared only by a
datapath reset.

``irq`` is high while any bit of ``IRQ_STATUS`` is set with its enable. An
``IRQ_STATUS`` bit is set by its event and cleared by writing 1 to it. An
event and a clear in the same cycle leave the bit set. A write of 1 to
``IRQ_STATUS`` while the datapath is isolated completes with OKAY and has no
effect.

Event bits:

- ``BATCH``: a batch ended and its weights were written to the shadow bank.
- ``OVERRUN``: a held posterior was dropped at intake, or a pass was
  discarded.
- ``STOPPED``: a stop after ``ENABLE`` was cleared has completed, also when
  ``CTRL.FLUSH`` ended it.
- ``LLR_FULL``: ``cnt_ready`` fell because the LLR buffer was full.
- ``FRAME_ERROR`` (revision 1.2): a count beat was a frame error. The bit is
  set by every such beat, so it can be set again after a clear while
  ``STATUS.FRAME_ERROR`` stays set.
- ``INIT_DONE`` (revision 1.4): the initial pass has ended. The bit is set in
  the cycle in which ``STATUS.INIT_DONE`` rises, and at no other time, so it
  is set once after each release of the datapath reset. A datapath reset
  clears it with the other bits, and the next power-up's initial pass sets it
  again.

Because ``INIT_DONE`` is held in the datapath, an initial pass that ends
before ``POWER.CLAMP`` is cleared still leaves the bit set, and it reads 1
once the clamps are off. With ``IRQ_ENABLE`` bit 5 set, software can
therefore wait for ``irq`` in step 5 of power-up instead of polling
``STATUS.INIT_DONE``.

Datapath accesses
~~~~~~~~~~~~~~~~~

``WEIGHT`` and ``LOG_TABLE`` are served by the datapath through a request
and acknowledge handshake. Such an access completes with SLVERR, without
reaching the datapath, while ``POWER.CLAMP`` is 1 or the datapath is in
reset. ``LOG_TABLE`` reads and writes also complete with SLVERR while
``CTRL.ENABLE`` is 1 or ``STATUS.STOPPED`` is 0, because the weight unit owns
the tables then. A ``LOG_TABLE`` write writes the same entry of both tables
and gets its response only after the datapath has written it. Byte strobes
select the bytes written.

An access already sent to the datapath completes with SLVERR in the cycle in
which the register block sees ``POWER.CLAMP`` at 1 or the datapath's reset
asserted, and the datapath's late answer, if any, is ignored. No access can
hang. A ``LOG_TABLE`` write aborted by a reset may already have been made,
because the entry can be written before the abort and the tables are SRAMs
that no reset clears.

Enable and stop
~~~~~~~~~~~~~~~

A write of 1 to ``CTRL.ENABLE`` is refused unless ``POWER.CLAMP`` is 0,
``STATUS.INIT_DONE`` is 1 and ``STATUS.STOPPED`` is 1. An accepted enable
numbers symbols from 0 again on both the count and the posterior side and
leaves the count store holding no held symbol. The means, the batch in
progress and the weights are kept.

A write of 0 to ``CTRL.ENABLE`` starts a stop. The ingress finishes the
symbol in progress, if any, and then holds ``cnt_ready`` low. The LLR buffer
drains to the decoder, posteriors are taken until ``OWED`` is 0, and the
estimator finishes the passes queued. ``STATUS.STOPPED`` then rises and
``IRQ_STATUS.STOPPED`` is set.

``CTRL.FLUSH`` serves when the decoder has been reset by the system and will
return no more posteriors. A write of 1 to it is refused while
``CTRL.ENABLE`` is 1, and so is a ``CTRL`` write with ``ENABLE`` and
``FLUSH`` both 1. The flush empties the LLR buffer and the posterior buffer,
drops the posteriors still queued without counting them, sets ``OWED`` to 0
and abandons a partly received symbol (see Count ingress). A pass already
started finishes and is not discarded by the flush, and ``STATUS.STOPPED``
rises once it and the weight unit are done.

``HOLD`` is refused while ``CTRL.ENABLE`` is 1 or ``STATUS.STOPPED`` is 0,
and for a ``D`` outside 8 to 64. The check reads bits 6:0 only, so a write
of 0x88 is taken as ``D`` = 8. ``ESTIMATOR`` is refused for ``K`` above 8.

Update points
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Takes effect
   * - ``LLR_SCALE.SHIFT``
     - for each symbol, the value when its slot 0 is accepted
   * - ``ESTIMATOR.K``, ``ESTIMATOR.F``
     - for each batch, the values when its first pass that is not discarded
       starts
   * - ``HOLD.D``
     - written only while stopped, used from the next enable
   * - ``INIT_MEANS``
     - read by the initial pass after each release of the datapath reset, at
       every word it writes

``INIT_MEANS`` must not be written while the initial pass runs, since a
write then gives the pixels different starting means.

A write's new value reaches the datapath no later than the cycle in which
its write response is valid, and never before its address and data are
accepted. A symbol whose slot 0 is accepted in between may use either value.

Power control
-------------

``POWER`` holds the supply request, the datapath reset and the clamp
enable. Its reset value, 0x6, keeps the datapath unpowered, in reset and
isolated. The sequences are:

.. list-table::
   :header-rows: 1

   * - Step
     - Power-up
     - Power-down
   * - 1
     - write ``PD_REQ`` = 1
     - write ``CTRL.ENABLE`` = 0, wait for ``STATUS.STOPPED``
   * - 2
     - wait for ``STATUS.PD_GOOD``
     - write ``CLAMP`` = 1
   * - 3
     - write ``PD_RESET`` = 0, wait for ``STATUS.PD_IN_RESET`` = 0
     - write ``PD_RESET`` = 1
   * - 4
     - write ``CLAMP`` = 0
     - write ``PD_REQ`` = 0
   * - 5
     - load ``LOG_TABLE``, wait for ``STATUS.INIT_DONE``
     -
   * - 6
     - write ``CTRL.ENABLE`` = 1
     -

The initial pass starts when the datapath reset is released and writes
``INIT_MEANS`` into every pixel's word of both means memories, with the
accumulators cleared. It takes 64 cycles of ``clk_core``. Software loads the
log tables after the clamps are off, which may overlap the pass, since the
pass uses only the means memories, and then waits for ``STATUS.INIT_DONE``.

A ``POWER`` write is refused with SLVERR, and changes nothing, when:

.. list-table::
   :header-rows: 1

   * - Case
     - Refused when
   * - any
     - it changes more than one of the three bits
   * - ``PD_REQ`` 1 to 0
     - ``CLAMP`` is 0 or ``PD_RESET`` is 0
   * - ``PD_RESET`` 1 to 0
     - ``PD_REQ`` is 0 or ``STATUS.PD_GOOD`` is 0
   * - ``PD_RESET`` 0 to 1
     - ``CLAMP`` is 0
   * - ``CLAMP`` 1 to 0
     - ``PD_RESET`` is 1, ``STATUS.PD_IN_RESET`` is 1 or ``STATUS.PD_GOOD`` is 0
   * - ``CLAMP`` 0 to 1
     - ``CTRL.ENABLE`` is 1 or ``STATUS.STOPPED`` is 0

A write that leaves every bit unchanged is accepted. So the only orders
possible are the two sequences above and their prefixes.

Resets
------

Both resets are asserted asynchronously at the ports and are taken into the
block through synchronizers, which register the assertion as well as the
release on the side's own clock. A reset therefore acts at the second rising
edge of its clock after the port falls, and ends at the second rising edge
after the port rises. The datapath reset passes one more synchronizer of two
stages on ``clk_core``, so after ``rst_core_n`` falls the datapath is reset
at the fourth rising edge of ``clk_core``, and after ``POWER.PD_RESET`` is
set, at the second ``clk_core`` edge after the register changes. It is
released in the same way. The datapath clock keeps running through a reset
of the ``clk_core`` side, so until the reset acts the datapath's ports work
as before. A transfer that they accept in those cycles is lost with the
reset, and a beat once taken is never presented again. Each reset must be
held low for at least 16 cycles of ``clk_core`` (8 of ``clk_cfg``) with both
clocks running. That covers the synchronizers, the datapath reset's own
synchronizer, the register block's view of the datapath reset and the abort
of an access in flight.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``rst_core_n``
     - feed-through, datapath (counters, buffers, weights, interrupt status),
       ``CTRL.ENABLE``, any datapath access in flight (SLVERR)
     - every other register, ``pwr_pd_req``, the clamps
   * - ``rst_cfg_n``
     - every register to its reset value, so the datapath is isolated, reset
       and unpowered, and any AXI transfer in progress is lost
     - feed-through
   * - datapath reset (``POWER.PD_RESET`` or ``rst_core_n``)
     - the datapath
     - register block, feed-through

After ``rst_core_n`` alone the datapath stays in reset until the datapath
reset synchronizer releases it, then runs its initial pass. Software must
enable it again. While any part is in reset, none of its ports accepts a
transfer: ``cnt_ready``, ``post_ready`` and ``llr_valid`` are low, and the
AXI ready and valid outputs are low.

Test
----

With ``test_mode`` high the resets come straight from the ports, the clamps
pass their inputs and ``scan_en`` selects shift on every scan flop. The 16
chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 12 hold
``clk_core`` flops of the datapath, chain 13 ``clk_core`` flops of the
always-on domain, and chains 14 and 15 ``clk_cfg`` flops. Both clocks run at
25 MHz in shift.
