# rails and macro straps
set rail_width 0.44

# The stacks from the rails up to TopMetal1 take every Metal2 and Metal4 track under a strap as
# wide as the array, which is a fifth of the core; two columns of cuts leave those tracks free.
set rail_via_columns 2
set metal5_strap_width 2.0
set metal5_strap_pitch 25.0

# top straps, about a tenth of the area for each net
set tm1_strap_width 9.0
set tm1_strap_pitch 90.0
set tm2_strap_width 10.0
set tm2_strap_pitch 100.0

# wide TopMetal2 lines that run side by side for over 50 um
set tm2_wide_spacing 5.0

# supply taps
set tap_length 10.0
set tap_margin 10.0
