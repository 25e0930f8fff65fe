# Global routing capacity held back by layer; Metal2 carries the pin access and is kept lightest.
# In the always-on strip the feed-through bus takes most of the horizontal tracks, and where the
# register block's outputs enter the switched domain, the via stacks that drop two TopMetal1 straps
# (x 1116.9 and 1161.9 um) onto the domain's first rail take more. With the register block's gated
# branches and the deeper clock trees there, the horizontal layers overflowed by one or two tracks
# on a dozen gcell edges of those two columns at 0.35 on Metal3 and 0.1 on Metal5, and still on one
# edge at 0.25 and 0.05. Metal4 and Metal5 are each about a fifth used, so none of them is held back.
# A gcell that a macro's edge leaves only a sliver of, as at POST0's east end beside the posterior gap,
# then keeps the Metal4 tracks that it has.
set route_adjustments {Metal2 0.3 Metal3 0.25 Metal4 0.0 Metal5 0.0}

set route_congestion_iterations 100

# decoupling cells before detailed routing, with free sites kept at both ends of each stretch for
# antenna diodes and repair buffers (4 sites take a diode or a sg13g2_buf_1)
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_reserve_sites 4

# antennas, fill and the antenna diode
set antenna_margin 10
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_pattern sg13g2_fill_*
