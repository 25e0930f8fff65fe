set place_density 0.45
set place_seed 1
set setup_margin 0.0
