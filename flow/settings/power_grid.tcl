# rails and macro straps
set rail_width 0.44

# The stacks from the rails up to TopMetal1 take every Metal2 and Metal4 track under a strap as
# wide as the array, which is a fifth of the core; two columns of cuts leave those tracks free.
set rail_via_columns 2
set metal5_strap_width 2.0
set metal5_strap_pitch 25.0

# TopMetal1 straps of the always-on columns: net, centre from the column's west edge and width (um).
# Each runs the core's full height, down through the strip to its TopMetal2 pair, so that a column's
# current reaches the south taps on its own straps rather than along the strip's Metal1 rails.
set column_straps {
    AO_WEST {VDD_AO 3.68 4.3 VSS 12.80 4.3}
    AO_EAST {VDD_AO 10.84 17.2 VSS 29.12 8.6}
}

# Top straps of the switched domain. Between a strap and the next the chip may route over the block
# (36 um on TopMetal1, 40 um on TopMetal2, as published), and the straps are as wide as the kit's
# 25% density on these layers asks: 28% of the switched domain's area on TopMetal1 and 28.6% on
# TopMetal2, since the die's margins and the strip carry less.
set tm1_strap_width 14.0
set tm1_strap_pitch 100.0
set tm2_strap_width 16.0
set tm2_strap_pitch 112.0

# the strip's own TopMetal2 pair, which carries its taps, as at release 1.5
set strip_tm2_width 10.0
set strip_tm2_pitch 100.0
set strip_tm2_offset 10.0
set strip_tm2_spacing 30.0

# wide TopMetal2 lines that run side by side for over 50 um
set tm2_wide_spacing 5.0

# supply taps
set tap_length 10.0

# the northern pair of switched TopMetal2 straps, which carries the chip's taps as at release 1.5:
# the centre of its upper strap below the domain's top edge, its width and its sets' pitch
set north_tap_centre 20.0
set north_pair_width 10.0
set north_pair_pitch 100.0
