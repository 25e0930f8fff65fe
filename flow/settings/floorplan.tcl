# outline: release 1.3's, which was sized at 52% of the core for the synthesized cells and macros
# at an aspect ratio of 1.5; the chip takes every later release in the same outline
set core_width 2188.8
set core_height 1459.08
set core_margin_x 4.8
set core_margin_y 7.56

# domains
set ao_strip_height 90
set ao_west_width 20
set ao_east_width 40
set domain_gap 1.92

# macros
set macro_halo 10
set macro_gap 100
set stack_gap 20
set channel_width 120
set south_channel_width 140
set escape_width 100
set table_channel 40

# routing layers
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
