# outline: 15% under release 1.3's die at the same aspect ratio of 1.5, on the row and site grid
# (floorplan manual, Outline)
set core_width 2019.84
set core_height 1338.12
set core_margin_x 4.8
set core_margin_y 7.56

# domains
set ao_strip_height 90
set ao_west_width 19.2
set ao_east_width 38.88
set domain_gap 2.88

# macros
set macro_halo 10
set macro_gap 100
set north_row_gap 20
set south_gap 140
set south_escape_width 110
set stack_gap 20
set channel_width 100
set south_channel_width 140
set escape_width 100
set table_gap 20
set table_band 100
set table_row POST0

# routing layers
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
