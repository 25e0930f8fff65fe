# outline
set utilization 0.52
set aspect 1.5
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
