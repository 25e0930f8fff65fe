# margins of the repairs behind the clock tree; the SRAMs' data inputs need the wider hold margin
set setup_margin 0.1
set hold_margin 0.1

# an ECO round on the routed design pads hold only to just above zero
set eco_hold_margin 0.02

# The ECO round repairs setup to a margin too. At 8.0 ns the routed design read -0.005 ns in the
# flow's timer and +0.001 ns in sign-off on the LLR buffer's SRAM read, and repair to zero left it so.
set eco_setup_margin 0.05
