# margins of the repairs behind the clock tree; the SRAMs' data inputs need the wider hold margin
set setup_margin 0.1
set hold_margin 0.1

# an ECO round on the routed design pads hold only to just above zero
set eco_hold_margin 0.02

# The ECO round repairs setup to a margin too. At 8.0 ns the routed design read -0.005 ns in the
# flow's timer and +0.001 ns in sign-off on the LLR buffer's SRAM read, and repair to zero left it so.
set eco_setup_margin 0.05

# The chip may deliver clk_cfg up to phase_lead ahead of and phase_lag behind clk_core at the pins.
# Each edge of that window takes hold slack from the paths one way between the two clocks and setup
# slack from those the other way, so the repairs behind the tree hold the paths between the clocks to
# that much more uncertainty than the constraints' own (setup 0.25 ns, hold 0.05 ns). The window is the
# one published at release 1.5 (0.306 ns lead, 0.507 ns lag) with about 0.045 ns more on each edge for
# the load that metal fill adds after the layout.
set phase_lead 0.35
set phase_lag 0.55
set constraint_setup_uncertainty 0.25
set constraint_hold_uncertainty 0.05

# Useful skew in the ECO round: a register with less setup slack than the target may be clocked later by
# one of these buffers, tried in turn (a delay cell's slow edge had broken sign-off's 150 ps clock-pin
# slew), where its launches keep the target, its hold keeps this margin and
# its clock stays this near its clock's mean arrival (sign-off allows 0.3 ns on port paths). The target
# is above the round's margin, since metal fill after the layout slows the SRAMs' read paths and the
# long port paths that end on these registers.
set skew_setup_target 0.15
set skew_cells {sg13g2_buf_2 sg13g2_buf_1}
set skew_most_cells 2
set skew_hold_margin 0.05
set skew_mean_reach 0.25
# A gated branch's mean stays this near the datapath tree's, under the clock check's 0.15 ns, since the
# round still has to route the new wires: at 0.13 the acc_rdata branch ended 0.124 ns off, at 0.14 it
# ended 0.138 ns off, and without the bound 0.170 ns.
set skew_branch_reach 0.13
set skew_least_ends 40

# nets that metal fill keeps further from: those of the paths with less slack than this, at most so
# many paths each way (the clock nets always)
set fill_setup_slack 0.3
set fill_hold_slack 0.1
set fill_critical_paths 2000
