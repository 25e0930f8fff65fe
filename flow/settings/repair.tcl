# margins of the repairs behind the clock tree; the SRAMs' data inputs need the wider hold margin
set setup_margin 0.1
set hold_margin 0.1

# an ECO round on the routed design pads hold only to just above zero
set eco_hold_margin 0.02
