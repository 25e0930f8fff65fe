Domains of the cells that the flow adds
=======================================

The gate-level isolation check (run record of the gate-level checks) found switched nets read by
always-on cells other than clamps on the placed netlists. Each was a cell that the flow had added or
rewired, so the cause lay in the flow's assignment of domains, not in the RTL. The check was run
with ``make gate-checks GATE_STAGE=final`` on the final netlist of each run below.

.. list-table::
   :header-rows: 1

   * - Run
     - Switched nets read without a clamp
     - Cause
   * - ``route_overflow_count``
     - 1: ``u_datapath._17952_`` read by ``_0940_``
     - the setup repair had rebuilt a cone so that the register block's inverter of
       ``u_regs.address[8]`` read the datapath's inverter of the same signal
   * - ``route_domain_sources``
     - 1: the same
     - as above
   * - ``route_metal4``
     - 10, among them ``u_datapath._17952_`` read by ``_0948_``, ``_0971_`` and the scan input of
       ``u_regs.address[9]``
     - with rebuilt logic turned off, the setup repair's buffering still chained the always-on
       inverter into the switched one, to feed always-on loads of ``u_regs.address[8]``
   * - ``route_border_cells``
     - 1: ``_0043_`` read by ``ANTENNA_2``
     - the router put a diode for a clamp's input on an always-on rail
   * - ``route_diode_domains``
     - 0
     -

Before ``route_domain_sources`` an added cell took its domain when it was first seen and kept it,
although repair later moved such cells between nets, and a cell ahead of a clamp whose driver had no
domain yet counted as always-on. Since then every added cell's domain is derived anew before each
legalization: switched if a switched cell drives it through other added cells, otherwise always-on
where any always-on load other than a clamp's data input lies behind it, otherwise switched. The
four faults of the gate-level run record on the placed netlist of f3ee05d (two always-on buffers
between two parts of PD and two repair inverters ahead of a chain-end clamp) were of the first
kind. That netlist was not checked again under the new rules.

The two faults of the repair are prevented rather than mended: every repair runs with
``-skip_pin_swap``, which keeps the logic as synthesized, and the netlist's inverters and buffers
that read the other domain's signals are held (3 cells in the final run). A diode joins the domain
of its net, since its anode goes to its rail's supply, and after the diodes are placed the router
runs again on their nets.

Lines from the isolation check of ``route_metal4`` and of the final run::

    sim_isolation_lists: 10 switched nets reach an always-on cell or port without a clamp
    FAIL \u_datapath._17952_: switched net read by _0948_/B, which is no clamp
    FAIL 200.0 ns: axi_bvalid[0] is unknown
    gate-isolation: FAIL on build/flow/final.v, 29 s, 10 faults in build/gates/isolation/faults.txt
    sim_isolation_lists: 0 switched nets reach an always-on cell or port without a clamp
    gate-isolation: PASS on build/flow/final.v, 10 s

Setup slack on the final route went from +0.306 ns (``route_metal4``) to +0.585 ns, so keeping the
logic cost nothing that shows. Not checked: whether a later repair finds another way across the
border. The isolation check on each final netlist, which ``make signoff`` runs, would show it.
