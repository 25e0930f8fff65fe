Flow checks on bad inputs
=========================

Each check of the flow was run once on the good design and once on a copy with one fault, with the
scripts as they stand at c3236e7 (unchanged since) and the placed design of that commit. The
constraint faults were given through ``CHECK_SDC``, a copy of the constraints in a scratch folder,
so that the flow itself was not rebuilt. The layout faults were written by small scripts from the
stage's database into a scratch folder, and the check was run on that folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Good design
     - Faulty copy
   * - ``check_constraints`` on ``5_global``
     - output delays of ``tag_out_*`` removed
     - 0 naming nothing, 0 unconstrained
     - exit 1, 129 unconstrained (``tag_out_data[0]`` ...)
   * - ``check_constraints`` on ``5_global``
     - ``set_false_path -to [get_ports tag_out_spare]`` added
     - 0 naming nothing, 0 unconstrained
     - exit 1, 2 naming nothing (STA-0366, STA-0473)
   * - ``check_macros`` on ``5_global``
     - LT1 moved 5 um under LT0
     - 12 checked, 0 faults
     - exit 1, 2 faults (each within the other's halo)
   * - ``check_supply`` on ``5_global``
     - VDD of one feed-through flip-flop disconnected
     - 0 faults
     - exit 1, 1 fault
   * - ``check_floorplan`` on ``7_placed``
     - CS2 turned from FS to N
     - 0 faults
     - exit 1, 1,227 faults (orientation, 1,225 cells in its halo, channel of -91.6 um)

Lines from the faulty runs::

    unconstrained: There are 6368 unconstrained endpoints. tag_out_data[0]
    unmatched: [WARNING STA-0366] port 'tag_out_spare' not found.
    unmatched: [WARNING STA-0473] set_false_path does nothing: one of its lists is empty.
    illegal macro: u_datapath.u_weight_unit.LT1.u_macro lies within its halo of u_datapath.u_weight_unit.LT0.u_macro
    supply: u_feedthrough.stage2_data\[0\]$_DFF_PP0_/VDD in AO_SOUTH is on nothing, not VDD_AO
    floorplan: CS2 faces R0, not MX

The checks were also developed on a stand-in netlist of the same ports and hierarchy, before the RTL
was written, where each of the first four failed in the same way. Two findings of the floorplan check
changed the flow. Buffers that split always-on nets at the border of PD were named after their net,
so the check took them for register-block cells in PD, and they are now named ``pd_split_N``. Repair
put inverter pairs into the scan paths, which the chain trace now follows.

Not covered by a fault run: the pin-side, routing-layer and TopMetal2 spacing parts of the floorplan
check, and the chain rules other than the trace (one clock and domain a chain, the end on a
synchronizer's first stage), which passed on the good design only.
