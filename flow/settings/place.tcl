set place_density 0.45
set ao_strip_density 30
set place_seed 1
set setup_margin 0.0

# trees by location for nets of many loads
set tree_least_loads 200
set tree_tiles 12
