Synthesis at 64 and 32 lanes
============================

The RTL was synthesized at the slow corner with the flow constraints, registers kept by name and
``ppmd_datapath`` kept apart (``make synth LANES=64`` and ``LANES=32`` into separate build folders).
The counts are of the synthesized netlist, before scan, port buffers, repair and clock tree.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Cell area (um2)
     - Cells and macros (um2)
   * - 64
     - 26,358
     - 6,239
     - 489,864
     - 1,648,689
   * - 32
     - 23,222
     - 5,796
     - 443,217
     - 1,602,042

Halving the lanes saves 3,136 cells and 46,647 um2, 2.8% of the cells and macros together. At 52%
utilization that is about 90,000 um2 of core, 33 um of core width.

Synthesis estimates a miss of 0.49 ns at both sizes on the same path, from ``u_regs.pd_reset`` to
the clear of ``u_datapath.u_posterior_buffer.post_ready``, a reset path that the constraints time
through clear arcs. The placed design meets it (see the placed timing record).

The RTL was taken from the working tree (``cat rtl/*.sv | sha256sum`` begins da1962247bec). At that
point the combiner, adder tree, lanes, count store, ingress, LLR buffer, weight bank and datapath top
were not yet committed, so the counts cannot be rebuilt from a commit yet. The flow was at
b129881.
